read_db build/tcm_top/5_2_repair.odb
set block [ord::get_db_block]
set reports build/tcm_top/reports

# DETAILED ROUTE
# Nets that kept their wires stay as they are, and the router adds the nets that the
# repair changed.
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# The router can stop with DRT-1231 on a pin of a net that the repair did not touch.
# That net loses its wires too and the route runs again, up to twice.
set unrouted [llength [unrouted_nets $block]]
puts "reroute: $unrouted signal nets to route"
for {set attempt 0} {$unrouted > 0 && $attempt < 3} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/5_2_reroute_drc.rpt -drc_report_iter_step 5 -verbose 1} error]} break
  flush stdout
  set log [open $::env(TOP_LOG)]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt == 2 || [string first DRT-1231 $error] < 0 || [llength $pins] == 0} { error $error }
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "reroute: no instance for $pin" }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "reroute: wires of [$net getName] destroyed for $pin"
    }
  }
}
report_wire_length -detailed_route -summary
set left [llength [unrouted_nets $block]]
puts "reroute: $left signal nets without wires"
if {$left} { error "reroute: $left signal nets have no wires" }
write_db build/tcm_top/5_2_reroute.odb
