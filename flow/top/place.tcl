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

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# RESET STAGE
# The reset registers and the gate that merges them into core_open hold pix_in_ready on
# the west edge and res_out_valid on the east edge, each due 400 to 450 ps into the cycle.
# The partitions' row leaves room for repeaters only in the strips, so the stage is fixed
# in the south strip halfway between those pins for global placement, and legalized with
# the rest afterwards. Left free, the placer pulls it towards the reset's other loads.
set stage {}
foreach name {u_core_rst_sync.first_n$_DFF_P_ u_core_rst_sync.reset_n$_DFF_P_ core_reset_n$_DFF_P_
              core_partition_n$_DFF_P_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "place: no reset register $name" }
  lappend stage $inst
}
# The synchronizer's first stage feeds only its second, and the other three feed the gate.
set stage_nets [lmap inst [lrange $stage 1 end] {[$inst findITerm QN] getNet}]
# Synthesis may put a buffer between a stage register and the gate. Scan inputs
# on the same net do not count.
set buffered {}
foreach net $stage_nets {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    $iterm getInst}]
  set buffer [lsearch -inline -glob [lmap inst $loads {[$inst getMaster] getName}] BUF*]
  if {[llength $loads] == 1 && $buffer ne ""} {
    lappend buffered [[[lindex $loads 0] findITerm Y] getNet]
  } else {
    lappend buffered $net
  }
}
set stage_nets $buffered
set merge {}
foreach net $stage_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $stage || $inst in $merge} continue
    set inputs [lmap pin [$inst getITerms] {if {![$pin isInputSignal]} continue; $pin getNet}]
    if {[llength [lsort -unique $inputs]] == [llength $stage_nets]
        && [llength [lmap net $inputs {if {$net ni $stage_nets} continue; set net}]] == [llength $inputs]} {
      lappend merge $inst
    }
  }
}
if {[llength $merge] != 1} {
  error "place: expected one gate fed by the three reset registers after the first, found [llength $merge]"
}

proc net_loads {net} {
  return [lmap pin [$net getITerms] {if {![$pin isInputSignal]} continue; set pin}]
}

# Synthesis leaves inverters and buffers between the registers and the gate, and the
# stage takes in those on the registers' own nets and the chain of single buffers after
# the gate, so that each of its nets starts at the stage.
foreach inst $stage {
  foreach load [net_loads [[$inst findITerm QN] getNet]] {
    set cell [$load getInst]
    if {[regexp {^(INV|BUF)} [[$cell getMaster] getName]] && $cell ni $merge} { lappend merge $cell }
  }
}
set open_driver [lindex $merge 0]
set loads [net_loads [[$open_driver findITerm Y] getNet]]
while {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set open_driver [[lindex $loads 0] getInst]
  lappend merge $open_driver
  set loads [net_loads [[$open_driver findITerm Y] getNet]]
}
set open_loads $loads

# Synthesis buffers that serve loads on both edges are taken out, so that the branches
# below split core_open by side.
for {set round 0} {1} {incr round} {
  set inner [lmap pin $open_loads {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} continue
    string map {\\ {}} [[$pin getInst] getName]}]
  if {[llength $inner] == 0} break
  if {$round == 5} { error "place: core_open buffers left after five rounds: $inner" }
  set cells [get_cells $inner]
  if {[llength $cells] != [llength $inner]} { error "place: core_open buffers not found: $inner" }
  remove_buffers $cells
  set open_loads [net_loads [[$open_driver findITerm Y] getNet]]
}

proc pins_centre {pattern} {
  set points {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend points [bterm_centre $bterm] }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}
set west [pins_centre {pix_in_ready*}]
set east [pins_centre res_out_valid]
set partition_bottom [[[$block findInst u_search0] getBBox] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {round(([lindex $west 0] + [lindex $east 0]) / 2)}]
set y [expr {round(($partition_bottom + [[$block getCoreArea] yMin]) / 2 / $row_height) * $row_height}]
foreach inst [concat $stage $merge] {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + round(0.5 * $micron)}]
}
puts [format "place: reset stage of %d cells (%s) fixed in the south strip at %.2f %.2f um" \
  [llength [concat $stage $merge]] [join [lmap inst [concat $stage $merge] {$inst getName}]] \
  [expr {[lindex [[lindex $stage 0] getLocation] 0] / double($micron)}] [expr {$y / double($micron)}]]

# BRANCHES
# core_open leaves the stage for both edges, and the reset for the four partitions' pins
# just above the south strip. An estimated route straight over the partitions would get
# its repeaters legalized far off their wire, so core_open's loads are split by side, each
# side behind a buffer at its end of the south strip, and the partitions' reset pins get a
# buffer of their own at the stage. These buffers are kept through repair.
set die [$block getDieArea]
set row_left [[[$block findInst u_search0] getBBox] xMin]
set row_right [[[$block findInst u_search3] getBBox] xMax]
# Cells are not placed yet, so a load's side is found from its fan-out: the first port it
# reaches through logic, or the first register, which keeps its unit's name. Only the
# distributor lies in the west.
proc port_side {iterm} {
  set block [ord::get_db_block]
  set front [list [$iterm getInst]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach inst $front {
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach bterm [[$pin getNet] getBTerms] {
          lassign [bterm_centre $bterm] x
          return [expr {$x < [[$block getDieArea] xMax] / 2 ? "west" : "east"}]
        }
        foreach load [[$pin getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          if {[[$cell getMaster] isSequential]} {
            return [expr {[string match u_dist.* [$cell getName]] ? "west" : "east"}]
          }
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return east
}
set branches {}
foreach side {west east} corner_x [list [expr {$row_left / 2}] [expr {($row_right + [$die xMax]) / 2}]] {
  set pins {}
  set pins_db {}
  foreach pin $open_loads {
    if {[port_side $pin] eq $side} {
      lappend pins [timer_pin [$pin getInst] [[$pin getMTerm] getName]]
      lappend pins_db $pin
    }
  }
  if {[llength $pins] == 0} continue
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins \
    -location "[expr {$corner_x / double($micron)}] [expr {$y / double($micron)}]" \
    -buffer_name core_open_${side}_driver -net_name core_open_$side
  lappend branches [clock_driver [lindex $pins_db 0]]
  puts "place: core_open $side branch with [llength $pins] loads"
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins u_search*/core_rst_n] \
  -location "[expr {$x / double($micron)}] [expr {$y / double($micron)}]" \
  -buffer_name partition_reset_driver -net_name partition_reset
lappend branches [clock_driver [[$block findInst u_search0] findITerm core_rst_n]]
foreach inst $branches {
  $inst setPlacementStatus FIRM
}

# PIXEL VALID REGISTERS
# Each partition's pix_valid register starts just below the partition's pin. The path
# into the partition's staging gates leaves the top about 350 ps, so the wire across the
# south strip belongs on the grant side of the register. The registers that sample
# pix_ready stay free: placed under the partitions, they put the strip on the grant's
# side (-110 ps at placement). Legalized with the rest afterwards.
set handshake {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_dist\.pix_valid\[([0-3])\]} $name -> index]} continue
  set pin [[$block findInst u_search$index] findITerm pix_valid]
  lassign [$pin getAvgXY] found pin_x pin_y
  $inst setLocation [expr {round($pin_x / double($row_height)) * $row_height}] [expr {$y - $row_height}]
  $inst setPlacementStatus FIRM
  lappend handshake $inst
}
if {[llength $handshake] != 4} {
  error "place: expected 4 pix_valid registers, found [llength $handshake]"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6
foreach inst [concat $stage $merge $branches $handshake] {
  $inst setPlacementStatus PLACED
}
foreach inst $branches {
  $inst setDoNotTouch 1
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
