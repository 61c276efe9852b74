source flow/top/corners.tcl
read_corners slow fast
read_db build/tcm_top/3_place.odb
read_sdc constraints/tcm_top.func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Odb keeps the escapes in the flattened names, and the timer wants them bare.
proc timer_pin {inst pin} {
  return [get_pins [string map {\\ {}} [$inst getName]]/$pin]
}

proc clock_driver {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
}

proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match *ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]} continue
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} { lappend pins $pin }
  }
  return $pins
}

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

# CLOCK TREES
# The tree builder treats each clock gate as a macro and balances the gates' trees
# against the ungated registers' tree with delay buffers from its own estimate. In run
# 020 that left one root mux copy 240 ps behind the other and the ungated registers up to
# 300 ps after the gated ones once routed. Its delay buffers are left out, and the
# groups are balanced below from measured arrivals.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -distance_between_buffers 50 -repair_clock_nets -delay_buffer_derate 0
estimate_parasitics -placement
report_register_latency

# GROUP BALANCE
# Registers are grouped by the cell that their clock passes last before the tree below
# it: a clock gate, or for ungated registers the tree buffer next to a root mux. Each
# group whose mean arrival at SS lies more than half a step before the latest group's
# gets buffers in front of that cell, counted from the measured step, and the
# measurement is repeated.
proc group_root {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm CLK]
  set below $inst
  while {1} {
    set driver [clock_driver $iterm]
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [list $driver CLK] }
    if {[string match AO22* $master]} { return [list $below [expr {$below eq $inst ? "CLK" : "A"}]] }
    set below $driver
    set iterm [$driver findITerm A]
  }
}

proc clock_groups {clock} {
  set groups [dict create]
  foreach pin [register_clock_pins $clock] {
    set root [group_root $pin]
    if {$root eq ""} continue
    dict lappend groups $root $pin
  }
  return $groups
}

foreach clock {core_clk ctrl_clk} {
  set step 25.0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set groups [clock_groups $clock]
    set means [dict map {root pins} $groups {mean_arrival $pins max}]
    set target [lindex [lsort -real [dict values $means]] end]
    set added 0
    dict for {root mean} $means {
      set count [expr {int(round(($target - $mean) / $step))}]
      if {$count <= 0} continue
      lassign $root inst pin
      lassign [[$inst findITerm $pin] getAvgXY] found x y
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [timer_pin $inst $pin] \
          -location "[expr {$x / double($micron)}] [expr {$y / double($micron) + 1.0}]" \
          -buffer_name ${clock}_group_buffer -net_name ${clock}_group
      }
      incr added $count
    }
    puts [format "cts: %s pass %d, %d groups, latest %.1f ps at SS, %d buffers added" \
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

# CORE_CLK DELAY
# Each partition's pin must be clocked the partition's insertion delay ahead of the top's
# registers, which is more than the tree leaves between the root muxes and the registers.
# So each partition is hung on the output of the earliest copy of the mux, through a BUFx12
# beside the mux and another beside its pin, and buffers then go one at a time after every
# copy, ahead of all its other loads, until the top's registers are clocked that much after
# the partitions' pins at SS.
# The tree builder copies clock gates and the root muxes beside their loads (clone_1_...).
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

set core_muxes [mux_copies u_core_clk_mux]
set partitions [lmap inst $macros {if {[[$inst getMaster] getName] ne "tcm_search"} continue; set inst}]
set partition_taps {}
set partition_roots [dict create]
foreach inst $partitions {
  set sink [$inst findITerm core_clk]
  lassign [$sink getAvgXY] found x y
  # The partitions' clock pins are on their south edges, so each takes the nearest copy
  # of the mux in the south strip, and its feed runs along the strip. A copy in the north
  # strip left 230 um of the feed unrepeated over the channels (run 023).
  set south [lmap mux $core_muxes {
    if {[lindex [[$mux findITerm Y] getAvgXY] 2] >= [[$inst getBBox] yMin]} continue
    set mux}]
  if {[llength $south] == 0} { set south $core_muxes }
  set root_mux [lindex [lsort -real -index 0 [lmap mux $south {
    lassign [[$mux findITerm Y] getAvgXY] found mux_x mux_y
    list [expr {abs($mux_x - $x) + abs($mux_y - $y)}] $mux}]] 0 1]
  dict set partition_roots [$inst getName] $root_mux
  $sink connect [[$root_mux findITerm Y] getNet]
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [timer_pin $inst core_clk] \
    -location "[expr {$x / double($micron)}] [expr {[[$inst getBBox] yMin] / double($micron) - 2.0}]" \
    -buffer_name clkbuf_[$inst getName]_pin -net_name [$inst getName]_clk
  lassign [[$root_mux findITerm Y] getAvgXY] found mux_x mux_y
  # Repeaters every 60 um or less between the pin's buffer and the tap's, so that the
  # wire's delay does not depend on its layer, and repair later finds nothing to buffer.
  # In run 021 repair buffered these wires after the tree and moved the partitions' clocks
  # by up to 200 ps.
  set pin_y [expr {[[$inst getBBox] yMin] - 2.0 * $micron}]
  set span [expr {(abs($mux_x - $x) + abs($mux_y + 2.0 * $micron - $pin_y)) / double($micron)}]
  set repeaters [expr {int(ceil($span / 60.0)) - 1}]
  set driven [clock_driver $sink]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set fraction [expr {double($i) / ($repeaters + 1)}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [timer_pin $driven A] \
      -location "[expr {($x + ($mux_x - $x) * $fraction) / double($micron)}] [expr {($pin_y + ($mux_y - $pin_y) * $fraction) / double($micron)}]" \
      -buffer_name clkbuf_[$inst getName]_repeater -net_name [$inst getName]_clk_repeated
    set driven [clock_driver [$driven findITerm A]]
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [timer_pin $driven A] \
    -location "[expr {$mux_x / double($micron)}] [expr {$mux_y / double($micron) + 2.0}]" \
    -buffer_name clkbuf_[$inst getName]_tap -net_name [$inst getName]_clk_trunk
  lappend partition_taps [clock_driver [$driven findITerm A]]
  puts [format "cts: %s clock from %s over %.0f um with %d repeaters" [$inst getName] [$root_mux getName] $span $repeaters]
}
estimate_parasitics -placement
set core_registers [register_clock_pins core_clk]
set partition_clocks [lmap inst $partitions {timer_pin $inst core_clk}]
# The chain's buffers gain about 1.9 times as much delay from FF to SS as the partition's
# tree does (1.57), so no length matches both corners. Buffers are added while they bring
# the sum of the two corners' misses down, with steps measured after each buffer.
proc chain_miss {slow_step fast_step} {
  global core_registers partition_clocks slow_delay fast_delay
  set slow [expr {[mean_arrival $core_registers max] - [mean_arrival $partition_clocks max] + $slow_step - $slow_delay}]
  set fast [expr {[mean_arrival $core_registers min] - [mean_arrival $partition_clocks min] + $fast_step - $fast_delay}]
  return [expr {abs($slow) + abs($fast)}]
}
set slow_step 26.0
set fast_step 14.0
set chain 0
while {$chain < 40} {
  if {[chain_miss $slow_step $fast_step] >= [chain_miss 0 0]} break
  set before [mean_arrival $core_registers max]
  set before_fast [mean_arrival $core_registers min]
  foreach mux $core_muxes {
    set loads [lmap pin [[[$mux findITerm Y] getNet] getITerms] {
      if {![$pin isInputSignal] || [$pin getInst] in $partition_taps} continue
      timer_pin [$pin getInst] [[$pin getMTerm] getName]}]
    lassign [[$mux findITerm Y] getAvgXY] found mux_x mux_y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -location "[expr {$mux_x / double($micron)}] [expr {$mux_y / double($micron) + 1.0}]" \
      -buffer_name core_clk_delay_buffer -net_name core_clk_delay
  }
  estimate_parasitics -placement
  set slow_step [expr {max(5.0, [mean_arrival $core_registers max] - $before)}]
  set fast_step [expr {max(3.0, [mean_arrival $core_registers min] - $before_fast)}]
  incr chain
  puts [format "cts: delay buffer %d, steps %.1f ps at SS and %.1f ps at FF" $chain $slow_step $fast_step]
}
puts [format "cts: %d buffers after each of %d core_clk root muxes, registers %.1f ps after the partitions' pins at SS and %.1f ps at FF" \
  $chain [llength $core_muxes] [expr {[mean_arrival $core_registers max] - [mean_arrival $partition_clocks max]}] \
  [expr {[mean_arrival $core_registers min] - [mean_arrival $partition_clocks min]}]]

# CTRL_CLK DELAY
# ctrl_clk meets core_clk at the register port. The ctrl tree is the smaller, so buffers go
# one at a time after its root mux until the registers on the crossing paths of both clocks
# are clocked together at SS. Every copy of the mux gets the same chain. The chain follows
# the mux, which keeps both trees balanced in shift mode as well.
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
# The tree builder copies each root mux towards its loads and balances the copies' func
# clocks with a tree in front of them, which scan_clk does not pass. So scan_clk is defined
# here for the measurement alone, and each copy's scan input gets buffers until it lags the
# func input by the same time at every copy. Shift mode then sees the functional skew.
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
# Each macro's clock comes from the net of the core tree whose arrival fits best (other
# macros' own buffers aside), through a BUFx12 beside that net's driver and another beside
# the macro's pin, so that the tree itself only sees one more input. A partition's pin is
# then clocked its insertion delay ahead of its own neighbouring registers at SS, so that
# its registers are clocked with them. A row buffer is clocked 40 ps ahead of its registers
# at FF, where its 50 ps of hold binds, so that hold is met with little padding. The choice
# is made from the arrivals measured, and made again up to three times.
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

# The chain's delay is taken as measured, plus a wire term of 0.003 ps/um2 at FF and
# 0.006 ps/um2 at SS times the change in the square of the wire's length from the tap to
# the pin's buffer.
# A mux copy's output net and the nets of the delay chain that follows it.
proc trunk_nets {mux} {
  set nets [list [[$mux findITerm Y] getNet]]
  set front [lindex $nets 0]
  while {$front ne ""} {
    set next ""
    foreach load [$front getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match core_clk_delay_buffer* [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next ne ""} { lappend nets $next }
    set front $next
  }
  return $nets
}

proc retap {sink taps target side} {
  set first [clock_driver $sink]
  set tap_buffer [clock_driver [$first findITerm A]]
  while {[string match *_repeater* [$tap_buffer getName]]} {
    set first $tap_buffer
    set tap_buffer [clock_driver [$first findITerm A]]
  }
  set input [$tap_buffer findITerm A]
  lassign [[$first findITerm A] getAvgXY] found x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set index [expr {$side eq "max" ? 1 : 2}]
  set factor [expr {$side eq "max" ? 0.006 : 0.003}]
  set squares {}
  foreach tap $taps {
    lassign $tap net late early tap_x tap_y
    dict set squares $net [expr {((abs($tap_x - $x) + abs($tap_y - $y)) / double($micron)) ** 2}]
  }
  set current [lsearch -inline -index 0 $taps [$input getNet]]
  set sink_pin [timer_pin [$sink getInst] [[$sink getMTerm] getName]]
  set chain [expr {[get_property $sink_pin arrival_${side}_rise] - [lindex $current $index]
                   - $factor * [dict get $squares [lindex $current 0]]}]
  # A row buffer takes a tap more than 100 um away only when none is nearer. The wire
  # term misjudged the long ones by up to 250 ps at SS once routed, and in run 020 a far
  # tap chosen for a better estimate clocked u_mfrow1 456 ps early. A partition takes a
  # tap on the trunk only, a root mux or its delay chain: a leaf tap near its pin was
  # misjudged by 330 ps and cost 3,900 hold buffers.
  # A partition keeps to the trunk of its own mux copy, so that its feed stays in the
  # south strip.
  global partition_roots
  set trunk {}
  if {$side eq "max"} { set trunk [trunk_nets [dict get $partition_roots [[$sink getInst] getName]]] }
  set near [lmap tap $taps {
    if {$side eq "min" && sqrt([dict get $squares [lindex $tap 0]]) > 100.0} continue
    if {$side eq "max" && [lindex $tap 0] ni $trunk} continue
    set tap}]
  if {[llength $near] == 0} { set near $taps }
  set best {}
  foreach tap $near {
    set miss [expr {abs([lindex $tap $index] + $chain + $factor * [dict get $squares [lindex $tap 0]] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss {*}$tap] }
  }
  lassign $best miss net late early tap_x tap_y
  $input disconnect
  $input connect $net
  $tap_buffer setLocation $tap_x $tap_y
}

proc macro_target {inst} {
  global neighbours slow_delay
  set registers [dict get $neighbours [$inst getName]]
  if {[[$inst getMaster] getName] eq "tcm_search"} {
    return [list max [expr {[mean_arrival $registers max] - $slow_delay}]]
  }
  return [list min [expr {[mean_arrival $registers min] - 40.0}]]
}

estimate_parasitics -placement
set taps [tree_taps]
set row_buffers [lmap inst $macros {if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue; set inst}]
foreach inst $row_buffers {
  [$inst findITerm clk] connect [lindex $taps 0 0]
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
  lassign [[[lindex $taps 0 0] getFirstOutput] getAvgXY] found tap_x tap_y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [timer_pin [clock_driver $sink] A] \
    -location "[expr {$tap_x / double($micron)}] [expr {$tap_y / double($micron)}]" \
    -buffer_name clkbuf_${label}_tap -net_name ${label}_clk_trunk
}
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  foreach inst $macros {
    set sink [$inst findITerm [dict get $macro_pins [$inst getName]]]
    lassign [macro_target $inst] side target
    set sink_pin [timer_pin $inst [dict get $macro_pins [$inst getName]]]
    if {abs([get_property $sink_pin arrival_${side}_rise] - $target) < 5} continue
    retap $sink $taps $target $side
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
# The partitions' registers are clocked up to 50 ps after the top's at FF (see the chain
# above), so every path into a partition needs hold delay. That took more than the
# resizer's default of 20% new buffers.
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
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
puts "cts: $hold_buffers hold buffers"
report_corner_slack
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/tcm_top/4_cts.odb
