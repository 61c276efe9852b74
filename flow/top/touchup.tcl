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
