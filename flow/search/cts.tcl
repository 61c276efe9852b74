source flow/search/corners.tcl
read_corners slow fast
read_db build/tcm_search/3_place.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
# Flops and clock gates stay LVT, so that no resize or flavour swap takes them to SLVT.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
read_sdc constraints/tcm_search.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Odb keeps the escapes in the flattened names, and the timer wants them bare.
proc timer_pin {inst pin} {
  return [get_pins [string map {\\ {}} [$inst getName]]/$pin]
}

# SRAM NEIGHBOURS
# The registers that write and read each SRAM, found by timing while it is still clocked.
set srams {}
set neighbours {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  set name [$inst getName]
  set registers {}
  foreach path [find_timing_paths -to [get_pins $name/*] -group_path_count 2000 -endpoint_path_count 1] {
    lappend registers [get_full_name [[get_property $path startpoint] instance]]/CLK
  }
  foreach path [find_timing_paths -from [get_cells $name] -group_path_count 2000 -endpoint_path_count 1] {
    lappend registers [get_full_name [[get_property $path endpoint] instance]]/CLK
  }
  dict set neighbours $name [get_pins -quiet [lsort -unique $registers]]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on its macro tree and clock them far ahead of
# their registers, so they are taken off it and hung on the finished tree below.
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

# CLOCK TREE
# The clock gates go to the macro tree in pairs. Clusters of four put gates with short
# and deep subtrees behind one delay chain and spread their registers over 80 ps at SS,
# against 67 ps in pairs. The ungated registers lie at both ends of the partition, and
# their tree is buffered every 40 um: unbuffered, its first level spanned 210 um and
# the skew after global routing was 91 ps against 72.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -macro_clustering_size 2 -distance_between_buffers 40 -repair_clock_nets

# ROOT BUFFER
# A BUFx12 at the pin drives the long wire north to the tree's root.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net core_clk -location "$root_x 1.5" \
  -buffer_name clkbuf_port -net_name core_clk_root
set_propagated_clock [get_clocks core_clk]

# SRAM TAPS
# Every SRAM is clocked 40 ps ahead of its registers at FF, where its 50 ps of hold binds,
# so that hold is met with little padding. Its clock comes from the net above the gates
# whose arrival fits best, through a BUFx12 beside that net's driver and another beside
# the SRAM's pin, so that the tree itself only sees one more input. The choice is made
# from the arrivals measured, and made again up to three times.
proc tree_taps {} {
  set taps {}
  set front [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lappend taps [list [$output getNet] [get_property [timer_pin $inst Y] arrival_min_rise] {*}[lrange [$output getAvgXY] 1 2]]
      lappend front [$output getNet]
    }
  }
  return $taps
}

proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc clock_driver {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
}

# The chain's delay is taken as measured, plus 0.003 ps/um2 times the change in the square
# of the wire's length from the tap to the pin's buffer.
proc retap {sram taps target} {
  set pin_buffer [clock_driver [$sram findITerm clk]]
  set tap_buffer [clock_driver [$pin_buffer findITerm A]]
  set input [$tap_buffer findITerm A]
  lassign [[$pin_buffer findITerm A] getAvgXY] found x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set squares {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    dict set squares $net [expr {((abs($tap_x - $x) + abs($tap_y - $y)) / double($micron)) ** 2}]
  }
  set current [lsearch -inline -index 0 $taps [$input getNet]]
  set chain [expr {[get_property [timer_pin $sram clk] arrival_min_rise] - [lindex $current 1]
                   - 0.003 * [dict get $squares [lindex $current 0]]}]
  set best {}
  foreach tap $taps {
    set miss [expr {abs([lindex $tap 1] + $chain + 0.003 * [dict get $squares [lindex $tap 0]] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss {*}$tap] }
  }
  lassign $best miss net arrival tap_x tap_y
  $input disconnect
  $input connect $net
  $tap_buffer setLocation $tap_x $tap_y
}

estimate_parasitics -placement
set taps [tree_taps]
foreach sram $srams {
  [$sram findITerm clk] connect [lindex $taps 0 0]
}
estimate_parasitics -placement
foreach sram $srams {
  set name [$sram getName]
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set box [$sram getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 3.0 : -3.0}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -location "[expr {$x / double($micron) + $side}] [expr {$y / double($micron)}]" \
    -buffer_name clkbuf_${name}_pin -net_name ${name}_clk
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [timer_pin [clock_driver [$sram findITerm clk]] A] \
    -location "$root_x 1.5" -buffer_name clkbuf_${name}_tap -net_name ${name}_clk_trunk
}
set lead 40.0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  foreach sram $srams {
    set name [$sram getName]
    set target [expr {[mean_arrival [dict get $neighbours $name] min] - $lead}]
    if {abs([get_property [get_pins $name/clk] arrival_min_rise] - $target) < 5} continue
    retap $sram $taps $target
  }
}
estimate_parasitics -placement
foreach sram $srams {
  set name [$sram getName]
  set registers [dict get $neighbours $name]
  set clock [get_pins $name/clk]
  set tap_buffer [clock_driver [[clock_driver [$sram findITerm clk]] findITerm A]]
  puts [format "cts: %s clocked %.1f ps ahead of its %d registers at FF and %.1f ps at SS, from %s" $name \
    [expr {[mean_arrival $registers min] - [get_property $clock arrival_min_rise]}] [llength $registers] \
    [expr {[mean_arrival $registers max] - [get_property $clock arrival_max_rise]}] \
    [[[$tap_buffer findITerm A] getNet] getName]]
}
detailed_placement

# REPAIR
# Budgets count from the built tree from here on. The shift enable keeps its case
# analysis: the scan inputs' checks stay timed with it, and its own paths are timed in
# neither mode. The 6 ps of hold margin is what hold inside a block lost in flat timing
# of the hierarchy. Wire estimates are corrected after global routing.
set ::clock_tree_built 1
read_sdc constraints/tcm_search.func.sdc
estimate_parasitics -placement
report_corner_slack
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# REPORTS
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

write_db build/tcm_search/4_cts.odb
