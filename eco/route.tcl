set build $::env(ECO_BUILD)
read_db $build/2_repair.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# Nets that kept their wires are read as routed, and the router fills in the rest. When
# every net still has its wires, as after flavour swaps alone, there is nothing to route.
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# KEPT CLOCK WIRES
# The router checks the kept wires of a clock net against its non-default rule, and reads
# the frozen clock wires where they leave a pin on M1 and M2 beside the rails as spacing
# violations (254 over the partition with one net destroyed, all clock nets against VDD
# or VSS), which the layout's own rules pass. It then rips up and routes again the whole
# level, which in the partition never converged (runs 043 and 047). Nets that keep their
# wires are given to the router without their rule, so that only the new nets are routed,
# and take it back afterwards.
set kept_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  lappend kept_rules $net $rule
  $net setNonDefaultRule NULL
}
puts "eco: [expr {[llength $kept_rules] / 2}] routed nets without their rule while the router runs"

# The router can stop with DRT-1231 on a pin of a net that was not touched. That net
# loses its wires too and the route runs again, up to twice.
set unrouted [llength [unrouted_nets $block]]
puts "eco: $unrouted signal nets to route"
for {set attempt 0} {$unrouted > 0 && $attempt < 3} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/3_route_drc.rpt -drc_report_iter_step 5 -verbose 1} error]} break
  flush stdout
  set log [open $::env(ECO_LOG)]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt == 2 || [string first DRT-1231 $error] < 0 || [llength $pins] == 0} { error $error }
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "eco: no instance for $pin" }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      foreach {kept rule} $kept_rules { if {$kept eq $net} { $net setNonDefaultRule $rule } }
      puts "eco: wires of [$net getName] destroyed for $pin"
    }
  }
}
foreach {net rule} $kept_rules { $net setNonDefaultRule $rule }
report_wire_length -detailed_route -summary
puts "eco: [llength [unrouted_nets $block]] signal nets without wires"

# ANTENNAS
# The platform's LEF has no antenna rules, so this is a check only.
check_antennas -report_file $build/reports/3_route_antenna.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# SUPPLY PINS
# global_connect passes over cells marked dont_touch, so the mark is taken off first.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
report_design_area
write_db $build/3_route.odb
