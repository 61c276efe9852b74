source flow/top/corners.tcl
read_corners slow fast
read_db build/tcm_top/5_3_fill.odb

# DATABASE, LAYOUT AND NETLIST
# Taps and fillers have no logic, so the netlist leaves them out. The database and the DEF
# are written before extraction, which drops the router's patches.
write_db build/tcm_top/6_final.odb
write_def build/tcm_top/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} build/tcm_top/6_final.v

# EXTRACTED TIMING
# The SPEF goes to each corner on its own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tcm_top/6_final.spef
read_spef -corner slow build/tcm_top/6_final.spef
read_spef -corner fast build/tcm_top/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
report_design_area
report_corner_slack
report_register_latency
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
