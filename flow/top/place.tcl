source flow/top/setup.tcl
read_db build/tcm_top/3_1_scan.odb
read_sdc constraints/tcm_top.func.sdc

# The functional SDC holds scan_en low, which would leave its net to every scan flop
# and clock gate unbuffered. It stays free until the repairs are done, so that the
# net is buffered and the shift paths get hold margin.
unset_case_analysis [get_ports scan_en]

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

# ROUTING AND PARASITICS
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry the supply only.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# Flops stay LVT: repair_timing would otherwise swap the synchronizer flops to SLVT.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# PARTITION CLOCK
# The tree clocks each partition's core_clk pin early by the partition's own insertion
# delay, which CTS takes as the mean of the view's late rise and fall arcs. With ideal
# clocks the timer allows for that only where data enters a partition, so the partitions'
# outputs are launched that much earlier here as well.
proc insertion_delay {liberty} {
  set text [read [set channel [open $liberty]]]
  close $channel
  if {![regexp {pin\("core_clk"\)(.*?)pin\(} $text -> clock_pin]
      || ![regexp {max_clock_tree_path.*?cell_rise.*?values\("([0-9.]+)"\).*?cell_fall.*?values\("([0-9.]+)"\)} \
             $clock_pin -> rise fall]} {
    error "place: no clock tree arcs on core_clk in $liberty"
  }
  return [expr {($rise + $fall) / 2}]
}
if {$partition_lib ne ""} {
  set partition_delay [insertion_delay $partition_lib]
  puts [format "place: partitions' insertion delay %.1f ps" $partition_delay]
  set_clock_latency -max [expr {-$partition_delay}] [get_pins u_search*/core_clk]
}

# RESET SYNCHRONIZER
# The synchronizer's second stage closes pix_in_ready on the west edge and res_out_valid
# on the east edge, each due 400 to 450 ps into the cycle. The partitions' row leaves
# room for repeaters only in the strips, so both stages are fixed in the south strip
# between those pins for global placement, and legalized with the rest
# afterwards. Left free, the placer pulls them towards the reset stages' copies.
set partition_bottom [[[$block findInst u_search0] getBBox] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_y [expr {round(($partition_bottom + [[$block getCoreArea] yMin]) / 2 / $row_height) * $row_height}]
set y $strip_y
set west_x [[$block getDieArea] xMin]
set east_x [[$block getDieArea] xMax]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[string match pix_in_ready* [$bterm getName]]} { set west_x [$box xMax] }
    if {[$bterm getName] eq "res_out_valid"} { set east_x [$box xMin] }
  }
}
# pix_in_ready's output budget is 50 ps tighter than res_out_valid's, so the point lies
# 50 um west of the middle, about 25 ps of repeated wire.
set x [expr {($west_x + $east_x) / 2 - 50 * $micron}]
set synchronizer {}
foreach name {u_core_rst_sync.first_n$_DFF_P_ u_core_rst_sync.reset_n$_DFF_P_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "place: no reset register $name" }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + round(0.5 * $micron)}]
  lappend synchronizer $inst
}
puts [format "place: core reset synchronizer fixed in the south strip at %.2f %.2f um" \
  [expr {[lindex [[lindex $synchronizer 0] getLocation] 0] / double($micron)}] [expr {$y / double($micron)}]]

# ROOT MUX
# The partitions' clock pins are on their south edges and core_clk enters at the middle
# of the south edge, so the core_clk root mux is fixed in the south strip beside that
# port for global placement. Left free, it went to the north strip in run 024, and the
# feeds from it to the partitions' pins crossed the channels.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_mux [$block findInst u_core_clk_mux]
if {$root_mux eq "NULL"} { error "place: no core_clk root mux" }
$root_mux setLocation [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}] [expr {$y + $row_height}]
$root_mux setPlacementStatus FIRM

# PORT CLOSE GATES
# The gates between the synchronizer and pix_in_ready or res_out_valid go beside those
# pins for global placement, so that the one long wire runs from the synchronizer to
# them. Left free, they were placed 200 um from both ends (-253 ps at placement).
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

proc close_cells {inst sync depth} {
  upvar found found
  if {$inst eq $sync} { return 1 }
  if {$depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return 0 }
  set reached 0
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set driver [driver_of [$pin getNet]]
    if {$driver ne "" && [close_cells $driver $sync [expr {$depth - 1}]]} { set reached 1 }
  }
  if {$reached} { dict set found $inst 1 }
  return $reached
}

set sync_second [lindex $synchronizer 1]
set close_points [dict create]
foreach bterm [$block getBTerms] {
  if {![string match pix_in_ready* [$bterm getName]] && [$bterm getName] ne "res_out_valid"} continue
  set found [dict create]
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "" || ![close_cells $driver $sync_second 6]} {
    error "place: no path from the synchronizer to [$bterm getName]"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [[$block getCoreArea] xMin] + 2 * $micron), [[$block getCoreArea] xMax] - 4 * $micron)}]
  set pin_y [expr {round(([$box yMin] + [$box yMax]) / 2 / double($row_height)) * $row_height}]
  foreach inst [dict keys $found] {
    dict lappend close_points $inst [list $pin_x $pin_y]
  }
}
set close_gates {}
dict for {inst points} $close_points {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] / double($row_height)) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend close_gates $inst
}
puts "place: [llength $close_gates] port close gates fixed beside their pins: [join [lmap inst $close_gates {$inst getName}]]"

# PIXEL VALID REGISTERS
# Each partition's pix_valid register starts in the south strip just below the
# partition's pin. The path into the partition's staging gates leaves the top about
# 350 ps, so the wire across the strip belongs on the grant's side of the register.
# Legalized with the rest afterwards.
set handshake {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_dist\.pix_valid\[([0-3])\]} $name -> index]} continue
  set pin [[$block findInst u_search$index] findITerm pix_valid]
  lassign [$pin getAvgXY] found pin_x pin_y
  $inst setLocation [expr {round($pin_x / double($row_height)) * $row_height}] [expr {$strip_y - $row_height}]
  $inst setPlacementStatus FIRM
  lappend handshake $inst
}
if {[llength $handshake] != 4} {
  error "place: expected 4 pix_valid registers, found [llength $handshake]"
}

# DISTRIBUTOR CONTROL
# The skid buffers' count and ready, the registered copies of the partitions' pix_ready,
# the offer counters, the frame start checks, the configuration stage and the
# distributor's reset stage start in a column of the west strip at the height of the
# pixel input pins, beside the skid buffers and the grant that they steer. Left free,
# they went to the north strip in run 031, and pix_ready crossed the partitions on M7
# into its copy there (-206 ps). With the reset stage free, run 033 put it in the east
# strip, and its path into the frame counter's gate enable crossed the die twice (-541
# ps at placement), and the configuration stage free went east beside the register port
# (-185 ps into the frame state). The frame state and the counter stay free: their logic
# is shared with the scheduler's, the row buffers' and the register port's paths, and
# seeded in the west the counter's own increment was pulled east (-293 ps).
set control_pattern {^u_dist\.(g_skid\[[0-3]\]\.u_skid\.(count|ready)|ready_seen|offer_wait|decided|discarding|synced|round_robin|pick_|check_fire|config_)|^u_dist_reset\.}
set input_box [[lindex [[$block findBTerm pix_in_valid] getBPins] 0] getBBox]
set control_x [expr {round(([[$block getCoreArea] xMin] + [[[$block findInst u_search0] getBBox] xMin]) / 2.0)}]
set control_y [expr {round([$input_box yMin] / double($row_height)) * $row_height}]
set control {}
foreach inst [$block getInsts] {
  if {![regexp $control_pattern [string map {\\ {}} [$inst getName]]]} continue
  lappend control $inst
}
set rows_used [expr {int(ceil([llength $control] / 4.0))}]
set index 0
foreach inst $control {
  set row [expr {$index / 4 - $rows_used / 2}]
  set column [expr {$index % 4 - 2}]
  $inst setLocation [expr {$control_x + $column * round(1.5 * $micron)}] [expr {$control_y + $row * $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "place: %d distributor control registers start at %.2f %.2f um" [llength $control] \
  [expr {$control_x / double($micron)}] [expr {$control_y / double($micron)}]]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6
foreach inst [concat $synchronizer $root_mux $close_gates $handshake $control] {
  $inst setPlacementStatus PLACED
}

# PORT BUFFERS AND REPAIR
# buffer_ports skips scan_mode, which case analysis holds, and the inputs that go
# straight into a partition, so those get their buffers by hand. The clock ports are
# left to the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk ctrl_clk scan_clk} || $net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name input_[$bterm getId]
}
estimate_parasitics -placement
# Nets that cross the die get a repeater at least every 150 um, the shortest span at which
# the resizer finds that repeaters do not add delay. Left to slew alone, the longest ran
# 300 um from one buffer.
repair_design -max_wire_length 150
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
write_db build/tcm_top/3_place.odb

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
if {$partition_lib ne ""} {
  set partition_pins [get_pins -of_objects [get_cells u_search*] -filter "direction == input"]
  report_checks -path_delay max -to $partition_pins -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay max -from [get_cells u_search*] -format full_clock_expanded -fields {slew cap fanout}
}
if {[string trim $::env(TOP_PARTITION_LIB)] eq ""} {
  puts "place: no timing view of tcm_search yet, so paths into and out of the partitions are unconstrained"
}

# Utilization of each strip, taken as the cells whose centre lies in it over its rows.
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {if {[[$inst getMaster] getName] ne "tcm_search"} continue; set inst}]]
set row_left [[[lindex $partitions 0] getBBox] xMin]
set row_right [[[lindex $partitions end] getBBox] xMax]
set row_bottom [[[lindex $partitions 0] getBBox] yMin]
set row_top [[[lindex $partitions 0] getBBox] yMax]
proc strip_of {x y} {
  upvar row_left left row_right right row_bottom bottom row_top top
  if {$x < $left} { return west }
  if {$x > $right} { return east }
  if {$y < $bottom} { return south }
  if {$y > $top} { return north }
  return partitions
}
set cell_area [dict create west 0 south 0 north 0 east 0 partitions 0]
set row_area [dict create west 0 south 0 north 0 east 0 partitions 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + 2700}]} {
    set strip [strip_of [expr {$x + 1350}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set piece [expr {min(2700, [$box xMax] - $x) * double([$box dy]) / $micron / $micron}]
    dict set row_area $strip [expr {[dict get $row_area $strip] + $piece}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set strip [strip_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set cell_area $strip [expr {[dict get $cell_area $strip] + double([$box getDX]) * [$box getDY] / $micron / $micron}]
}
foreach strip {west south north east partitions} {
  set rows [dict get $row_area $strip]
  puts [format "place: %s strip cells %.1f um2, rows %.1f um2, utilization %.3f" $strip \
    [dict get $cell_area $strip] $rows [expr {$rows > 0 ? [dict get $cell_area $strip] / $rows : 0}]]
}
for {set i 1} {$i < [llength $partitions]} {incr i} {
  set gap [expr {([[[lindex $partitions $i] getBBox] xMin] - [[[lindex $partitions [expr {$i - 1}]] getBBox] xMax]) / double($micron)}]
  puts [format "place: channel %s to %s %.3f um" [[lindex $partitions [expr {$i - 1}]] getName] \
    [[lindex $partitions $i] getName] $gap]
}

# LAYOUT FACTS
# Plain geometry for scripts/check_top_floorplan.py.
proc box_words {box} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
set tech [[ord::get_db] getTech]
set facts [open build/tcm_top/3_place.layout.txt w]
puts $facts "\[die\]\n[box_words [$block getDieArea]]"
puts $facts "\[core\]\n[box_words [$block getCoreArea]]"
puts $facts "\[routing\]"
puts $facts "signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
puts $facts "\[instances\]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $facts "[$inst getName] [$master getName] [expr {[$master isBlock] ? "block" : "cell"}] [$inst getPlacementStatus] [$inst getOrient] [box_words [$inst getBBox]]"
}
puts $facts "\[obstructions\]"
foreach master [lsort -unique [lmap inst [$block getInsts] {if {![[$inst getMaster] isBlock]} continue; $inst getMaster}]] {
  foreach obstruction [$master getObstructions] {
    puts $facts "[$master getName] [[$obstruction getTechLayer] getName] [box_words $obstruction]"
  }
}
puts $facts "\[blockages\]"
foreach blockage [$block getBlockages] {
  puts $facts "[expr {[$blockage isSoft] ? "soft" : "hard"}] [box_words [$blockage getBBox]]"
}
puts $facts "\[pins\]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $facts "[$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [box_words $box]"
    }
  }
}
puts $facts "\[supply\]"
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set layers [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict incr layers [[$wire getTechLayer] getName]
    }
  }
  dict for {layer count} $layers {
    puts $facts "[$net getName] $layer $count"
  }
}
close $facts
