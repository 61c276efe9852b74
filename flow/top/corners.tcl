set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# The releases are the platform's own lists: FF has a second SIMPLE RVT library. The row
# buffers have one typical view, which goes into every corner, and the partition's views
# lie beside its slow one.
proc read_corners {args} {
  global platform
  define_corners {*}$args
  set partition_lib [string trim $::env(TOP_PARTITION_LIB)]
  foreach corner $args {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour {LVT RVT SLVT} {
      foreach library {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
        lassign [split $library _] group release
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $partition_lib]
  }
}

proc report_corner_slack {} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "slack %s %s: worst %.2f ps, total negative %.2f ps" $corner [dict get {max setup min hold} $side] $wns $tns]
    }
  }
}

# Registers only, per clock: clock gates, row buffers and partitions are left out. With two
# corners loaded, the late arrival is the slow corner's and the early one the fast corner's.
proc report_register_latency {} {
  foreach clock {core_clk ctrl_clk} {
    set late {}
    set early {}
    foreach pin [get_pins -hierarchical */CLK] {
      if {[string match *ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]} continue
      if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} continue
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {[llength $late] == 0} continue
    foreach {corner times} [list late $late early $early] {
      set times [lsort -real $times]
      puts [format "latency %s %s: %d registers, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock $corner \
        [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
  set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == tcm_search"] -filter "lib_pin_name == core_clk"]
  set row_buffers [get_cells -filter "ref_name == fakeram_256x64"]
  foreach pin [concat $macro_pins [get_pins -of_objects $row_buffers -filter "lib_pin_name == clk"]] {
    puts [format "latency %s: %.1f ps late, %.1f ps early" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# Hold buffers by path class: each chain of hold buffers is traced back to the cell
# that drives it and on to the cells that it drives, and each side is named by kind.
proc hold_side {inst} {
  if {$inst eq "port"} { return port }
  set master [[$inst getMaster] getName]
  if {$master eq "tcm_search"} { return partition }
  if {$master eq "fakeram_256x64"} { return row_buffer }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} { return register }
  return logic
}

proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set classes [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set source port
    set cell $inst
    while {1} {
      set driver port
      foreach iterm [[[lindex [lmap pin [$cell getITerms] {if {![$pin isInputSignal]} continue; set pin}] 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "port" || ![string match hold* [$driver getName]]} { set source [hold_side $driver]; break }
      set cell $driver
    }
    set sinks {}
    set frontier [list $inst]
    while {[llength $frontier]} {
      set next {}
      foreach cell $frontier {
        foreach pin [$cell getITerms] {
          if {![$pin isOutputSignal]} continue
          if {[llength [[$pin getNet] getBTerms]]} { lappend sinks port }
          foreach iterm [[$pin getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} { lappend next $load } else { lappend sinks [hold_side $load] }
          }
        }
      }
      set frontier $next
    }
    dict incr classes "$source to [join [lsort -unique $sinks] {, }]"
  }
  puts "hold buffers: $total"
  dict for {class count} $classes { puts [format "hold buffers %s: %d" $class $count] }
}
