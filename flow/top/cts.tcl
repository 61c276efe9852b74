source flow/top/corners.tcl
read_corners slow fast
read_db build/tcm_top/3_place.odb
read_sdc constraints/tcm_top.func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
# Clock wires are estimated on M5, as global route estimates them on their layers. Run
# 035 extracted its trunk at 0.132 fF/um against M5's 0.172, so each channel riser came
# out 40 ps early. A tree balanced on those figures instead left global route 3,395 hold
# buffers to add (run 037 trial), so the estimates stay alike and the routed tree is
# trimmed on extracted wires (trim.tcl).
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

source flow/top/clock_groups.tcl

# The insertion delay is the mean of the view's late rise and fall arcs on core_clk, as
# CTS reads it.
proc insertion_delay {liberty} {
  set text [read [set channel [open $liberty]]]
  close $channel
  if {![regexp {pin\("core_clk"\)(.*?)pin\(} $text -> clock_pin]
      || ![regexp {max_clock_tree_path.*?cell_rise.*?values\("([0-9.]+)"\).*?cell_fall.*?values\("([0-9.]+)"\)} \
             $clock_pin -> rise fall]} {
    error "cts: no clock tree arcs on core_clk in $liberty"
  }
  return [expr {($rise + $fall) / 2}]
}
set partition_lib [string trim $::env(TOP_PARTITION_LIB)]
set slow_delay [insertion_delay $partition_lib]
set fast_delay [insertion_delay [string map {_slow.lib _fast.lib} $partition_lib]]
puts [format "cts: partitions' insertion delay %.1f ps at SS and %.1f ps at FF" $slow_delay $fast_delay]

# MACRO NEIGHBOURS
# The registers that send to and take from each row buffer and each partition, found by
# timing while the macros are still clocked.
set macros {}
set neighbours {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [string map {\\ {}} [$inst getName]]
  set registers {}
  foreach path [find_timing_paths -to [get_pins $name/*] -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} { lappend registers [get_full_name [$start instance]]/CLK }
  }
  foreach path [find_timing_paths -from [get_cells $name] -group_path_count 5000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![$end is_top_level_port]} { lappend registers [get_full_name [$end instance]]/CLK }
  }
  dict set neighbours [$inst getName] [get_pins -quiet [lsort -unique $registers]]
  puts "cts: [$inst getName] has [llength [dict get $neighbours [$inst getName]]] neighbouring registers"
}

# MACRO CLOCK PINS
# The macros are taken off the tree and hung on it once it is built. The tree builder
# would clock the row buffers with their registers and leave their 50 ps of hold to
# padding. It would also balance each partition's pin with the top's registers by its
# insertion delay, which it puts below the clock gates, where it costs the gates' enables
# that delay.
set macro_pins {}
foreach inst $macros {
  set pin [$inst findITerm [expr {[[$inst getMaster] getName] eq "tcm_search" ? "core_clk" : "clk"}]]
  dict set macro_pins [$inst getName] [[$pin getMTerm] getName]
  $pin disconnect
}

# CORE_CLK TRUNK
# The top's registers lie in a ring of strips round the partitions, and over a partition
# the top has M7 alone, where no repeater can stand. The trunk follows the ring from the
# root mux beside the clock pins, both ways along the south strip and up the west and
# east strips, with a repeater every 100 um. Every repeater's input also feeds a tap
# buffer, and the registers and clock gates are hung on the nearest tap. The tree
# builder then builds only the trees below the taps. Left
# to itself, it copied the root mux into the west and north strips and fed the copies
# across the partitions (run 031: 0.81 ns of slew at a copy's input, 243 ps of shift
# hold).
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst $macros {if {[[$inst getMaster] getName] ne "tcm_search"} continue; set inst}]]
set core [$block getCoreArea]
set row_left [[[lindex $partitions 0] getBBox] xMin]
set row_right [[[lindex $partitions end] getBBox] xMax]
set row_bottom [[[lindex $partitions 0] getBBox] yMin]
set row_top [[[lindex $partitions 0] getBBox] yMax]
set west_x [expr {([$core xMin] + $row_left) / 2}]
set east_x [expr {$row_right + 10 * $micron}]
set south_y [expr {([$core yMin] + $row_bottom) / 2}]
set north_y [expr {($row_top + [$core yMax]) / 2}]
set root_mux [$block findInst u_core_clk_mux]
set root_net [[$root_mux findITerm Y] getNet]
lassign [[$root_mux findITerm Y] getAvgXY] found root_x root_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# A buffer of the given master, placed at a point and driven from a net, with a net of
# its own on its output.
proc place_buffer {master_name name x y input} {
  global block site_width row_height
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x / double($site_width)) * $site_width}] \
    [expr {round($y / double($row_height)) * $row_height}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Stations every pitch along a path of points, the first on its first point. Returns
# each station's point.
proc stations {points pitch} {
  set result [list [lindex $points 0]]
  set carried 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length == 0} continue
    set position [expr {$pitch - $carried}]
    while {$position <= $length} {
      set fraction [expr {$position / $length}]
      lappend result [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set position [expr {$position + $pitch}]
    }
    set carried [expr {$length - ($position - $pitch)}]
  }
  return $result
}

set pitch [expr {100 * $micron}]
set paths [dict create \
  west [list [list $root_x $south_y] [list $west_x $south_y] [list $west_x $north_y]] \
  east [list [list $root_x $south_y] [list $east_x $south_y] [list $east_x $north_y]]]
set root_buffer [place_buffer BUFx24_ASAP7_75t_L core_clk_trunk_root $root_x [expr {$root_y + $row_height}] $root_net]
set trunk_net [[$root_buffer findITerm Y] getNet]
set trunk_buffers [list $root_buffer]
set tap_buffers {}
dict for {side points} $paths {
  set input $trunk_net
  set index 0
  foreach point [stations $points $pitch] {
    lassign $point x y
    if {!($side eq "east" && $index == 0)} {
      lappend tap_buffers [place_buffer BUFx12_ASAP7_75t_L core_clk_tap_${side}_$index $x [expr {$y + $row_height}] $input]
    }
    set repeater [place_buffer BUFx24_ASAP7_75t_L core_clk_trunk_${side}_$index $x $y $input]
    lappend trunk_buffers $repeater
    set input [[$repeater findITerm Y] getNet]
    incr index
  }
}

# The north strip is reached through the three channels between the partitions, each by
# one wire from a BUFx24 in the south strip to a tap in the north strip. Round the ring
# its middle was 450 ps from the root at SS, against 200 ps this way.
for {set channel 0} {$channel < [llength $partitions] - 1} {incr channel} {
  set channel_x [expr {([[[lindex $partitions $channel] getBBox] xMax] + [[[lindex $partitions [expr {$channel + 1}]] getBBox] xMin]) / 2}]
  set riser [place_buffer BUFx24_ASAP7_75t_L core_clk_trunk_riser_$channel $channel_x $south_y $trunk_net]
  lappend trunk_buffers $riser
  lappend tap_buffers [place_buffer BUFx12_ASAP7_75t_L core_clk_tap_riser_$channel $channel_x $north_y [[$riser findITerm Y] getNet]]
}
puts "cts: core_clk trunk of [llength $trunk_buffers] repeaters and [llength $tap_buffers] taps"

# CTRL_CLK TRUNK
# ctrl_clk clocks the register port in the east strip and its synchronizer beside the
# root muxes. Its trunk runs from its root mux along the south strip and up the east
# strip, 5 um east of the core_clk trunk, to the register port's height. Left to the tree
# builder, the mux was copied into the east strip and its clock inputs ran 280 um from
# the pins unbuffered (run 032 trial).
set ctrl_mux [$block findInst u_ctrl_clk_mux]
set ctrl_net [[$ctrl_mux findITerm Y] getNet]
lassign [[$ctrl_mux findITerm Y] getAvgXY] found ctrl_x ctrl_y
set east_sinks [lmap iterm [$ctrl_net getITerms] {
  if {![$iterm isInputSignal] || [lindex [$iterm getAvgXY] 1] < $row_right} continue
  lindex [$iterm getAvgXY] 2}]
if {[llength $east_sinks] == 0} { error "cts: no ctrl_clk register in the east strip" }
set ctrl_top [expr {[tcl::mathop::+ {*}$east_sinks] / [llength $east_sinks]}]
set ctrl_root_buffer [place_buffer BUFx24_ASAP7_75t_L ctrl_clk_trunk_root $ctrl_x [expr {$ctrl_y + $row_height}] $ctrl_net]
set ctrl_buffers [list $ctrl_root_buffer]
set ctrl_taps {}
set input [[$ctrl_root_buffer findITerm Y] getNet]
set index 0
foreach point [stations [list [list $ctrl_x $south_y] [list [expr {$east_x + 5 * $micron}] $south_y] \
                          [list [expr {$east_x + 5 * $micron}] $ctrl_top]] $pitch] {
  lassign $point x y
  lappend ctrl_taps [place_buffer BUFx12_ASAP7_75t_L ctrl_clk_tap_$index $x [expr {$y + $row_height}] $input]
  set repeater [place_buffer BUFx24_ASAP7_75t_L ctrl_clk_trunk_$index $x $y $input]
  lappend ctrl_buffers $repeater
  set input [[$repeater findITerm Y] getNet]
  incr index
}
puts "cts: ctrl_clk trunk of [llength $ctrl_buffers] repeaters and [llength $ctrl_taps] taps, up to [format %.1f [expr {$ctrl_top / double($micron)}]] um"


# SINKS ON THE TAPS
proc hang_on_taps {net taps own} {
  set taps_at [lmap tap $taps {list $tap {*}[lrange [[$tap findITerm A] getAvgXY] 1 2]}]
  set sinks 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $own} continue
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach tap $taps_at {
      lassign $tap buffer tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $buffer] }
    }
    $iterm disconnect
    $iterm connect [[[lindex $best 1] findITerm Y] getNet]
    incr sinks
  }
  return $sinks
}
puts "cts: [hang_on_taps $root_net $tap_buffers [concat $trunk_buffers $tap_buffers]] core_clk sinks hung on the taps"
puts "cts: [hang_on_taps $ctrl_net $ctrl_taps [concat $ctrl_buffers $ctrl_taps]] ctrl_clk sinks hung on the taps"

# PARTITION FEEDS
# Each partition's pin is fed from the root along the south strip, with a repeater every
# 100 um and a BUFx12 below the pin, so that its clock comes as early as the top allows.
# Delay is added in front of the feed once the top's registers are balanced.
set feed_heads [dict create]
foreach inst $partitions {
  set sink [$inst findITerm core_clk]
  lassign [$sink getAvgXY] found pin_x pin_y
  set input $trunk_net
  set index 0
  set first {}
  foreach point [stations [list [list $root_x $south_y] [list $pin_x $south_y]] $pitch] {
    lassign $point x y
    set buffer [place_buffer BUFx16f_ASAP7_75t_L clkbuf_[$inst getName]_feed_$index $x [expr {$y - $row_height}] $input]
    if {$first eq ""} { set first $buffer }
    set input [[$buffer findITerm Y] getNet]
    incr index
  }
  set pin_buffer [place_buffer BUFx12_ASAP7_75t_L clkbuf_[$inst getName]_pin $pin_x [expr {[[$inst getBBox] yMin] - 2 * $row_height}] $input]
  $sink connect [[$pin_buffer findITerm Y] getNet]
  dict set feed_heads [$inst getName] $first
}

# CLOCK TREES
# Below each tap and each clock gate. The tree builder
# balances gated against ungated branches with delay buffers from its own estimate; in
# run 020 that left groups 300 ps apart once routed, so its delay buffers are left out
# and the groups are balanced below from measured arrivals.
set tree_nets [lmap tap $tap_buffers {[[$tap findITerm Y] getNet] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach tap $ctrl_taps {
  lappend tree_nets [[[$tap findITerm Y] getNet] getName]
}
# The tree builder's wire repair (-repair_clock_nets) is left out: it put a buffer on each
# riser and legalized it 90 um away in the west or east strip (run 032 trial), and held
# nets stop the tree builder (ODB-0373). The trees below the taps have buffers every 50 um.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -distance_between_buffers 50 -delay_buffer_derate 0

# Some of the gates that the tree builder copies come without a clock (run 032 trial:
# two copies of u_dist's capture gates with CLK open). Each such copy takes the clock of
# the gate it was copied from.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
    error "cts: clock gate [$inst getName] has no clock"
  }
  set original [$block findInst $original_name]
  [$inst findITerm CLK] connect [[$original findITerm CLK] getNet]
  puts "cts: [$inst getName] takes the clock of $original_name"
}

# The tree builder copies a clock gate towards a far cluster of its registers and leaves
# the copy's own net without a tree (run 032 trial: 257 skid buffer registers on one net).
# Those nets get their trees in a second pass.
set bare_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] > 21} { lappend bare_nets [$net getName] }
}
if {[llength $bare_nets]} {
  puts "cts: second pass for [llength $bare_nets] gate nets without a tree: $bare_nets"
  clock_tree_synthesis -clk_nets [join $bare_nets " "] -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -distance_between_buffers 50 -delay_buffer_derate 0
}

# FAR SINKS
# The tree builder's clusters left 81 sinks 40 to 124 um from their leaf buffer (run
# 035), and two of them, 120 um from theirs, broke the clock slew limit at TT. A sink
# more than 60 um from the buffer that drives it moves to the nearest leaf buffer below
# the same gate or tap, at the same depth. A buffer of its own beside each such sink
# made it up to 80 ps later than its group and raised the target by 20 ps (run 038).
proc tree_root {inst} {
  while {1} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [regexp {^(core|ctrl)_clk_tap_} [$inst getName]]} { return $inst }
    if {![string match BUF* $master]} { return "" }
    set inst [clock_driver [$inst findITerm A]]
    if {$inst eq ""} { return "" }
  }
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set root [tree_root $driver]
  if {$root ne ""} { dict lappend leaves $root $driver }
}
set far_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set root [tree_root $driver]
  if {$root eq "" || ![dict exists $leaves $root]} continue
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= 60 * $micron} continue
    set best $driver
    foreach leaf [dict get $leaves $root] {
      lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
      set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$leaf_distance < $distance} {
        set best $leaf
        set distance $leaf_distance
      }
    }
    if {$best eq $driver} continue
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr far_sinks
  }
}
puts "cts: $far_sinks far sinks moved to a nearer leaf buffer"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_register_latency

# GROUP BALANCE
# Registers are grouped by the cell that their clock passes last before the tree below
# it: a clock gate, or for ungated registers the buffer below a tap (clock_groups.tcl).
# Delay then goes in front of that cell, where it moves no other group. Each group
# whose mean arrival at SS lies more than half a step before the target gets buffers in
# front of that cell, counted from the measured step, and the measurement is repeated.
# The core_clk target is the latest group, or the partitions' pins plus their insertion
# delay where that is later, since no pin can be clocked before its feed. It is set once,
# so that a gate below another gate that gains delay cannot raise it. A shared delay in
# front of each tap was also tried (run 040's first tree), and each group keeps a delay
# of its own.
set partition_clocks [lmap inst $partitions {timer_pin $inst core_clk}]
foreach clock {core_clk ctrl_clk} {
  set step 25.0
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set groups [clock_groups $clock]
    set means [dict map {root pins} $groups {mean_arrival $pins max}]
    if {$pass == 0} {
      set target [lindex [lsort -real [dict values $means]] end]
      if {$clock eq "core_clk"} {
        foreach pin $partition_clocks {
          set target [expr {max($target, [get_property $pin arrival_max_rise] + $slow_delay)}]
        }
      }
    }
    # A group whose cell lies below another group's cell gains whatever goes in front of
    # the upper one: the tree below a tap feeds both ungated registers and gates. The
    # upper group therefore gets no more than the least that it or any group below it
    # needs, and a group below one that gets buffers in this pass waits for the next.
    # Without this, run 040's first trees put u_pred.g_part[2].g_lower.u_history.u_gate
    # 145 to 250 ps after the target.
    set counts [dict create]
    set cells [dict create]
    dict for {root mean} $means {
      dict set counts $root [expr {int(round(($target - $mean) / $step))}]
      dict set cells [lindex $root 0] $root
    }
    set uppers [dict create]
    dict for {root mean} $means {
      set chain {}
      set above [clock_driver [[lindex $root 0] findITerm [lindex $root 1]]]
      while {$above ne "" && ![regexp {^(core|ctrl)_clk_tap_} [$above getName]]} {
        if {[dict exists $cells $above]} { lappend chain [dict get $cells $above] }
        set master [[$above getMaster] getName]
        if {![regexp {^(BUF|ICG)} $master]} break
        set above [clock_driver [$above findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]]
      }
      dict set uppers $root $chain
      foreach upper $chain {
        dict set counts $upper [expr {min([dict get $counts $upper], [dict get $counts $root])}]
      }
    }
    set added 0
    dict for {root mean} $means {
      set count [dict get $counts $root]
      if {$count <= 0} continue
      set waits 0
      foreach upper [dict get $uppers $root] {
        if {[dict get $counts $upper] > 0} { set waits 1 }
      }
      if {$waits} continue
      lassign $root inst pin
      lassign [[$inst findITerm $pin] getAvgXY] found x y
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [timer_pin $inst $pin] \
          -location "[expr {$x / double($micron)}] [expr {$y / double($micron) + 1.0}]" \
          -buffer_name ${clock}_group_buffer -net_name ${clock}_group
      }
      incr added $count
    }
    puts [format "cts: %s pass %d, %d groups, target %.1f ps at SS, %d buffers added" \
      $clock $pass [dict size $groups] $target $added]
    if {$added == 0} break
  }
}
estimate_parasitics -placement
foreach clock {core_clk ctrl_clk} {
  set means [lsort -real [dict values [dict map {root pins} [clock_groups $clock] {mean_arrival $pins max}]]]
  puts [format "cts: %s group means %.1f to %.1f ps at SS" $clock [lindex $means 0] [lindex $means end]]
}
report_register_latency

# PARTITION DELAY
# Each partition's pin must be clocked its insertion delay ahead of the top's registers.
# The feed's buffers gain about 1.9 times as much delay from FF to SS as the partition's
# tree does (1.57), so no length matches both corners. Buffers go one at a time in front
# of the feed's first buffer while they bring the sum of the two corners' misses down.
# Behind it, a buffer drove the feed's 100 um wire and gave 52 ps a step (run 032 trial).
set core_registers [register_clock_pins core_clk]
proc partition_miss {pin} {
  global core_registers slow_delay fast_delay
  set slow [expr {[mean_arrival $core_registers max] - [get_property $pin arrival_max_rise] - $slow_delay}]
  set fast [expr {[mean_arrival $core_registers min] - [get_property $pin arrival_min_rise] - $fast_delay}]
  return [list $slow $fast]
}
foreach inst $partitions {
  set pin [timer_pin $inst core_clk]
  set head [dict get $feed_heads [$inst getName]]
  lassign [[$head findITerm Y] getAvgXY] found x y
  set slow_step 26.0
  set fast_step 14.0
  set added 0
  while {$added < 40} {
    lassign [partition_miss $pin] slow fast
    if {abs($slow - $slow_step) + abs($fast - $fast_step) >= abs($slow) + abs($fast)} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [timer_pin $head A] \
      -location "[expr {$x / double($micron)}] [expr {$y / double($micron) - 1.0}]" \
      -buffer_name core_clk_feed_buffer -net_name core_clk_feed
    estimate_parasitics -placement
    lassign [partition_miss $pin] after_slow after_fast
    set slow_step [expr {max(5.0, $slow - $after_slow)}]
    set fast_step [expr {max(3.0, $fast - $after_fast)}]
    incr added
  }
  lassign [partition_miss $pin] slow fast
  puts [format "cts: %s pin after %d buffers, registers %.1f ps late at SS and %.1f ps at FF against its insertion delay" \
    [$inst getName] $added $slow $fast]
}

# A root mux, and any copy of it that the tree builder made (clone_1_...).
proc mux_copies {name} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $name [$inst getName]] && ![string match clone_*_$name [$inst getName]]} continue
    set inst}]
}

proc add_delay {driver label} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$driver findITerm Y] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[[$driver findITerm Y] getNet] getName]] \
    -location "[expr {$x / double($micron)}] [expr {$y / double($micron) + 1.0}]" \
    -buffer_name ${label}_buffer -net_name $label
}

# CTRL_CLK DELAY
# ctrl_clk meets core_clk at the register port. The ctrl tree is the smaller, so buffers go
# one at a time after its root mux until the registers on the crossing paths of both clocks
# are clocked together at SS. The chain follows the mux, which keeps both trees balanced in
# shift mode as well.
proc crossing_pins {from to} {
  set launch {}
  set capture {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![$start is_top_level_port]} { lappend launch [get_full_name [$start instance]]/CLK }
    if {![$end is_top_level_port]} { lappend capture [get_full_name [$end instance]]/CLK }
  }
  return [list [get_pins -quiet [lsort -unique $launch]] [get_pins -quiet [lsort -unique $capture]]]
}
lassign [crossing_pins ctrl_clk core_clk] ctrl_launch core_capture
lassign [crossing_pins core_clk ctrl_clk] core_launch ctrl_capture
set ctrl_pins [concat $ctrl_launch $ctrl_capture]
set core_pins [concat $core_launch $core_capture]
puts "cts: [llength $ctrl_pins] ctrl_clk and [llength $core_pins] core_clk register pins on crossing paths"

set step 0.0
set chain 0
while {$chain < 40} {
  set gap [expr {[mean_arrival $core_pins max] - [mean_arrival $ctrl_pins max]}]
  if {$gap < $step / 2} break
  set before [mean_arrival $ctrl_pins max]
  foreach mux [mux_copies u_ctrl_clk_mux] {
    add_delay $mux ctrl_clk_delay
  }
  estimate_parasitics -placement
  set step [expr {[mean_arrival $ctrl_pins max] - $before}]
  incr chain
}
puts [format "cts: %d buffers after each of %d ctrl_clk root muxes, crossing registers %.1f ps apart at SS and %.1f ps at FF" \
  $chain [llength [mux_copies u_ctrl_clk_mux]] [expr {[mean_arrival $core_pins max] - [mean_arrival $ctrl_pins max]}] \
  [expr {[mean_arrival $core_pins min] - [mean_arrival $ctrl_pins min]}]]

# SCAN_CLK BALANCE
# scan_clk enters both root muxes from its own pin. It is defined here for the measurement
# alone, and each mux's scan input gets buffers until it lags the func input by the same
# time at both muxes. Shift mode then sees the functional skew.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
estimate_parasitics -placement
set copies [concat [mux_copies u_core_clk_mux] [mux_copies u_ctrl_clk_mux]]
proc mux_lag {mux} {
  return [expr {[get_property [timer_pin $mux A1] arrival_max_rise] - [get_property [timer_pin $mux B1] arrival_max_rise]}]
}
set lags [lmap mux $copies {mux_lag $mux}]
set target [lindex [lsort -real $lags] end]
foreach mux $copies {
  lassign [[$mux findITerm Y] getAvgXY] found mux_x mux_y
  set step 15.0
  for {set count 0} {$count < 40} {incr count} {
    set before [mux_lag $mux]
    if {$target - $before < $step / 2} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [timer_pin $mux A1] \
      -location "[expr {$mux_x / double($micron)}] [expr {$mux_y / double($micron) - 1.0}]" \
      -buffer_name scan_clk_delay_buffer -net_name scan_clk_delay
    estimate_parasitics -placement
    set step [expr {[mux_lag $mux] - $before}]
  }
  puts [format "cts: %s scan input lags its func input by %.1f ps at SS after %d buffers (target %.1f)" \
    [$mux getName] [mux_lag $mux] $count $target]
}
delete_clock [get_clocks scan_clk]

# The balance holds only while repair leaves these nets' buffers as they are. Run 018's
# repair rebuffered them and shift mode lost 316 ps of hold.
foreach net [$block getNets] {
  if {[string match scan_clk* [$net getName]]} { $net setDoNotTouch 1 }
}

# MACRO TAPS
# Each row buffer's clock comes from the net of the core tree whose arrival fits best
# (other macros' own buffers aside), through a BUFx12 beside that net's driver and another
# beside the macro's pin, so that the tree itself only sees one more input. A row buffer is
# clocked 40 ps ahead of its registers at FF, where its 50 ps of hold binds, so that hold
# is met with little padding. The choice is made from the arrivals measured, and made
# again up to three times.
proc tree_taps {} {
  set taps {}
  set front {}
  foreach mux [mux_copies u_core_clk_mux] {
    set output [$mux findITerm Y]
    lappend taps [list [$output getNet] [get_property [timer_pin $mux Y] arrival_max_rise] \
      [get_property [timer_pin $mux Y] arrival_min_rise] {*}[lrange [$output getAvgXY] 1 2]]
    lappend front [$output getNet]
  }
  while {[llength $front]} {
    set front [lassign $front net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match clkbuf_u_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lappend taps [list [$output getNet] [get_property [timer_pin $inst Y] arrival_max_rise] \
        [get_property [timer_pin $inst Y] arrival_min_rise] {*}[lrange [$output getAvgXY] 1 2]]
      lappend front [$output getNet]
    }
  }
  return $taps
}

# The chain's delay is taken as measured, plus a wire term of 0.003 ps/um2 at FF times
# the change in the square of the wire's length from the tap to the pin's buffer.
proc retap {sink taps target} {
  set first [clock_driver $sink]
  set tap_buffer [clock_driver [$first findITerm A]]
  while {[string match *_repeater* [$tap_buffer getName]]} {
    set first $tap_buffer
    set tap_buffer [clock_driver [$first findITerm A]]
  }
  set input [$tap_buffer findITerm A]
  lassign [[$first findITerm A] getAvgXY] found x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set squares {}
  foreach tap $taps {
    lassign $tap net late early tap_x tap_y
    dict set squares $net [expr {((abs($tap_x - $x) + abs($tap_y - $y)) / double($micron)) ** 2}]
  }
  set current [lsearch -inline -index 0 $taps [$input getNet]]
  set sink_pin [timer_pin [$sink getInst] [[$sink getMTerm] getName]]
  set chain [expr {[get_property $sink_pin arrival_min_rise] - [lindex $current 2]
                   - 0.003 * [dict get $squares [lindex $current 0]]}]
  # A row buffer takes a tap more than 100 um away only when none is nearer. The wire
  # term misjudged the long ones by up to 250 ps at SS once routed, and in run 020 a far
  # tap chosen for a better estimate clocked u_mfrow1 456 ps early.
  set near [lmap tap $taps {
    if {sqrt([dict get $squares [lindex $tap 0]]) > 100.0} continue
    set tap}]
  if {[llength $near] == 0} { set near $taps }
  set best {}
  foreach tap $near {
    set miss [expr {abs([lindex $tap 2] + $chain + 0.003 * [dict get $squares [lindex $tap 0]] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss {*}$tap] }
  }
  lassign $best miss net late early tap_x tap_y
  $input disconnect
  $input connect $net
  $tap_buffer setLocation $tap_x $tap_y
}

estimate_parasitics -placement
set taps [tree_taps]
set row_buffers [lmap inst $macros {if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue; set inst}]
# Each starts on the nearest net, so that the chain's own delay is measured on a short
# wire before the choice.
set first_taps [dict create]
foreach inst $row_buffers {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set nearest [lindex [lsort -real -index 0 [lmap tap $taps {
    lassign $tap net late early tap_x tap_y
    list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap}]] 0 1]
  dict set first_taps [$inst getName] $nearest
  [$inst findITerm clk] connect [lindex $nearest 0]
}
estimate_parasitics -placement
foreach inst $row_buffers {
  set name [string map {\\ {}} [$inst getName]]
  set label [string map {. _} $name]
  set sink [$inst findITerm clk]
  lassign [$sink getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 3.0 : -3.0}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [timer_pin $inst clk] \
    -location "[expr {$x / double($micron) + $side}] [expr {$y / double($micron)}]" \
    -buffer_name clkbuf_${label}_pin -net_name ${label}_clk
  set tap_x [lindex [dict get $first_taps [$inst getName]] 3]
  set tap_y [lindex [dict get $first_taps [$inst getName]] 4]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [timer_pin [clock_driver $sink] A] \
    -location "[expr {$tap_x / double($micron)}] [expr {$tap_y / double($micron)}]" \
    -buffer_name clkbuf_${label}_tap -net_name ${label}_clk_trunk
}
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  foreach inst $row_buffers {
    set sink [$inst findITerm clk]
    set target [expr {[mean_arrival [dict get $neighbours [$inst getName]] min] - 40.0}]
    if {abs([get_property [timer_pin $inst clk] arrival_min_rise] - $target) < 5} continue
    retap $sink $taps $target
  }
}
estimate_parasitics -placement
foreach inst $macros {
  set registers [dict get $neighbours [$inst getName]]
  set sink [$inst findITerm [dict get $macro_pins [$inst getName]]]
  set clock [timer_pin $inst [dict get $macro_pins [$inst getName]]]
  # The feed from the tap to the pin is kept out of repair.
  set driver [clock_driver $sink]
  [$sink getNet] setDoNotTouch 1
  while {[string match clkbuf_u_* [$driver getName]]} {
    [[$driver findITerm Y] getNet] setDoNotTouch 1
    set tap_buffer $driver
    set driver [clock_driver [$driver findITerm A]]
  }
  puts [format "cts: %s pin clocked %.1f ps ahead of its %d registers at SS and %.1f ps at FF, from %s" [$inst getName] \
    [expr {[mean_arrival $registers max] - [get_property $clock arrival_max_rise]}] [llength $registers] \
    [expr {[mean_arrival $registers min] - [get_property $clock arrival_min_rise]}] \
    [[[$tap_buffer findITerm A] getNet] getName]]
}

# SYNCHRONIZER CLOCK
# The synchronizer's second stage closes pix_in_ready and res_out_valid through about
# 200 um of wire to each edge, within budgets counted from the registers' mean clock
# arrival. At the end of a long branch it was clocked 250 ps after that mean (run 021 at
# global route, -620 ps). Its clock pin is hung directly on the tree net within 60 um
# whose arrival at SS comes nearest to 40 ps ahead of the mean.
estimate_parasitics -placement
set sync_inst [$block findInst {u_core_rst_sync.reset_n$_DFF_P_}]
if {$sync_inst eq "NULL"} { error "cts: no synchronizer second stage" }
set sync_clock [$sync_inst findITerm CLK]
lassign [$sync_clock getAvgXY] found sync_x sync_y
set sync_target [expr {[mean_arrival [register_clock_pins core_clk] max] - 40.0}]
set best {}
foreach tap [tree_taps] {
  lassign $tap net late early tap_x tap_y
  if {(abs($tap_x - $sync_x) + abs($tap_y - $sync_y)) / double($micron) > 60.0} continue
  set miss [expr {abs($late - $sync_target)}]
  if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $late] }
}
if {$best eq ""} { error "cts: no tree net within 60 um of the synchronizer" }
$sync_clock disconnect
$sync_clock connect [lindex $best 1]
estimate_parasitics -placement
puts [format "cts: synchronizer clocked at %.1f ps at SS from %s, target %.1f ps" \
  [get_property [timer_pin $sync_inst CLK] arrival_max_rise] [[lindex $best 1] getName] $sync_target]

# PORT REGISTERS
# Port budgets count from the registers' mean arrival, and sign-off holds the registers on
# port paths within 5% of the period of it. The skid buffers' ungated count and ready
# registers sat at the ends of short branches, 100 ps before the mean (run 026 after the
# tree, -101 ps from pix_in_valid), and 16 such registers broke the port skew limit in run
# 025. Each ungated core_clk register on a port path that is clocked more than 15 ps off
# the mean at SS or FF is hung on the tree net within 60 um whose arrivals come nearest to
# both means. Gated registers keep their gate, whose group the balance above has placed.
proc port_register_pins {} {
  set pins {}
  set ports [get_ports -quiet {pix_in_* res_out_*}]
  foreach path [find_timing_paths -from $ports -group_path_count 5000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![$end is_top_level_port]} { lappend pins [get_full_name [$end instance]]/CLK }
  }
  foreach path [find_timing_paths -to $ports -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} { lappend pins [get_full_name [$start instance]]/CLK }
  }
  return [lsort -unique $pins]
}

estimate_parasitics -placement
set core_registers [register_clock_pins core_clk]
set late_mean [mean_arrival $core_registers max]
set early_mean [mean_arrival $core_registers min]
set taps [tree_taps]
set tap_nets [lmap tap $taps {lindex $tap 0}]
set moved 0
set gated 0
set port_pins [port_register_pins]
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
foreach name $port_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set miss [expr {max(abs([get_property $pin arrival_max_rise] - $late_mean), abs([get_property $pin arrival_min_rise] - $early_mean))}]
  if {$miss <= 15.0} continue
  set inst [dict get $instances [string map {\\ {}} [string range $name 0 end-4]]]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ni $tap_nets} {
    incr gated
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach tap $taps {
    lassign $tap net late early tap_x tap_y
    if {(abs($tap_x - $x) + abs($tap_y - $y)) / double($micron) > 60.0} continue
    set tap_miss [expr {max(abs($late - $late_mean), abs($early - $early_mean))}]
    if {$best eq "" || $tap_miss < [lindex $best 0]} { set best [list $tap_miss $net] }
  }
  if {$best eq "" || [lindex $best 0] >= $miss - 5.0} continue
  $iterm disconnect
  $iterm connect [lindex $best 1]
  incr moved
}
estimate_parasitics -placement
set spread [lmap name $port_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  expr {[get_property $pin arrival_max_rise] - $late_mean}}]
set spread [lsort -real $spread]
puts [format "cts: %d port registers, %d moved to other tree nets, %d gated left off the mean; %.1f to %.1f ps about the mean at SS" \
  [llength $port_pins] $moved $gated [lindex $spread 0] [lindex $spread end]]

# The trunk, the taps' delay and the partitions' feeds are kept out of repair, whose
# rebuffering would undo the balance.
set held 0
foreach net [$block getNets] {
  if {[regexp {^(core_clk_trunk_|ctrl_clk_trunk_|core_clk_group|ctrl_clk_group|core_clk_tap_delay|ctrl_clk_tap_delay|ctrl_clk_delay|core_clk_feed|clkbuf_u_search)} [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "cts: $held trunk, delay and feed nets held"

detailed_placement
write_db build/tcm_top/4_1_tree.odb

# REPAIR
# Budgets count from the built tree from here on, and the shift enable stays free as in
# placement, so that the chains get hold repair. The 5 ps of hold margin covers the
# difference between these wire estimates and routed wires.
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_corner_slack
repair_design
repair_timing -setup -repair_tns 100 -skip_pin_swap
# The partitions' registers are clocked 10 to 20 ps after the top's at FF (see the
# partition delay above), so every path into a partition needs hold delay. That took more
# than the resizer's default of 20% new buffers.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
repair_timing -setup -repair_tns 100 -skip_pin_swap
detailed_placement
check_placement -verbose

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_register_latency
report_hold_buffers
report_corner_slack
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/tcm_top/4_cts.odb
