source flow/top/corners.tcl
read_corners slow fast
read_db build/tcm_top/5_2_route.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports build/tcm_top/reports

# EXTRACTED TIMING
# Hold repair at global route works from estimates, and run 026 left FF hold into the
# partitions' pixel inputs at -36 ps there, with nothing after it to mend that. The routed
# design is repaired on its own extracted parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tcm_top/5_2_route.spef
read_spef -corner slow build/tcm_top/5_2_route.spef
read_spef -corner fast build/tcm_top/5_2_route.spef
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
report_corner_slack

# REPAIR
# The clock tree and the partitions' feeds are left as they are.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
}
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
report_corner_slack

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked, so that only the changed ones move.
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
# A net on a moved or resized cell loses its wires, so that the router routes it again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
detailed_route -output_drc $reports/5_2_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db build/tcm_top/5_2_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tcm_top/5_2_eco.spef
read_spef -corner slow build/tcm_top/5_2_eco.spef
read_spef -corner fast build/tcm_top/5_2_eco.spef
report_corner_slack
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
