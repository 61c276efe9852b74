# SCAN ORDER ALONG THE TREE
# The scan stage orders each chain by location, so that most hops ran between registers
# of different clock gates and crossed the tree near its taps. With 120 ps of uncommon
# latency at FF on each side, those hops took 3,052 hold-fix cells in run 057. Each chain
# keeps its flops and is ordered again along the built tree, depth first, so that most
# hops share a leaf buffer. Subtrees are taken nearest first from where the chain stands.
set chain_file build/tcm_top/scan_chains.txt
set chains {}
set roots {}
foreach line [split [read [set channel [open $chain_file]]] \n] {
  if {[regexp {^chain (\d+) root (\w+) length (\d+)} $line -> index root length]} {
    dict set chains $index {}
    dict set roots $index $root
  } elseif {[regexp {^  (\S+) } $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan order: no flop $name" }
    dict lappend chains $index $inst
  }
}
close $channel
if {[dict size $chains] != 8} { error "scan order: $chain_file lists [dict size $chains] chains, not 8" }

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock cells above a flop, from the clock port down.
proc tree_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return [lreverse $path] }
    set driver [net_driver $net]
    if {$driver eq ""} { error "scan order: clock net [$net getName] has no driver" }
    set cell [$driver getInst]
    lappend path $net
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[string match AO22* $master]} {
      set iterm [$cell findITerm B1]
    } else {
      set iterm [$cell findITerm A]
    }
  }
}

# Depth-first walk of one chain's flops: at each clock net, the nearest of its flops and
# of the subtrees that hold a flop of the chain is taken next. Where the walk must end
# near a point (the scan output), the item nearest that point is kept for last at each
# level, so that the tail does not stand across the die from its port.
proc walk {net position {end ""}} {
  global children centroid
  upvar order order
  set items {}
  if {[dict exists $children $net]} { set items [dict get $children $net] }
  set last ""
  if {$end ne "" && [llength $items]} {
    lassign $end end_x end_y
    set best_distance Inf
    foreach item $items {
      lassign [dict get $centroid $item] item_x item_y
      set distance [expr {abs($item_x - $end_x) + abs($item_y - $end_y)}]
      if {$distance < $best_distance} {
        set last $item
        set best_distance $distance
      }
    }
    set items [lsearch -all -inline -exact -not $items $last]
  }
  while {[llength $items]} {
    lassign $position x y
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      lassign [dict get $centroid $item] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    set position [visit $item $position ""]
  }
  if {$last ne ""} {
    set position [visit $last $position $end]
  }
  return $position
}

proc visit {item position end} {
  global centroid
  upvar order order
  if {[string match flop:* $item]} {
    lappend order [string range $item 5 end]
    return [dict get $centroid $item]
  }
  return [walk $item $position $end]
}

# The chain's ends stay on the ports' own buffers. Repeaters that placement put between
# a port buffer and the old first or last flop are left without a load by the new order
# and go with the other scan-only buffers.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[[lindex $loads 0] getInst] findITerm Y]
    }
    return ""
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return ""
}

proc nearest {insts point} {
  lassign $point x y
  set best ""
  set best_distance Inf
  foreach inst $insts {
    lassign [location [$inst findITerm CLK]] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# The first and the last flop of a chain sit on port paths, whose registers sign-off
# holds within 5% of the period of their clock's mean arrival (run 070: a gated
# u_pred.words_written flop at the end of chain 1 was 131 ps early). Each end is the
# chain's flop nearest its port among those clocked within 15 ps of the mean at SS.
set means [dict create]
foreach clock {core_clk ctrl_clk} {
  dict set means $clock [mean_arrival [register_clock_pins $clock] max]
}

set report [open build/tcm_top/scan_chains_tree.txt w]
foreach line [split [read [set channel [open $chain_file]]] \n] {
  if {[regexp {^(flops|root) } $line]} { puts $report $line }
}
close $channel
set total_before 0.0
set total_after 0.0
dict for {index members} $chains {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set head [port_buffer $scan_in]
  set head_net [expr {$head eq "" ? [$scan_in getNet] : [$head getNet]}]
  set tail [port_buffer $scan_out]
  if {$tail eq ""} { set tail $scan_out }
  set before 0.0
  set previous ""
  foreach inst $members {
    lassign [location [$inst findITerm CLK]] x y
    if {$previous ne ""} { set before [expr {$before + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}] }
    set previous [list $x $y]
  }

  set mean [dict get $means [expr {[dict get $roots $index] eq "ctrl" ? "ctrl_clk" : "core_clk"}]]
  set near_mean [lmap inst $members {
    if {abs([get_property [timer_pin $inst CLK] arrival_max_rise] - $mean) > 15.0} continue
    set inst}]
  if {[llength $near_mean] < 2} { error "scan order: chain $index has [llength $near_mean] flops near the mean arrival" }
  set first [nearest $near_mean [port_location $scan_in]]
  set last [nearest [lsearch -all -inline -exact -not $near_mean $first] [port_location $scan_out]]
  set inner [lsearch -all -inline -exact -not [lsearch -all -inline -exact -not $members $first] $last]

  # Tree of this chain's other flops.
  set children [dict create]
  set centroid [dict create]
  set sums [dict create]
  foreach inst $inner {
    set path [tree_path $inst]
    set item flop:[$inst getName]
    lassign [location [$inst findITerm CLK]] x y
    dict set centroid $item [list $x $y]
    set below $item
    foreach net [lreverse $path] {
      if {![dict exists $children $net] || $below ni [dict get $children $net]} {
        dict lappend children $net $below
      }
      dict set sums $net [list {*}[expr {[dict exists $sums $net] ? [dict get $sums $net] : {}}] $x $y]
      set below $net
    }
    set top [lindex $path 0]
  }
  dict for {net coordinates} $sums {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $coordinates {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $coordinates] / 2}]
    dict set centroid $net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set order [list [$first getName]]
  walk $top [location [$first findITerm CLK]] [location [$last findITerm CLK]]
  lappend order [$last getName]
  if {[llength $order] != [llength $members]} {
    error "scan order: chain $index walked [llength $order] of [llength $members] flops"
  }

  # Restitch. A buffer that fed only scan inputs is left without a load and goes.
  set old_nets {}
  foreach inst $members {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set net $head_net
  set previous ""
  set after 0.0
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    lassign [location [$inst findITerm CLK]] x y
    if {$previous ne ""} { set after [expr {$after + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}] }
    set previous [list $x $y]
  }
  lappend old_nets [$tail getNet]
  $tail disconnect
  $tail connect $net
  while {[llength $old_nets]} {
    set old_nets [lassign $old_nets old]
    if {[llength [$old getBTerms]] || [llength [$old getITerms]] != 1} continue
    set driver [net_driver $old]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set cell [$driver getInst]
    set input [[$cell findITerm A] getNet]
    puts "scan order: [$cell getName] fed only scan inputs and is removed"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old
    if {$input ne "NULL"} { lappend old_nets $input }
  }

  set length [llength $order]
  puts $report [format "chain %d root %s length %d inverted %s wire_um %.1f" $index [dict get $roots $index] \
    $length [expr {$length % 2 ? "yes" : "no"}] [expr {$after / $micron}]]
  foreach name $order {
    lassign [location [[$block findInst $name] findITerm CLK]] x y
    puts $report [format "  %s %.3f %.3f" $name [expr {$x / $micron}] [expr {$y / $micron}]]
  }
  puts [format "scan order: chain %d, %d flops, %.1f um between flops before and %.1f um after" \
    $index $length [expr {$before / $micron}] [expr {$after / $micron}]]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
}
foreach line [split [read [set channel [open $chain_file]]] \n] {
  if {[string match "partition *" $line]} { puts $report $line }
}
close $channel
close $report
puts [format "scan order: %.1f um between flops before and %.1f um after" \
  [expr {$total_before / $micron}] [expr {$total_after / $micron}]]
