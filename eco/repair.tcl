set level $::env(ECO_LEVEL)
set design tcm_$level
set build $::env(ECO_BUILD)
source flow/$level/corners.tcl
set platform $::env(ECO_KIT)

# The top also loads TT, where its clock slew is judged.
set corners [expr {$level eq "top" ? {slow fast typical} : {slow fast}}]
read_corners {*}$corners
read_db $::env(ECO_FROZEN)/6_final.odb
source eco/banned.tcl
set block [ord::get_db_block]

# SETTINGS BY LEVEL
# Flops and clock gates stay LVT as in the frozen flow, and the top adds no scan flop or
# clock gate at all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
if {$level eq "top"} {
  set_dont_use {SDF* ICG*}
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
} else {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# START STATE
proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [pin_nets $inst]]
}

# BANNED CELLS
set banned [replace_banned $block]
puts "eco: $banned banned instances replaced, [llength [banned_instances $block]] left"

# EXTRACTED TIMING
# The frozen layout extracted with the updated kit's rules. The router leaves routed nets
# out of its global routes, so the resizer estimates the nets that it changes from
# placement, and the extracted parasitics stay on all others.
foreach corner $corners { read_spef -corner $corner $build/1_frozen.spef }
est::set_parasitics_src placement
# repair_timing would switch back to global routes once the design has wires, so it is
# told that the design is not routed until the repairs are done.
rename design_is_routed design_is_routed_odb
proc design_is_routed {args} { return 0 }
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
puts "eco: frozen layout on the updated kit"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout

remove_fillers

# FLAVOUR SWAPS
# A flavour swap keeps every wire, so it comes first. Pin swaps are left out: they move
# a net to another pin without new wires, which the top's first ECO run showed as 66
# opens and shorts in its GDS. The resizer estimates the nets of
# each cell that it swaps from placement, which reads lighter than the extracted wires,
# so the extracted parasitics are read again after each pass and the repair goes on
# until they show no setup miss. The resizer also offers other sizes as swaps, which are
# undone and their cells held.
set far_nets {}
proc read_extracted {} {
  global build corners far_nets
  foreach corner $corners { read_spef -corner $corner $build/1_frozen.spef }
  foreach net $far_nets { est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]] }
}

proc worst_slack {side} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $scene] $side])}]
  }
  return $worst
}

for {set pass 0} {$pass < 10} {incr pass} {
  repair_timing -setup -setup_margin 15 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    set old [lindex [dict get $start $name] 0]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} continue
    if {![has_liberty $old]} continue
    $inst swapMaster [[ord::get_db] findMaster $old]
    $inst setDoNotTouch 1
    incr undone
  }
  read_extracted
  puts "eco: flavour pass $pass, $undone changes of size undone"
  report_corner_slack
  if {$undone == 0 && [worst_slack max] >= 0} break
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [dict exists $start [$inst getName]]} { $inst setDoNotTouch 0 }
}

# PREDICTION LOOP OUTPUT
# The top takes mv_valid late in its cycle into the predictor's read index and state gate
# enables, and the kit's extra wire capacitance took that margin (run 044: -16 ps and
# -24 ps). The partition's own budget leaves the path 300 ps, so it was never repaired
# here. Its logic between the last register and the pin goes to SLVT, which keeps every
# wire. mv_x and mv_y are left as they are, since the top's hold on them is the tighter
# side.
proc output_cone {port} {
  set cells {}
  set frontier [list [get_nets $port]]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
        if {[dict exists $cells [$inst getName]]} continue
        dict set cells [$inst getName] $inst
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          lappend next [get_nets -of_objects $input]
        }
      }
    }
    set frontier $next
  }
  return [dict values $cells]
}

if {$level eq "search"} {
  set swapped 0
  set cone [output_cone mv_valid]
  foreach inst $cone {
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} continue
    if {![has_liberty ${cell}_ASAP7_75t_SL]} continue
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
  read_extracted
  puts "eco: mv_valid, [llength $cone] cells between its last registers and the pin, $swapped taken to SLVT"
  report_checks -path_delay max -to [get_ports mv_valid] -scenes slow -fields {slew cap fanout} -digits 1
}

# SLEW AND CAPACITANCE
# The driver of each net over the slew limit goes to SLVT first, which keeps its wires.
# Only what that leaves is buffered, and its nets are routed again.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

for {set pass 0} {$pass < 3} {incr pass} {
  set drivers {}
  foreach pin [slew_violators] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  set swapped 0
  foreach inst [dict values $drivers] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || ![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> cell]} continue
    if {![has_liberty ${cell}_ASAP7_75t_SL]} continue
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
  read_extracted
  puts "eco: slew pass $pass, [dict size $drivers] drivers of violating nets, $swapped taken to SLVT"
  if {$swapped == 0} break
}
report_check_types -max_slew -max_capacitance -max_fanout

# CLOCK SLEW
# The clock slew limit of 60 ps is judged at TT on the late slew, and the kit's extra
# capacitance takes the far registers of a top leaf net over it (61.3 ps at
# u_fmt.res_out_data). The buffer that drives each clock net with a sink over 57 ps goes
# to SLVT, which keeps its wires and its sinks. Sinks are register, clock gate and macro
# pins, as sign-off counts them.
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typical -digits 2 $pin
  set text [sta::redirect_string_end]
  set worst 0
  foreach pair [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
    foreach value [split $pair :] { set worst [expr {max($worst, $value)}] }
  }
  return $worst
}

if {$level eq "top"} {
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
      set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} { set worst [expr {max($worst, [typical_slew $pin])}] }
    }
    if {$driver ne "" && $worst > 57} { dict set drivers [$driver getName] [list $driver $worst] }
  }
  set swapped 0
  foreach {name entry} $drivers {
    lassign $entry inst worst
    if {![regexp {^((BUF|INV)[^_]*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} continue
    if {![has_liberty ${cell}_ASAP7_75t_SL]} continue
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    puts [format "eco: clock slew, %s to %s_ASAP7_75t_SL (%.1f ps at TT)" $name $cell $worst]
    incr swapped
  }
  read_extracted
  puts "eco: clock slew, [dict size $drivers] clock nets over 57 ps at TT, $swapped drivers taken to SLVT"
}

# NEW CELLS
# Buffers and new sizes need their nets routed again, and the router then works through
# the whole level: the partition's first ECO run took over 40 minutes for 11 buffers and
# stopped with DRT-1231 on a pin that it had not touched. So they are only added when
# ECO_NEW_CELLS is 1.
set new_cells [expr {[info exists ::env(ECO_NEW_CELLS)] && $::env(ECO_NEW_CELLS) eq "1"}]
set slew_margin $::env(ECO_SLEW_MARGIN)
if {$new_cells} {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}

# CLOCK RISERS
# A trunk net whose far sink stays over the slew limit after the swaps (run 079: the west
# trunk's riser to clone_1_core_clk_tap_west_3, 346.6 ps at SS under the kit update) gets
# a repeater of the driver's size halfway along the driver's path to that sink, first up
# the column and then along the row. The repeater drives that sink alone, and its nets
# are routed again.
set risers 0
if {$level eq "top" && $new_cells} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach pin [slew_violators] {
    set sink_pin [get_pins $pin]
    set net [sta::sta_to_db_net [get_nets -of_objects $sink_pin]]
    if {[$net getSigType] ne "CLOCK"} continue
    set sink [sta::sta_to_db_inst [get_cells -of_objects $sink_pin]]
    if {![string match BUF* [[$sink getMaster] getName]]} continue
    set sink_iterm [$sink findITerm [lindex [split $pin /] end]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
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
    set buffer_name eco_clock_riser_[incr risers]
    set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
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
    lappend far_nets $net $new_net
    puts [format "eco: clock riser from %s to %s, %s at %.1f %.1f um" [$driver getName] [$sink getName] \
      $buffer_name [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
  if {$risers} {
    foreach net $far_nets { est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]] }
    report_check_types -max_slew -violators
  }
}

# FAR CLOCK SINKS
# Where the faster driver is not enough (the far u_fmt registers, 60 um from their leaf),
# the registers more than 40 um from their leaf buffer get a leaf of their own beside
# them, driven from the same net as their old leaf, so that they keep their depth in the
# tree, as in the frozen top's routed repair. The nets of the new leaf are routed again.
# The resizer's estimator, which estimates them, has run in the slew repair above.
if {$level eq "top" && $new_cells} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  foreach {name entry} $drivers {
    lassign $entry leaf worst
    if {[$leaf findITerm Y] eq "NULL" || [$leaf findITerm A] eq "NULL"} {
      puts [format "eco: clock slew, %s (%s) %.1f ps at TT, not a buffer" $name [[$leaf getMaster] getName] $worst]
      continue
    }
    set net [[$leaf findITerm Y] getNet]
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set worst [expr {max($worst, [typical_slew [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]])}]
    }
    if {$worst <= 57} continue
    lassign [[$leaf findITerm Y] getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * $micron} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set x 0
    set y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set upper [[$leaf findITerm A] getNet]
    set buffer_name eco_clock_far_[incr split]
    set buffer [odb::dbInst_create $block [$leaf getMaster] $buffer_name]
    $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $new_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach iterm $far {
      puts "eco: far clock sink [[$iterm getInst] getName] moved from [$net getName] to $buffer_name"
      $iterm disconnect
      $iterm connect $new_net
    }
    lappend far_nets $net $upper $new_net
    puts [format "eco: %d registers of %s (%.1f ps at TT) moved to %s" [llength $far] [$net getName] $worst $buffer_name]
  }
  foreach net $far_nets {
    est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
  }
  foreach net $far_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(DFF|SDF|BUF)} [$master getName]]} continue
      set slew [typical_slew [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]]
      puts [format "eco: far clock sinks, %s/%s %.1f ps at TT (placement estimate)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
    }
  }
}


# CLOCK GATE ENABLES
# As in the top's routed repair: a clock gate whose enable misses gets a BUFx4 in front
# of its clock pin while the paths that its registers launch keep 40 ps (the top ECO's
# first run ended at -13.9 ps on the predictor's state gate after sizing). The
# resizer's insert_buffer refuses a gate's clock pin (RSZ-3017), so it is done by odb.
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

proc timer_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc launch_slack {registers} {
  set worst 1e30
  foreach inst $registers {
    foreach pin [get_pins -of_objects [get_cells [timer_name $inst]] -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}

proc delay_clock_pin {inst name} {
  global block
  set pin [$inst findITerm CLK]
  set upper [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set held [$upper isDoNotTouch]
  $upper setDoNotTouch 0
  [$buffer findITerm A] connect $upper
  $pin disconnect
  $upper setDoNotTouch $held
  [$buffer findITerm Y] connect $net
  $pin connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  est::estimate_parasitic_net [get_nets [string map {\\ {}} [$upper getName]]]
  est::estimate_parasitic_net [get_nets [$net getName]]
}

if {$new_cells} {
  set gate_buffers 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [get_pins [timer_name $inst]/ENA]
    if {[get_property $enable slack_max] >= 10} continue
    set registers [gated_registers $inst]
    for {set count 0} {$count < 3} {incr count} {
      if {[get_property $enable slack_max] >= 10 || [launch_slack $registers] < 40} break
      delay_clock_pin $inst eco_clock_delay_[incr gate_buffers]
    }
    puts [format "eco: %s, enable slack %.1f ps, launch slack %.1f ps after %d buffers" [$inst getName] \
      [get_property $enable slack_max] [launch_slack $registers] $count]
  }
  puts "eco: $gate_buffers buffers in front of clock gates"
}

# HOLD
# Hold buffers need new routes, so they are only added where hold is missed. At the top
# the shift enable is left free, as in its frozen flow, so that the paths of shift mode
# get their delay too. The partition's shift hold equals its functional hold.
# The top keeps the 10 ps of its frozen flow, since its views of the partitions read
# hold at their outputs more kindly than flat timing does. The partition takes 10 ps
# too: its kept clock wires gain coupling from the new routes. In run 052 the repair
# left every hold path at +5.9 ps or more at FF, and one scan path came out of the
# route at -0.06 ps, its capturing register clocked 0.4 ps later than before.
set hold_margin 10
if {$level eq "top"} { unset_case_analysis [get_ports scan_en] }
if {$new_cells && [worst_slack min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
set_case_analysis 0 [get_ports scan_en]

# SETUP
# The nets that the repair changes are estimated from placement. At the top the routed
# wires then read up to 19 ps slower (run 044: +2.9 ps estimated, -16.1 ps routed on
# mv_valid), so the top repairs to a 20 ps margin. Buffers of the frozen layout stay, since
# none of its cells may go.
set setup_margin [expr {$level eq "top" ? 20 : 5}]
if {$new_cells && [worst_slack max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
}
report_corner_slack

rename design_is_routed {}
rename design_is_routed_odb design_is_routed

# PLACEMENT
# Every cell of the frozen layout keeps its place, and only new cells move. A resized cell
# that no longer fits beside the frozen cells takes its start size back (run 044 moved
# two), and the new cells are placed around them.
proc overlapping {inst} {
  global block start
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![dict exists $start [$other getName]]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} { return 1 }
  }
  return 0
}

set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  set old [lindex [dict get $start $name] 0]
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} continue
  if {![overlapping $inst]} continue
  $inst swapMaster [[ord::get_db] findMaster $old]
  puts "eco: $name back to $old, since it did not fit in place"
  incr reverted
}
puts "eco: $reverted resized cells back to their start size"
report_corner_slack

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED NETS
# Nets on a new, moved, resized or rewired cell lose their wires and are routed again. A
# flavour swap keeps the cell's outline and pins, so its nets keep theirs.
set changed 0
set swapped 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![logic_master $master]} continue
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] old location orient nets
    set moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $nets ne [pin_nets $inst]}]
    set resized [expr {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]}]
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
# A clock pin that moved to another net leaves its old net's wire on the pin, so the
# clock nets that lost or gained a pin are routed again too, as in the frozen top's
# routed repair.
foreach net $far_nets {
  dict set rerouted [$net getName] $net
}
set removed 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $entry 0]]} { incr removed }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $swapped flavour swaps, $changed new, moved or resized cells, $removed removed, [dict size $rerouted] nets to route again"
global_route -congestion_iterations 30 -congestion_report_file $build/reports/2_repair_congestion.rpt -verbose
report_corner_slack
write_db $build/2_repair.odb
