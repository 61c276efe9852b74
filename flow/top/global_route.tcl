source flow/top/corners.tcl
read_corners slow fast
read_db build/tcm_top/4_cts.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports build/tcm_top/reports
file mkdir $reports

# GLOBAL ROUTE
# Signals stay on M2 to M7 and clocks on M4 to M7. M1 serves pin access only, and M8 and
# M9 carry the supply. The router takes a net's clock layers only from the timer's
# clocks, so the SDC is read first: without it (run 035) the trees went to M2 and M3
# at 43 ohm/um, against the M5 wire that the tree stage balanced them with.
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# The SDC is read again once the wires are estimated, so that the port budgets' reference
# register is the one nearest the mean with these wires, as in sign-off. The shift
# enable stays free for hold repair of the chains.
estimate_parasitics -global_routing
read_sdc constraints/tcm_top.func.sdc
unset_case_analysis [get_ports scan_en]
report_corner_slack
# Extraction read up to 0.39 ns of slew at the outputs of placement's repair buffers
# that this estimate had under the 0.32 ns limit (run 035), so the margin is 25%.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -repair_tns 100 -skip_pin_swap
# Extraction after detailed routing read FF hold up to 12 ps below this estimate on the
# pixel inputs (run 030: -7.6 ps with a margin of 5). Nothing after this stage can add a
# cell: a repair on the routed design made the router route every net again.
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
repair_timing -setup -repair_tns 100 -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_design_area
report_corner_slack
report_register_latency
report_hold_buffers
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/tcm_top/5_1_grt.odb
