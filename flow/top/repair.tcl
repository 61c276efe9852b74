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
set edited_nets {}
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
  lappend edited_nets [$net getName] [$upper getName] [$new_net getName]
  puts "repair: [llength $far] registers of [$net getName] moved to $name"
}
global_connect

# SYNCHRONIZER CLOCK
# The core synchronizer's second stage is a port register: sign-off holds it within 5%
# of the period of the port registers' mean at every corner. Its paths to pix_in_ready
# and res_out_valid want it early. The tree nets near it in the south strip are the
# group delay chains and the tap subtrees below them, whose delay is nearly all cells,
# so they come later against the mean at SS than at FF: run 080 hung it on a chain net
# 40 ps ahead at SS, and sign-off read it 58.6 ps ahead at TT and 66.4 ps at FF. Its
# clock pin moves to the tree net within 60 um that comes earliest at SS while it stays
# within 40 ps of the mean at SS and 36 ps of the early mean at FF (0.9 of 40 ps, for
# the derates), which leaves about 9 ps for the difference between this timer and
# sign-off's extraction. The moves are made before the timer's parasitics are set up for
# the repairs, which refuse a netlist changed behind them.
source flow/top/clock_groups.tcl
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
read_spef -corner slow build/tcm_top/5_2_route.spef
read_spef -corner fast build/tcm_top/5_2_route.spef
set core_registers [register_clock_pins core_clk]
set late_mean [mean_arrival $core_registers max]
set early_mean [mean_arrival $core_registers min]
puts [format "repair: core_clk registers' mean %.1f ps at SS, %.1f ps early at FF" $late_mean $early_mean]

# A tree buffer left with no load is removed, and so is the one above it if that is left
# with none (run 082's first route stopped at DRT-0222 on a leaf buffer whose only
# register had moved up).
proc drop_unloaded {net} {
  global edited_nets
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
  set upper [[$driver findITerm A] getNet]
  puts "repair: [$driver getName] drives nothing after the moves, removed"
  foreach iterm [$driver getITerms] { $iterm disconnect }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend edited_nets [$upper getName]
  set touch [$upper isDoNotTouch]
  $upper setDoNotTouch 0
  drop_unloaded $upper
  $upper setDoNotTouch $touch
}

proc move_clock_pin {pin net} {
  global edited_nets
  set old [$pin getNet]
  lappend edited_nets [$old getName] [$net getName]
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $net setDoNotTouch $touch
  drop_unloaded $old
}

set sync_inst [$block findInst {u_core_rst_sync.reset_n$_DFF_P_}]
if {$sync_inst eq "NULL"} { error "repair: no synchronizer second stage" }
set sync_clock [$sync_inst findITerm CLK]
lassign [$sync_clock getAvgXY] found sync_x sync_y
set sync_pin [timer_pin $sync_inst CLK]
set sync_before [list [get_property $sync_pin arrival_max_rise] [get_property $sync_pin arrival_min_rise]]
set best {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![regexp {^(clkbuf_|core_clk_tap_|core_clk_group)} [[$driver getInst] getName]]} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found x y
  if {(abs($x - $sync_x) + abs($y - $sync_y)) / double($micron) > 60.0} continue
  set output [timer_pin [$driver getInst] Y]
  set late [get_property $output arrival_max_rise]
  set early [get_property $output arrival_min_rise]
  puts [format "repair: synchronizer candidate %s at %.1f ps at SS and %.1f ps early at FF" [$net getName] $late $early]
  if {$late - $late_mean < -40.0 || $early - $early_mean < -36.0} continue
  if {$best eq "" || $late < [lindex $best 1]} {
    set best [list $net $late $early]
  }
}
if {$best eq ""} { error "repair: no tree net within 60 um of the synchronizer within the port skew" }
lassign $best net late early
if {$net ne [$sync_clock getNet]} {
  move_clock_pin $sync_clock $net
}
puts [format "repair: synchronizer from %.1f ps at SS and %.1f ps early at FF to %s at %.1f and %.1f ps" \
  {*}$sync_before [$net getName] $late $early]

# PORT REGISTER CLOCKS
# Sign-off counts as port registers those that launch the worst path to an output or
# capture the worst path from an input, scan_in included, and holds them within 5% of
# the period of their mean at every corner. The south strip's tap subtrees come late at
# SS (run 080: the pix_valid registers 57.9 ps after the mean; run 082: the chain head
# g_search_reset[2] 45.8 ps after it), and the tree stage hung one skid register on a
# net above its leaves (u_dist.g_skid[0].u_skid.head_beat[158], 50.2 ps before it).
# Every register that reaches a port through logic alone, the asynchronous resets aside,
# is checked at SS: one more than 38 ps after the mean moves up to the net that drives
# its leaf buffer, and one more than 38 ps before it moves down to the nearest leaf
# buffer that its net drives.
proc port_registers {} {
  global block
  set registers [dict create]
  foreach direction {INPUT OUTPUT} {
    set frontier {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} continue
      if {[regexp {^(core_clk|ctrl_clk|scan_clk|scan_en|scan_mode|core_rst_n|ctrl_rst_n)$} [$bterm getName]]} continue
      lappend frontier [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
          if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} continue
          if {[$master isSequential]} { dict set registers [$inst getName] $inst; continue }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
            if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $registers]
}

set moved_registers 0
foreach inst [port_registers] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set pin [timer_pin $inst CLK]
  if {[lsearch -exact [get_name [get_property $pin clocks]] core_clk] < 0} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set driver [clock_driver $clock]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set target ""
  if {$late - $late_mean > 38.0} {
    set target [[$driver findITerm A] getNet]
  } elseif {$late - $late_mean < -38.0} {
    lassign [$clock getAvgXY] found x y
    set nearest ""
    foreach iterm [[$clock getNet] getITerms] {
      set leaf [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$leaf getMaster] getName]]} continue
      lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance [[$leaf findITerm Y] getNet]] }
    }
    if {$nearest ne ""} { set target [lindex $nearest 1] }
  } else {
    continue
  }
  if {$target eq ""} {
    puts [format "repair: port register %s at %.1f ps at SS has no tree net to move to" [$inst getName] $late]
    continue
  }
  move_clock_pin $clock $target
  incr moved_registers
  puts [format "repair: port register %s from %.1f ps at SS and %.1f ps early at FF to %s" [$inst getName] $late \
    $early [$target getName]]
}
puts "repair: $moved_registers port registers moved in the tree"

# CLOCK GATE SIZES
# A clock gate that drives registers with no tree below it (run 080: the captured
# copies' gate clones, ICGx2 for 16 registers 37 um apart, 80.3 ps of slew at TT against
# 60) is upsized until the slew at its registers is at most 80 ps at SS, about 55 ps
# at TT.
set resized_gates [dict create]
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
proc gate_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$load getMaster] getName]]} continue
    set worst [expr {max($worst, [get_property [timer_pin $load [[$iterm getMTerm] getName]] slew_max])}]
  }
  return $worst
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  set before [gate_slew $inst]
  if {$before <= 80.0} continue
  set size [lsearch -exact $gate_sizes $master]
  while {$size >= 0 && $size < [llength $gate_sizes] - 1 && [gate_slew $inst] > 80.0} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [incr size]]]
  }
  dict set resized_gates [$inst getName] 1
  lappend edited_nets [[[$inst findITerm GCLK] getNet] getName] [[[$inst findITerm CLK] getNet] getName]
  puts [format "repair: %s from %s to %s, slew at its registers %.1f to %.1f ps at SS" [$inst getName] $master \
    [[$inst getMaster] getName] $before [gate_slew $inst]]
}

# PIXEL READY REPEATERS
# The synchronizer's path to pix_in_ready runs about 260 um from the south strip to the
# close gate beside the pins on the west edge. The placement's repair left it as a
# chain of a few buffers with one 205 um wire (run 080: 273 ps of slew and 230 ps from
# the first buffer to the close gate at SS). The single-load buffers between the
# synchronizer's first shared net and the close gate are replaced by a repeater every
# 55 um or less along the south and west strips.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  return [expr {$loads == 1 && [llength [$net getBTerms]] == 0}]
}
proc close_loads {net depth} {
  set found {}
  if {$depth == 0} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[close_loads [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set west_edge [[$block getDieArea] xMin]
set close_pin ""
foreach iterm [close_loads [[$sync_inst findITerm QN] getNet] 12] {
  lassign [$iterm getAvgXY] found x y
  if {$x - $west_edge < 25 * $micron} { set close_pin $iterm }
}
if {$close_pin eq ""} { error "repair: no close gate of pix_in_ready reached from the synchronizer" }
set end_net [$close_pin getNet]
set chain {}
set net $end_net
while {1} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![single_load $net]} break
  lappend chain $driver
  set net [[$driver findITerm A] getNet]
}
if {![llength $chain]} { error "repair: no buffers between the synchronizer and [[$close_pin getInst] getName]" }
set stem $net
set stem_driver [net_driver $stem]
lassign [[$stem_driver findITerm Y] getAvgXY] found start_x start_y
lassign [$close_pin getAvgXY] found end_x end_y
puts "repair: [llength $chain] buffers from [$stem getName] to [[$close_pin getInst] getName] replaced: [join [lmap i $chain {$i getName}]]"
foreach inst $chain {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] { $iterm disconnect }
  if {$output ne $end_net} { odb::dbNet_destroy $output }
  odb::dbInst_destroy $inst
}
set length [expr {abs($start_x - $end_x) + abs($start_y - $end_y)}]
set count [expr {max(1, int(ceil($length / (75.0 * $micron))))}]
set input $stem
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
for {set k 0} {$k < $count} {incr k} {
  # Along the south strip first, then up the west strip.
  set along [expr {$k * $length / double($count)}]
  set leg [expr {abs($start_x - $end_x)}]
  if {$along <= $leg} {
    set x [expr {round($start_x + ($end_x > $start_x ? 1 : -1) * $along)}]
    set y $start_y
  } else {
    set x $end_x
    set y [expr {round($start_y + ($end_y > $start_y ? 1 : -1) * ($along - $leg))}]
  }
  set name pix_ready_repeater_$k
  set repeater [odb::dbInst_create $block $repeater_master $name]
  $repeater setLocation [expr {max($x, [[$block getCoreArea] xMin] + 1 * $micron)}] $y
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $input
  [$repeater findITerm VDD] connect [$block findNet VDD]
  [$repeater findITerm VSS] connect [$block findNet VSS]
  if {$k == $count - 1} {
    set output $end_net
  } else {
    set output [odb::dbNet_create $block ${name}_net]
  }
  [$repeater findITerm Y] connect $output
  lappend edited_nets [$input getName]
  set input $output
}
lappend edited_nets [$end_net getName]
puts [format "repair: %d repeaters over %.1f um from %.1f %.1f to %.1f %.1f um" $count [expr {$length / double($micron)}] \
  [expr {$start_x / double($micron)}] [expr {$start_y / double($micron)}] [expr {$end_x / double($micron)}] [expr {$end_y / double($micron)}]]

# CLOCK RISERS
# The west trunk's riser runs about 320 um from core_clk_trunk_west_2 in the south-west
# corner to the gate clone of core_clk_tap_west_3 in the north strip. Its far end read
# 330.8 ps of slew at SS on run 080's first route and 328.6 ps after run 082's second
# route, against the limit of 320 (run 080's second route passed). A clock net whose
# buffer sink reads more than 300 ps at SS gets a repeater of the driver's size halfway
# along the driver's path to that sink, first up the column and then along the row,
# which drives that sink alone, as the top ECO does under the kit update.
set risers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  foreach sink_iterm [$net getITerms] {
    if {[$sink_iterm isOutputSignal]} continue
    set sink [$sink_iterm getInst]
    if {![string match BUF* [[$sink getMaster] getName]]} continue
    set slew [get_property [timer_pin $sink [[$sink_iterm getMTerm] getName]] slew_max]
    if {$slew <= 300.0} continue
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    lassign [$sink_iterm getAvgXY] found sink_x sink_y
    set rise [expr {abs($sink_y - $driver_y)}]
    set half [expr {($rise + abs($sink_x - $driver_x)) / 2}]
    if {$half <= $rise} {
      set x $driver_x
      set y [expr {$driver_y + ($sink_y > $driver_y ? $half : -$half)}]
    } else {
      set x [expr {$driver_x + ($sink_x > $driver_x ? $half - $rise : $rise - $half)}]
      set y $sink_y
    }
    set name clock_riser_[incr risers]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $sink_iterm disconnect
    $sink_iterm connect $new_net
    $net setDoNotTouch $touch
    lappend edited_nets [$net getName] [$new_net getName]
    puts [format "repair: clock riser from %s to %s (%.1f ps at SS), %s at %.1f %.1f um" [$driver getName] \
      [$sink getName] $slew $name [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    break
  }
}
puts "repair: $risers clock riser repeaters"

# EXTRACTED TIMING
# The routed wires' own parasitics stay on every net that keeps its pins. The resizer
# estimates the nets that it changes from placement, and it is told that the design is
# not routed until the repairs are done, or it would switch to global routes.
proc timer_net {name} {
  return [get_nets [string map {\\ {}} $name]]
}

proc read_extracted {} {
  global edited_nets
  read_spef -corner slow build/tcm_top/5_2_route.spef
  read_spef -corner fast build/tcm_top/5_2_route.spef
  # Nets of removed buffers are gone.
  foreach name [lsort -unique $edited_nets] {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { est::estimate_parasitic_net [timer_net $name] }
  }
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
    if {![dict exists $start $name] || [dict exists $resized_gates $name]} continue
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
  global block edited_nets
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
  lappend edited_nets [$upper getName] [$net getName]
  est::estimate_parasitic_net [timer_net [$upper getName]]
  est::estimate_parasitic_net [timer_net [$net getName]]
}

set gate_buffers 0
proc buffer_gate_clocks {margin} {
  global block gate_buffers
  set before $gate_buffers
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [timer_pin $inst ENA]
    if {[get_property $enable slack_max] >= $margin} continue
    set registers [gated_registers $inst]
    for {set count 0} {$count < 3} {incr count} {
      if {[get_property $enable slack_max] >= $margin || [launch_slack $registers] < 40} break
      delay_clock_pin $inst clock_delay_[incr gate_buffers]
    }
    puts [format "repair: %s, enable slack %.1f ps, launch slack %.1f ps after %d buffers" [$inst getName] \
      [get_property $enable slack_max] [launch_slack $registers] $count]
  }
  puts "repair: [expr {$gate_buffers - $before}] buffers in front of clock gates for a margin of $margin ps"
}
buffer_gate_clocks 10

# NEW CELLS
# Hold buffers and new sizes follow on the extracted wires, with the shift enable free
# so that the chains get their delay too. Flat timing read hold inside the partitions
# 4 to 6 ps worse than their views, which the margin of 10 ps covers.
unset_case_analysis [get_ports scan_en]
if {[worst_slack min] < 0} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
}
set_case_analysis 0 [get_ports scan_en]
# Hold buffers on an input can take a gate's enable below its margin again (run 080: a
# hold buffer on res_out_ready left u_fmt.u_spare_gate at +4.1 ps, and the kit update of
# run 081 took 11 ps more, to -7.0 ps). The gates get 20 ps here, and hold is repaired
# again for the registers that they now clock later.
buffer_gate_clocks 20
unset_case_analysis [get_ports scan_en]
if {[worst_slack min] < 10} {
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
report_checks -path_delay max -scenes slow -through [get_pins {u_core_rst_sync.reset_n$_DFF_P_/QN}] \
  -to [get_ports {pix_in_ready[*] res_out_valid}] -group_path_count 2 -fields {slew cap fanout} -digits 1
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
# and core_clk_group6112). Every net that the steps above edited is routed again too.
foreach name [lsort -unique $edited_nets] {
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
