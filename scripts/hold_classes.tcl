source flow/top/corners.tcl

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

# INPUTS
foreach name {HOLD_DB HOLD_CORNER HOLD_SPEF TOP_PARTITION_LIB} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
set corner $::env(HOLD_CORNER)
if {$corner ni {slow fast}} { fail "corner $corner is neither slow nor fast" }
# HOLD_SPEF may name global_routing, for a database that holds its global routes.
foreach file [list $::env(HOLD_DB) $::env(HOLD_SPEF) [string trim $::env(TOP_PARTITION_LIB)]] {
  if {$file ne "global_routing" && ![file exists $file]} { fail "missing $file" }
}
read_corners $corner
if {[catch {read_db $::env(HOLD_DB)} error]} { fail "cannot read $::env(HOLD_DB): $error" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(HOLD_DB) holds no block" }
if {$::env(HOLD_SPEF) eq "global_routing"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {[catch {estimate_parasitics -global_routing} error]} { fail "no global routes in $::env(HOLD_DB): $error" }
} elseif {[catch {read_spef $::env(HOLD_SPEF)} error]} {
  fail "cannot read $::env(HOLD_SPEF): $error"
}
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
# The shift enable is left free, as in the flow's repair, so that the scan hops are timed.
unset_case_analysis [get_ports scan_en]
set micron [$block getDbUnitsPerMicron]

# The bad case edits the netlist in memory before the count.
if {[info exists ::env(HOLD_PATCH)] && $::env(HOLD_PATCH) ne ""} {
  if {[catch {source $::env(HOLD_PATCH)} error]} { fail "patch $::env(HOLD_PATCH) did not apply: $error" }
}

# PARTITION INSERTION DELAY
# The partition's registers are inside its view, so its side of a path is counted to its
# clock pin plus the view's insertion delay at this corner, the mean of rise and fall.
set view [string map [list _slow.lib _$corner.lib] [string trim $::env(TOP_PARTITION_LIB)]]
set text [read [set channel [open $view]]]
close $channel
if {![regexp {pin\("core_clk"\)(.*?)pin\(} $text -> clock_pin]
    || ![regexp {max_clock_tree_path.*?cell_rise.*?values\("([0-9.]+)"\).*?cell_fall.*?values\("([0-9.]+)"\)} \
           $clock_pin -> rise fall]} {
  fail "no clock tree arcs on core_clk in $view"
}
set insertion [expr {($rise + $fall) / 2.0}]
puts [format "partition insertion delay at %s: %.1f ps" $corner $insertion]

# CLOCK PATHS
# The cells from the clock port down to a clock pin, first the port's own. A root mux is
# followed through its functional input (B1), since shift mode uses the same tree below it.
proc clock_path {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "open clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    if {[llength [$net getBTerms]]} { return [lreverse $cells] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { fail "clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    lappend cells $driver
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match AO22* $master]} {
      set iterm [$driver findITerm B1]
    } else {
      fail "clock path through [$driver getName] ($master)"
    }
  }
}

proc timer_pin_of {inst pin} {
  return [get_pins [string map {\\ {}} [$inst getName]]/$pin]
}

# Clock pin of a path's start or end cell, or "" for a port.
proc clock_iterm {inst} {
  set master [$inst getMaster]
  if {[$master getName] eq "tcm_search"} { return [$inst findITerm core_clk] }
  if {[$master getName] eq "fakeram_256x64"} { return [$inst findITerm clk] }
  foreach name {CLK CLKN} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  fail "no clock pin on [$inst getName]"
}

# Late arrival at a sink, the partition's registers counted through the view.
proc sink_arrival {inst} {
  global insertion
  set iterm [clock_iterm $inst]
  set arrival [get_property [timer_pin_of $inst [[$iterm getMTerm] getName]] arrival_max_rise]
  if {[[$inst getMaster] getName] eq "tcm_search"} { set arrival [expr {$arrival + $insertion}] }
  return $arrival
}

proc tap_of {cells} {
  foreach cell $cells {
    if {[regexp {^(core|ctrl)_clk_tap_} [$cell getName]]} { return [$cell getName] }
  }
  return ""
}

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "tcm_search"} { return partition }
  if {$master eq "fakeram_256x64"} { return row_buffer }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} { return register }
  fail "path end on [$inst getName] ($master)"
}

# HOLD-FIX CELLS
# The repair names every hold-fix cell hold<N>. A chain is a tree of them below one cell
# whose driver is not a hold-fix cell.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_cells $inst }
}
if {[llength $hold_cells] == 0} { fail "no hold-fix cells in $::env(HOLD_DB)" }
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  fail "hold-fix cell [$inst getName] has no input"
}
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return port
}
set heads {}
foreach inst $hold_cells {
  set driver [driver_of [input_iterm $inst]]
  if {$driver eq ""} { fail "hold-fix cell [$inst getName] has an open input" }
  if {$driver eq "port" || ![regexp {^hold[0-9]+$} [$driver getName]]} { lappend heads $inst }
}
proc chain_cells {head} {
  set cells [list $head]
  set frontier [list $head]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [regexp {^hold[0-9]+$} [[$load getInst] getName]]} {
            lappend next [$load getInst]
          }
        }
      }
    }
    lappend cells {*}$next
    set frontier $next
  }
  return $cells
}

# CLASSES
# Each chain takes the class of the worst hold path through its head: a scan hop (the
# end is a scan input), into a row buffer, from or to a port, from or to a partition,
# and else register to register under one tap or between taps.
set ocv 0.05
set classes {scan_hop one_tap between_taps partition port row_buffer}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
  dict set chains $class 0
  dict set launch $class 0.0
  dict set capture $class 0.0
  dict set points $class {}
}
set counted 0
set detail ""
if {[info exists ::env(HOLD_DETAIL)] && $::env(HOLD_DETAIL) ne ""} {
  set detail [open $::env(HOLD_DETAIL) w]
  puts $detail "class\tcells\tstart\tend\tcommon\tlaunch_ps\tcapture_ps"
}
foreach head $heads {
  set cells [chain_cells $head]
  set head_pin [timer_pin_of $head [[[input_iterm $head] getMTerm] getName]]
  set paths [find_timing_paths -through $head_pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { fail "no timing path through hold-fix cell [$head getName]" }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_port [$start is_top_level_port]
  set end_port [$end is_top_level_port]
  set start_inst [expr {$start_port ? "" : [sta::sta_to_db_inst [$start instance]]}]
  set end_inst [expr {$end_port ? "" : [sta::sta_to_db_inst [$end instance]]}]
  set start_kind [expr {$start_port ? "port" : [kind_of $start_inst]}]
  set end_kind [expr {$end_port ? "port" : [kind_of $end_inst]}]
  set end_pin [lindex [split [get_full_name $end] /] end]

  if {$end_kind eq "register" && $start_kind ne "port" && $end_pin eq "SI"} {
    set class scan_hop
  } elseif {$end_kind eq "row_buffer"} {
    set class row_buffer
  } elseif {$start_kind eq "port" || $end_kind eq "port"} {
    set class port
  } elseif {$start_kind eq "partition" || $end_kind eq "partition"} {
    set class partition
  } else {
    set start_path [clock_path [clock_iterm $start_inst]]
    set end_path [clock_path [clock_iterm $end_inst]]
    set class [expr {[tap_of $start_path] ne "" && [tap_of $start_path] eq [tap_of $end_path] ? "one_tap" : "between_taps"}]
  }

  # Common point and uncommon latency of the two sides. A port side has no clock path
  # in the design, so its class is given the register's whole latency.
  set common port
  set launch_latency 0.0
  set capture_latency 0.0
  if {!$start_port && !$end_port} {
    set start_path [clock_path [clock_iterm $start_inst]]
    set end_path [clock_path [clock_iterm $end_inst]]
    set shared ""
    foreach a $start_path b $end_path {
      if {$a eq "" || $b eq "" || $a ne $b} break
      set shared $a
    }
    set base 0.0
    if {$shared ne ""} {
      set common [$shared getName]
      set base [get_property [timer_pin_of $shared [expr {[string match ICG* [[$shared getMaster] getName]] ? "GCLK" : "Y"}]] arrival_max_rise]
    } else {
      set common "two clock ports"
    }
    set launch_latency [expr {[sink_arrival $start_inst] - $base}]
    set capture_latency [expr {[sink_arrival $end_inst] - $base}]
  } elseif {!$start_port} {
    set launch_latency [sink_arrival $start_inst]
  } elseif {!$end_port} {
    set capture_latency [sink_arrival $end_inst]
  }
  regsub {_[0-9]+$} $common {} common_kind
  regsub {^hold[0-9]+$} $common_kind hold common_kind
  set cell_area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  }
  dict incr count $class [llength $cells]
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
  dict incr chains $class
  dict set launch $class [expr {[dict get $launch $class] + $launch_latency}]
  dict set capture $class [expr {[dict get $capture $class] + $capture_latency}]
  dict set points $class [concat [dict get $points $class] [list $common_kind]]
  incr counted [llength $cells]
  if {$detail ne ""} {
    puts $detail [format "%s\t%d\t%s\t%s\t%s\t%.1f\t%.1f" $class [llength $cells] [get_full_name $start] \
      [get_full_name $end] $common $launch_latency $capture_latency]
  }
}
if {$detail ne ""} { close $detail }
if {$counted != [llength $hold_cells]} {
  fail "$counted hold-fix cells in chains against [llength $hold_cells] in the database"
}

# REPORT
puts "database $::env(HOLD_DB), parasitics $::env(HOLD_SPEF), corner $corner"
set total_area 0.0
foreach class $classes { set total_area [expr {$total_area + [dict get $area $class]}] }
puts [format "hold-fix cells: %d in %d chains, %.2f um2" [llength $hold_cells] [llength $heads] $total_area]
set over {}
if {[info exists ::env(HOLD_MAX_CELLS)] && [llength $hold_cells] > $::env(HOLD_MAX_CELLS)} {
  lappend over "[llength $hold_cells] cells against at most $::env(HOLD_MAX_CELLS)"
}
if {[info exists ::env(HOLD_MAX_AREA)] && $total_area > $::env(HOLD_MAX_AREA)} {
  lappend over [format "%.2f um2 against at most %s" $total_area $::env(HOLD_MAX_AREA)]
}
puts [format "%-13s %6s %6s %9s %9s %9s %9s  %s" class cells chains area_um2 launch_ps capture_ps ocv_ps "common points"]
foreach class $classes {
  set n [dict get $chains $class]
  if {$n == 0} {
    puts [format "%-13s %6d %6d %9.2f %9s %9s %9s  -" $class 0 0 0.0 - - -]
    continue
  }
  set common_counts [dict create]
  foreach point [dict get $points $class] { dict incr common_counts $point }
  set listed [lrange [lsort -stride 2 -index 1 -integer -decreasing $common_counts] 0 5]
  set launch_mean [expr {[dict get $launch $class] / $n}]
  set capture_mean [expr {[dict get $capture $class] / $n}]
  puts [format "%-13s %6d %6d %9.2f %9.1f %9.1f %9.1f  %s" $class [dict get $count $class] $n \
    [dict get $area $class] $launch_mean $capture_mean [expr {$ocv * ($launch_mean + $capture_mean)}] $listed]
}
if {[llength $over]} { fail "hold-fix cells above the limit: [join $over {, }]" }
