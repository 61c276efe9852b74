source flow/search/load.tcl
read_db build/tcm_search/2_floorplan.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
# Flops and clock gates stay LVT, so that no resize or flavour swap takes them to SLVT.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
read_sdc constraints/tcm_search.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
remove_buffers
global_placement -timing_driven -density 0.70

# SCAN CHAINS
source flow/search/scan.tcl
stitch_scan_chains 8 build/tcm_search/scan_chains.txt

# REPAIR AND LEGALIZATION
# Repair sees the shift enable free, so that its tree, its port buffer and the scan
# paths are mended too. Placement and the reports keep the functional case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose
global_connect

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/tcm_search/3_place.odb
