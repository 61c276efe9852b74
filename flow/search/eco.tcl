source flow/search/corners.tcl
read_corners slow fast
read_db build/tcm_search/5_1_route.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
# Flops and clock gates stay LVT, so that no resize or flavour swap takes them to SLVT.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# EXTRACTED TIMING
# Global-route estimates put the writer's paths to the north banks 80 ps short of their
# extracted delay, so the routed design is repaired on its own parasitics.
read_spef -corner slow build/tcm_search/5_1_route.spef
read_spef -corner fast build/tcm_search/5_1_route.spef
set ::clock_tree_built 1
read_sdc constraints/tcm_search.func.sdc
report_corner_slack

# FLAVOUR SWAPS
# The three flavours of a cell differ only in their implant layers, so a swap keeps every
# wire as it is. Sizing and buffering would need new routes: rerouting the nets of 202
# resized cells started from 550,000 markers and was stopped. The resizer reports its
# changes to the global router, which must be in incremental mode or it crashes, and
# which then drops the wires of every net on a swapped cell. So the swaps are only listed
# here, and made on the routed database in a session of its own.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# The resizer also offers a cell of another size as a swap (BUFx5 to BUFx6f in run 026),
# which overlapped its neighbours. Such a change is undone and its cell held, and the
# repair runs again, so that it finds flavour swaps elsewhere on the path.
for {set pass 0} {$pass < 4} {incr pass} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap
  set undone 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set old [dict get $before [$inst getName]]
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} continue
    $inst swapMaster [[ord::get_db] findMaster $old]
    $inst setDoNotTouch 1
    incr undone
  }
  puts "eco: pass $pass, $undone changes of size undone"
  report_corner_slack
  if {$undone == 0} break
}
set swaps [open build/tcm_search/5_2_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} { puts $swaps [list [$inst getName] $master] }
}
close $swaps
