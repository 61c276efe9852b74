source flow/top/corners.tcl

# One corner alone, as sign-off times it. A corner loaded beside another lends it its
# clock latencies and the partitions' clock-to-output arcs.
set corner $::env(TOP_CORNER)
read_corners $corner
read_db $::env(TOP_DATABASE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set parasitics $::env(TOP_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
puts "corner: $corner alone, $::env(TOP_DATABASE), parasitics from $parasitics"
report_corner_slack
report_register_latency
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
