sta::set_thread_count 4
suppress_msg 1212

foreach name {FLAT_SDC FLAT_TOP_SPEF FLAT_SEARCH_SPEF FLAT_WIRES} {
  if {![info exists ::env($name)]} { set ::env($name) "" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set summary $out/summary.txt
set report $out/$mode.$corner.rpt
file mkdir $out
set start [clock seconds]

# The summary keeps the rows of other runs. This run's old rows are dropped
# first, so that a crash leaves none of them behind.
set kept {}
if {[file exists $summary]} {
  set file [open $summary]
  foreach line [split [string trim [read $file]] \n] {
    if {[lrange $line 0 1] ne [list $mode $corner]} { lappend kept $line }
  }
  close $file
}
set file [open $summary w]
puts -nonewline $file [join [lmap line $kept {string cat $line \n}] ""]
close $file
set file [open $report w]
close $file

proc note {text} {
  puts "flat: $text"
  set file [open $::report a]
  puts $file "flat: $text"
  close $file
}

# LIBERTY
# The platform's lists for the corner (WC for SS, BC for FF), all three flavours.
# The DFFHQN cluster libraries of the platform's CLUSTER_FLOPS option are read at
# the same corner, although neither level uses them yet.
if {$corner ni {SS FF}} { error "FLAT_CORNER must be SS or FF, not $corner" }
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
  foreach library {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    lassign [split $library _] group release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
  foreach group {DFFHQNH2V2X DFFHQNV2X} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_FAKE.lib
  }
}
foreach memory {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# NETLISTS
read_verilog $::env(FLAT_SEARCH_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes tcm_top]} {
  note "FAIL: tcm_top does not link, see the warnings above"
  exit 1
}
foreach index {0 1 2 3} {
  set partition [get_cells -quiet u_search$index]
  if {$partition eq "" || ![get_property $partition is_hierarchical] || [get_property $partition ref_name] ne "tcm_search"} {
    note "FAIL: u_search$index is not linked to the netlist of tcm_search"
    exit 1
  }
}

# PARASITICS
# A missing file is not an error, because routing comes later, but the run says so
# in its log, its report and every summary row.
set wires spef
foreach {level path} [list tcm_top $::env(FLAT_TOP_SPEF) tcm_search $::env(FLAT_SEARCH_SPEF)] {
  if {$path eq "" || ![file exists $path]} {
    note "NO PARASITICS for $level ([expr {$path eq "" ? "none given" : "$path not found"}]): its nets are timed with pin capacitance only, so every slack is optimistic"
    set wires none
  } elseif {$level eq "tcm_top"} {
    read_spef $path
  } else {
    foreach index {0 1 2 3} { read_spef -path u_search$index $path }
  }
}
if {$wires eq "spef" && $::env(FLAT_WIRES) ne ""} { set wires $::env(FLAT_WIRES) }

# Drivers whose nets have no load (unused memory outputs and ports) have nothing
# to annotate and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set sections 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line]} { incr sections; continue }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || ([$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]])} { incr unannotated }
}
if {$sections != 2} {
  note "FAIL: the parasitic annotation report was not understood"
  exit 1
}
if {$wires ne "none" && $unannotated > 0} {
  note "PARTIAL PARASITICS: $unannotated loaded nets have no parasitics from the SPEF files"
  set wires $wires-partial
}

# CLOCK TREE
# A level has a tree when most of its register clock pins hang on a buffer or an
# inverter. The SDC propagates the clocks when either level has one.
set clocked [dict create tcm_top 0 tcm_search 0]
set buffered [dict create tcm_top 0 tcm_search 0]
foreach pin [all_registers -clock_pins] {
  set level [expr {[string match u_search* [get_full_name $pin]] ? "tcm_search" : "tcm_top"}]
  dict incr clocked $level
  set net [$pin net]
  if {$net eq "NULL"} continue
  foreach driver [sta::net_driver_pins $net] {
    set cell [[$driver instance] liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} { dict incr buffered $level; break }
  }
}
set trees {}
dict for {level count} $clocked {
  if {[dict get $buffered $level] * 2 > $count} { lappend trees $level }
}
set ::clock_tree_built [expr {[llength $trees] > 0}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
if {!$::clock_tree_built} {
  note "IDEAL CLOCKS: no clock tree in either level, so clock skew and latency are left out"
} elseif {[llength $trees] == 1} {
  note "MIXED CLOCKS: only $trees has a clock tree, and the other level's registers are clocked straight from the root"
}

# CONSTRAINTS
set sdc $::env(FLAT_SDC)
if {$sdc eq ""} { set sdc constraints/tcm_top.$mode.sdc }
read_sdc $sdc
# The top's SDC derates only its own row buffers. Flat, the partitions' memories
# are timed as well, and they get the same 10% as in the partition's SDC.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# REGISTER GROUPS
# Yosys names a register after its hierarchy with dots (u_pred.pmv_x[0]$_DFF_P_),
# and the partitions keep a real hierarchy level.
set groups [dict create search {} pred {} broadcast {} fmt {}]
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {[regexp {^u_search[0-3]/} $name]} {
    dict lappend groups search $cell
  } elseif {[regexp {^u_pred\.} $name]} {
    dict lappend groups pred $cell
  } elseif {[regexp {^u_dist\.(pix_kind|pix_data|broadcast_for)[\[$]} $name]} {
    dict lappend groups broadcast $cell
  } elseif {[regexp {^u_fmt\.} $name]} {
    dict lappend groups fmt $cell
  }
}
dict for {group cells} $groups {
  note "$group registers: [llength $cells]"
}

# SLACK
proc worst_slack_of {name side options} {
  set worst ""
  foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne ""} {
    set file [open $::report a]
    puts $file "\nGROUP $name [dict get {max setup min hold} $side]"
    close $file
    report_checks {*}$options -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::report
  }
  return $worst
}

# The port budgets are set against the mean clock arrival of the top's own registers, and
# sign-off judges them at each level. Flat, that mean takes in the partitions' registers
# too, which come about 220 ps earlier at SS, and moves every port's reference (run 040: FF
# hold on pix_in_data 25 ps short against a reference inside u_search0). So the paths that
# begin or end at a port are left out here, and every other path of the hierarchy stays.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

set rows {}
set failed 0
foreach {name options} {
  internal {}
  search_to_pred {-from search -to pred}
  pred_to_search {-from pred -to search}
  broadcast_to_search {-from broadcast -to search}
  search_to_fmt {-from search -to fmt}
} {
  set arguments {}
  set empty 0
  foreach {option group} $options {
    lappend arguments $option [dict get $groups $group]
    if {![llength [dict get $groups $group]]} { set empty 1 }
  }
  set result pass
  set figures {}
  foreach {check side} {setup max hold min} {
    set slack ""
    if {!$empty} { set slack [worst_slack_of $name $side $arguments] }
    if {$slack eq ""} {
      lappend figures $check none
      set result FAIL
    } else {
      lappend figures $check [format %.1f $slack]
      if {$slack < 0} { set result FAIL }
    }
  }
  if {$result ne "pass"} { set failed 1 }
  set row [format "%-5s %-2s %-19s %-5s %7s ps  %-4s %7s ps  wires %s  clocks %s  %s" $mode $corner $name {*}[lrange $figures 0 1] \
    {*}[lrange $figures 2 3] $wires $clocks $result]
  note $row
  lappend rows $row
}
check_setup -verbose >> $report

# PREDICTION LOOP
# The shortest register chains from each partition's final vector, through the
# predictor's centre registers, to its window banks: data from mv_x and mv_y to the
# bank addresses, control from mv_valid to the bank enables. Register k of a chain
# loads k edges after the final vector at the earliest, so a chain bounds the loop
# from below only. The bound is the same in every run, so the func SS run alone finds it.
proc pins_matching {cell pattern} {
  return [lmap pin [get_pins -of_objects $cell] {if {![string match $pattern [$pin port_name]]} continue; set pin}]
}

# The flops behind a clock gate, through any clock buffers.
proc gated_flops {gate} {
  set found {}
  set outputs [get_pins -of_objects $gate -filter "direction==output"]
  while {[llength $outputs]} {
    set outputs [lassign $outputs pin]
    if {[$pin net] eq "NULL"} continue
    foreach load [sta::net_load_pins [$pin net]] {
      set cell [$load instance]
      set library_cell [$cell liberty_cell]
      if {[dict exists $::flops [get_full_name $cell]]} {
        lappend found $cell
      } elseif {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction==output"]
      }
    }
  }
  return $found
}

# A flop counts as reached through its D pin or through the enable of its clock gate,
# which both take effect at the next edge.
proc register_chain {start targets} {
  set seen [dict create]
  set via [dict create]
  set levels {}
  set front $start
  while {[llength $front] && [llength $levels] < 12} {
    lappend levels $front
    foreach cell $front { dict set seen [get_full_name $cell] 1 }
    set reached {}
    set hit ""
    foreach pin [get_fanout -from [get_pins -of_objects $front -filter "direction==output"] -flat -endpoints_only] {
      set cell [$pin instance]
      set name [get_full_name $cell]
      set port [$pin port_name]
      if {[dict exists $targets $name] && [string match [lindex [dict get $targets $name] 1] $port]} {
        set hit $name
        break
      }
      if {[dict exists $::flops $name] && $port eq "D"} {
        set flops [list $cell]
      } elseif {$port eq "ENA" && [string match ICG* [get_property $cell ref_name]]} {
        set flops [gated_flops $cell]
      } else {
        continue
      }
      foreach flop $flops {
        if {[dict exists $seen [get_full_name $flop]]} continue
        dict set seen [get_full_name $flop] 1
        dict set via [get_full_name $flop] $pin
        lappend reached $flop
      }
    }
    if {$hit ne ""} {
      set chain [list $hit]
      set sinks [pins_matching {*}[dict get $targets $hit]]
      foreach level [lreverse $levels] {
        set names [lmap cell $level {get_full_name $cell}]
        set found ""
        foreach cell [get_fanin -to $sinks -flat -startpoints_only -only_cells] {
          if {[get_full_name $cell] in $names} { set found [get_full_name $cell]; break }
        }
        if {$found eq ""} { error "register_chain lost its way back from [lindex $chain 0]" }
        set chain [linsert $chain 0 $found]
        if {[dict exists $via $found]} { set sinks [dict get $via $found] }
      }
      return $chain
    }
    set front $reached
  }
  return {}
}

if {$mode eq "func" && $corner eq "SS"} {
  set flops [dict create]
  foreach cell [all_registers -cells -edge_triggered] { dict set flops [get_full_name $cell] 1 }
  set longest 0
  set result pass
  foreach index {0 1 2 3} {
    set partition u_search$index
    set banks [lmap cell [get_cells $partition/*] {if {[get_property $cell ref_name] ne "fakeram_256x128"} continue; set cell}]
    foreach {kind outputs inputs bank_pins} {data {mv_x mv_y} {pmv_x pmv_y} addr_in* control mv_valid pmv_valid ce_in} {
      set vector {}
      foreach name $outputs {
        foreach cell [get_fanin -to [pins_matching [get_cells $partition] $name*] -flat -startpoints_only -only_cells] {
          if {[string match *.$name* [get_full_name $cell]]} { lappend vector $cell }
        }
      }
      set centre [dict create]
      foreach name $inputs {
        foreach cell [get_fanin -to [pins_matching [get_cells $partition] $name*] -flat -startpoints_only -only_cells] {
          dict set centre [get_full_name $cell] [list $cell D]
        }
      }
      set read [dict create]
      foreach cell $banks { dict set read [get_full_name $cell] [list $cell $bank_pins] }
      set first {}
      set second {}
      if {[llength $vector] && [dict size $centre]} { set first [register_chain $vector $centre] }
      if {[llength $first] && [llength $banks] == 4} {
        set second [register_chain [lmap {name target} $centre {lindex $target 0}] $read]
      }
      if {![llength $second]} {
        note "FAIL: $kind loop of $partition: no register chain from [llength $vector] vector registers through [dict size $centre] centre registers to [llength $banks] window banks"
        set result FAIL
        continue
      }
      set stages [expr {[llength $first] + [llength $second] - 2}]
      set longest [expr {max($longest, $stages)}]
      note "$kind loop of $partition: $stages stages, [join $first { -> }], then [join $second { -> }]/$bank_pins"
    }
  }
  if {$longest > 7} { set result FAIL }
  if {$result ne "pass"} { set failed 1 }
  set row [format "%-5s %-2s %-19s at least %d cycles from mv_valid to the first window read, limit 7  %s" $mode $corner prediction_loop $longest $result]
  note $row
  lappend rows $row
}

# SUMMARY
set file [open $summary a]
foreach row $rows { puts $file $row }
close $file
note "$mode $corner done in [expr {[clock seconds] - $start}] s"
exit $failed
