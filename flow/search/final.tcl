source flow/search/corners.tcl
read_corners slow fast
read_db build/tcm_search/5_route.odb

# DATABASE, LAYOUT AND NETLIST
# Taps and fillers have no logic, so the netlist leaves them out.
write_db build/tcm_search/6_final.odb
write_def build/tcm_search/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} build/tcm_search/6_final.v
write_abstract_lef -bloat_occupied_layers build/tcm_search/tcm_search.lef

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tcm_search/6_final.spef
read_spef -corner slow build/tcm_search/6_final.spef
read_spef -corner fast build/tcm_search/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/tcm_search.func.sdc
report_design_area
report_corner_slack
report_register_latency
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
