source flow/top/corners.tcl
read_corners slow fast
read_db build/tcm_top/5_2_trim.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# START STATE
proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}

proc base_cell {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [pin_nets $inst]]
}

# FAR CLOCK SINKS
# The tree stage moves a register more than 60 um from its leaf buffer to a nearer leaf
# of the same gate, but where the gate has none, the register stays (run 040: write_last
# and write_buffer 111 to 118 um from the leaf of the row write gate, 98.7 ps of slew at
# TT against 60). Such registers get a leaf buffer of their own beside them, driven from
# the same net as their old leaf, so that they keep the same depth in the tree.
set clock_nets {}
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 80 * $micron} { lappend far $iterm }
  }
  if {![llength $far]} continue

  set x 0
  set y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set leaf [$driver getInst]
  set upper [[$leaf findITerm A] getNet]
  set name clkbuf_far_[incr split]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $new_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  lappend clock_nets [$net getName] [$upper getName] [$new_net getName]
  puts "repair: [llength $far] registers of [$net getName] moved to $name"
}
global_connect

# SYNCHRONIZER CLOCK
# The tree stage clocks the core synchronizer's second stage 40 ps ahead of the mean at
# SS on placement estimates, for its paths to pix_in_ready and res_out_valid. Routed,
# it can come after the mean (run 075: 49 ps after it, pix_in_ready[1] -78.9 ps at SS
# after the repair). Its clock pin moves to the tree net within 60 um whose extracted
# arrival comes nearest to 60 ps ahead of the mean, the group delay buffers' nets
# included: in run 075 the leaf and tap nets there came no earlier than 16 ps ahead, and
# its path to pix_in_ready[1] then still missed by 54.9 ps. The move is made before the
# timer's parasitics are set up for the repairs, which refuse a netlist changed behind
# them.
source flow/top/clock_groups.tcl
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
read_spef -corner slow build/tcm_top/5_2_route.spef
read_spef -corner fast build/tcm_top/5_2_route.spef
set sync_inst [$block findInst {u_core_rst_sync.reset_n$_DFF_P_}]
if {$sync_inst eq "NULL"} { error "repair: no synchronizer second stage" }
set sync_clock [$sync_inst findITerm CLK]
lassign [$sync_clock getAvgXY] found sync_x sync_y
set sync_target [expr {[mean_arrival [register_clock_pins core_clk] max] - 60.0}]
set sync_before [get_property [timer_pin $sync_inst CLK] arrival_max_rise]
set best {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq [$sync_clock getNet]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![regexp {^(clkbuf_|core_clk_tap_|core_clk_group)} [[$driver getInst] getName]]} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found x y
  if {(abs($x - $sync_x) + abs($y - $sync_y)) / double($micron) > 60.0} continue
  set late [get_property [timer_pin [$driver getInst] Y] arrival_max_rise]
  if {$best eq "" || abs($late - $sync_target) < [lindex $best 0]} {
    set best [list [expr {abs($late - $sync_target)}] $net $late]
  }
}
if {$best eq ""} { error "repair: no tree net within 60 um of the synchronizer" }
if {abs([lindex $best 2] - $sync_target) < abs($sync_before - $sync_target)} {
  lappend clock_nets [[$sync_clock getNet] getName] [[lindex $best 1] getName]
  set touch [[lindex $best 1] isDoNotTouch]
  [lindex $best 1] setDoNotTouch 0
  $sync_clock disconnect
  $sync_clock connect [lindex $best 1]
  [lindex $best 1] setDoNotTouch $touch
  puts [format "repair: synchronizer from %.1f ps at SS to a net at %.1f ps, target %.1f ps" \
    $sync_before [lindex $best 2] $sync_target]
}

# EXTRACTED TIMING
# The routed wires' own parasitics stay on every net that keeps its pins. The resizer
# estimates the nets that it changes from placement, and it is told that the design is
# not routed until the repairs are done, or it would switch to global routes.
proc timer_net {name} {
  return [get_nets [string map {\\ {}} $name]]
}

proc read_extracted {} {
  global clock_nets
  read_spef -corner slow build/tcm_top/5_2_route.spef
  read_spef -corner fast build/tcm_top/5_2_route.spef
  foreach name [lsort -unique $clock_nets] { est::estimate_parasitic_net [timer_net $name] }
}

est::set_parasitics_src placement
rename design_is_routed design_is_routed_odb
proc design_is_routed {args} { return 0 }
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
# The estimator must have run once before it can estimate a single net.
estimate_parasitics -placement
read_extracted
puts "repair: routed design"
report_corner_slack
report_register_latency

proc worst_slack {side} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $scene] $side])}]
  }
  return $worst
}

# FLAVOUR SWAPS
# A swap keeps the cell's outline and pins, so its wires stay. The resizer also offers
# other sizes as swaps: those are undone and their cells held, and the extracted wires
# are read again after each pass, since the resizer estimates a swapped cell's nets
# from placement.
for {set pass 0} {$pass < 6} {incr pass} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    set old [lindex [dict get $start $name] 0]
    if {[base_cell $old] eq [base_cell [[$inst getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster $old]
    $inst setDoNotTouch 1
    incr undone
  }
  read_extracted
  puts "repair: flavour pass $pass, $undone changes of size undone"
  report_corner_slack
  if {$undone == 0} break
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [dict exists $start [$inst getName]]} { $inst setDoNotTouch 0 }
}

# CLOCK GATE ENABLES
# A clock gate sits above its group's delay chain, so its enable is checked up to 190 ps
# before its registers' clock (run 040: the predictor's state gates, -15 ps at SS after
# the swaps, from mv_valid through seven gates). A gate whose enable still misses gets
# a buffer in front of its clock pin, as long as the paths that its registers launch
# keep the margin.
source flow/top/clock_groups.tcl
proc gated_registers {gate} {
  set registers {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          lappend registers $inst
        }
      }
    }
    set frontier $next
  }
  return $registers
}

proc launch_slack {registers} {
  set worst 1e30
  foreach inst $registers {
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}

# The resizer's insert_buffer refuses a clock gate's clock pin (RSZ-3017), so the
# buffer is put in by hand, beside the pin.
proc delay_clock_pin {inst name} {
  global block clock_nets
  set pin [$inst findITerm CLK]
  set upper [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  # The tree stage holds the group nets.
  set held [$upper isDoNotTouch]
  $upper setDoNotTouch 0
  [$buffer findITerm A] connect $upper
  $pin disconnect
  $upper setDoNotTouch $held
  [$buffer findITerm Y] connect $net
  $pin connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lappend clock_nets [$upper getName] [$net getName]
  est::estimate_parasitic_net [timer_net [$upper getName]]
  est::estimate_parasitic_net [timer_net [$net getName]]
}

set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [timer_pin $inst ENA]
  if {[get_property $enable slack_max] >= 10} continue
  set registers [gated_registers $inst]
  for {set count 0} {$count < 3} {incr count} {
    if {[get_property $enable slack_max] >= 10 || [launch_slack $registers] < 40} break
    delay_clock_pin $inst clock_delay_[incr gate_buffers]
  }
  puts [format "repair: %s, enable slack %.1f ps, launch slack %.1f ps after %d buffers" [$inst getName] \
    [get_property $enable slack_max] [launch_slack $registers] $count]
}
puts "repair: $gate_buffers buffers in front of clock gates"

# NEW CELLS
# Hold buffers and new sizes follow on the extracted wires, with the shift enable free
# so that the chains get their delay too. Flat timing read hold inside the partitions
# 4 to 6 ps worse than their views, which the margin of 10 ps covers.
unset_case_analysis [get_ports scan_en]
if {[worst_slack min] < 0} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
}
set_case_analysis 0 [get_ports scan_en]
if {[worst_slack max] < 0} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning
}
repair_design -slew_margin 10 -cap_margin 10
puts "repair: after repair"
report_corner_slack
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

rename design_is_routed {}
rename design_is_routed_odb design_is_routed

# PLACEMENT
# Unchanged and flavour-swapped cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[base_cell [lindex [dict get $start $name] 0]] ne [base_cell [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED NETS
# Nets on a new, moved, resized or rewired cell lose their wires and are routed again.
set changed 0
set swapped 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] old location orient nets
    set moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $nets ne [pin_nets $inst]}]
    set resized [expr {[base_cell $old] ne [base_cell [$master getName]]}]
    if {!$moved && !$resized} {
      if {$old ne [$master getName]} { incr swapped }
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
# A clock pin that moved to another net leaves its old net's wire on the pin, which
# sign-off read as a short between the two nets (run 077: the synchronizer's old leaf net
# and core_clk_group6112). The clock nets that lost or gained a pin are routed again too.
foreach name [lsort -unique $clock_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set rerouted $name $net }
}
set removed 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "repair: $swapped flavour swaps, $changed new, moved or resized cells, $removed removed, [dict size $rerouted] nets to route again"

# GLOBAL ROUTE
# Guides for every net; the detailed router keeps the wires of nets that have them.
global_route -congestion_iterations 30 -congestion_report_file build/tcm_top/reports/5_2_repair_congestion.rpt -verbose
report_hold_buffers
write_db build/tcm_top/5_2_repair.odb
