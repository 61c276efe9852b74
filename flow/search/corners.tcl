set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# The releases are the platform's own lists: FF has a second SIMPLE RVT library.
# The SRAMs have one typical view, which goes into every corner.
proc read_corners {args} {
  global platform
  define_corners {*}$args
  foreach corner $args {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour {LVT RVT SLVT} {
      foreach library {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
        lassign [split $library _] group release
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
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

# Registers only: clock gates and SRAMs are left out. The late arrival is the slow
# corner's and the early one the fast corner's.
proc report_register_latency {} {
  set late {}
  set early {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match *ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  foreach {corner times} [list slow $late fast $early] {
    set times [lsort -real $times]
    puts [format "latency %s: %d registers, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner [llength $times] \
      [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}
