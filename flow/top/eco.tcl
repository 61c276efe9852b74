source flow/top/corners.tcl

# Hold is repaired with the fast corner alone, as sign-off judges it. With the slow corner
# loaded beside it, the fast corner takes the slow clock latencies.
read_corners fast
read_db build/tcm_top/5_2_route.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports build/tcm_top/reports
file mkdir $reports

# EXTRACTED TIMING
# The shift enable stays free, as in every repair stage, so that the chains' hold paths
# are timed on core_clk too.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tcm_top/5_2_route.spef
read_spef build/tcm_top/5_2_route.spef
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
unset_case_analysis [get_ports scan_en]
puts [format "eco: routed, worst hold %.1f ps, total %.1f ps" [worst_slack -min] [total_negative_slack -min]]

# HOLD BUFFERS
# New buffers sit in the gaps of the rows, and only the nets whose pins changed lose
# their wires.
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [llength [$net getITerms]]
}
set cells_before [llength [$block getInsts]]
# Cells already placed are locked, so that only the new buffers move.
set placed [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  set inst}]
global_route -start_incremental
repair_timing -hold -hold_margin 3 -skip_pin_swap
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] != [llength [$net getITerms]]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
}
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed nets rerouted"
detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1

# CHECK
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tcm_top/5_2_eco.spef
read_spef build/tcm_top/5_2_eco.spef
puts [format "eco: after the buffers, worst hold %.1f ps, total %.1f ps, worst setup %.1f ps" \
  [worst_slack -min] [total_negative_slack -min] [worst_slack -max]]
write_db build/tcm_top/5_2_eco.odb
