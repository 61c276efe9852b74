source flow/search/corners.tcl
read_corners slow fast
read_db build/tcm_search/5_2_eco.odb
set reports build/tcm_search/reports

# ANTENNAS
# The platform's LEF has no antenna rules, so this is a check only.
check_antennas -report_file $reports/5_route_antenna.rpt

# FILL
# Filler only, in each flavour, since a filler must match the flavour of the cells in its
# row. Decap placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area
write_db build/tcm_search/5_route.odb

# EXTRACTED TIMING
# The SPEF goes to each corner on its own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tcm_search/5_route.spef
read_spef -corner slow build/tcm_search/5_route.spef
read_spef -corner fast build/tcm_search/5_route.spef
set ::clock_tree_built 1
read_sdc constraints/tcm_search.func.sdc
report_corner_slack
report_register_latency
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
