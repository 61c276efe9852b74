source flow/top/corners.tcl
read_corners slow fast
read_db build/tcm_top/5_2_reroute.odb
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# EXTRACTED TIMING
# The repaired nets were routed again, and the routed design is timed on its own wires
# once more. The resizer estimates a swapped cell's nets from placement, so it is told
# that the design is not routed, and the extracted wires are read again after each pass.
proc read_extracted {} {
  read_spef -corner slow build/tcm_top/5_2_reroute.spef
  read_spef -corner fast build/tcm_top/5_2_reroute.spef
}

est::set_parasitics_src placement
rename design_is_routed design_is_routed_odb
proc design_is_routed {args} { return 0 }
read_extracted
# The SDC comes after the wires, so that the port budgets' reference register is the one
# nearest the mean with these wires, as in sign-off.
set ::clock_tree_built 1
read_sdc constraints/tcm_top.func.sdc
puts "touchup: routed design"
report_corner_slack

# FLAVOUR SWAPS
# Only flavours change here, which keep every wire, so nothing is routed after this stage
# (run 041: one port path 5 ps short behind a hold buffer that the repair stage added).
# Other sizes that the resizer offers are undone and their cells held.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [[$inst getMaster] getName]
}
for {set pass 0} {$pass < 6} {incr pass} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
  set undone 0
  foreach inst [$block getInsts] {
    set old [dict get $start [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} continue
    $inst swapMaster [[ord::get_db] findMaster $old]
    $inst setDoNotTouch 1
    incr undone
  }
  read_extracted
  puts "touchup: flavour pass $pass, $undone changes of size undone"
  report_corner_slack
  if {$undone == 0} break
}

# SLEW
# The reroute can stretch a net past the slew limit (run 070: wire5818/A at 0.356 ns
# against 0.32 ns). The driver of each such net goes to SLVT, which keeps its footprint
# and wires.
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

set slew_swapped {}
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
    if {[get_lib_cells -quiet */${cell}_ASAP7_75t_SL] eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    dict set slew_swapped [$inst getName] 1
    incr swapped
  }
  read_extracted
  puts "touchup: slew pass $pass, [dict size $drivers] drivers of violating nets, $swapped taken to SLVT"
  if {$swapped == 0} break
}

# HOLD GUARD
# The setup repair swaps without a hold check, and sign-off reads hold at FF with the fast
# corner alone, 1.2 ps below this session (run 070: an input buffer swapped to SLVT for
# one skid entry left another 0.2 ps short). Each swapped cell with a hold path under
# 3 ps through it is swapped back, where setup stays met without it.
proc hold_through {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set guarded 0
foreach inst [$block getInsts] {
  set old [dict get $start [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$old eq $new || [dict exists $slew_swapped [$inst getName]] || [hold_through $inst] >= 3.0} continue
  $inst swapMaster [[ord::get_db] findMaster $old]
  read_extracted
  set setup_worst 1e30
  foreach scene [sta::scenes] {
    set setup_worst [expr {min($setup_worst, [sta::worst_slack_scene [sta::find_scene $scene] max])}]
  }
  if {$setup_worst < 0} {
    $inst swapMaster [[ord::get_db] findMaster $new]
    read_extracted
    puts "touchup: [$inst getName] keeps $new, setup needs it"
    continue
  }
  puts "touchup: [$inst getName] back to $old for hold"
  incr guarded
}
puts "touchup: $guarded swaps undone for hold"
report_corner_slack

set swapped 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [dict exists $start [$inst getName]]} { $inst setDoNotTouch 0 }
  if {[dict get $start [$inst getName]] ne [[$inst getMaster] getName]} { incr swapped }
}
puts "touchup: $swapped flavour swaps"
if {[llength [$block getInsts]] != [dict size $start]} { error "touchup: the number of cells changed" }

rename design_is_routed {}
rename design_is_routed_odb design_is_routed
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
write_db build/tcm_top/5_2_touchup.odb
