set level $::env(ECO_LEVEL)
set design tcm_$level
set build $::env(ECO_BUILD)
source flow/$level/corners.tcl
set platform $::env(ECO_KIT)
read_corners slow fast
read_db $build/3_route.odb
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DHL* DLL*}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# EXTRACTED TIMING
# The nets that the repair changed were estimated from placement, and their routed wires
# can read slower (run G: -1.7 ps at SS behind an RVT gate that the estimate had passed).
# The routed layout was extracted with the updated kit's rules in a session of its own.
# Run H extracted in this session and wrote the database after it, and nine M2 shapes of
# that database were then missing from its GDS.
proc read_extracted {} {
  global build
  read_spef -corner slow $build/3_route.spef
  read_spef -corner fast $build/3_route.spef
}

est::set_parasitics_src placement
rename design_is_routed design_is_routed_odb
proc design_is_routed {args} { return 0 }
read_extracted
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_case_analysis 0 [get_ports scan_en]
puts "eco: routed layout"
report_corner_slack

proc worst_slack {side} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $scene] $side])}]
  }
  return $worst
}

# FLAVOUR SWAPS
# Only where setup misses, and only flavours, which keep every wire, so nothing is routed
# after this stage. Other sizes that the resizer offers are undone and their cells held.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [[$inst getMaster] getName]
}
set hold_before [worst_slack min]
for {set pass 0} {$pass < 6 && [worst_slack max] < 0} {incr pass} {
  repair_timing -setup -setup_margin 3 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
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
  puts "eco: touch-up pass $pass, $undone changes of size undone"
  report_corner_slack
}

set swapped 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [dict exists $start [$inst getName]]} { $inst setDoNotTouch 0 }
  if {[dict get $start [$inst getName]] ne [[$inst getMaster] getName]} {
    puts "eco: touch-up, [$inst getName] [dict get $start [$inst getName]] to [[$inst getMaster] getName]"
    incr swapped
  }
}
puts "eco: touch-up, $swapped flavour swaps"
if {[llength [$block getInsts]] != [dict size $start]} { error "eco: the touch-up changed the number of cells" }
if {[worst_slack min] < min($hold_before, 0)} { error "eco: the touch-up's swaps broke hold" }

rename design_is_routed {}
rename design_is_routed_odb design_is_routed
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
write_db $build/4_touchup.odb
