source flow/search/corners.tcl
read_corners slow fast
read_db build/tcm_search/5_1_route.odb
set block [ord::get_db_block]

# FLAVOUR SWAPS
set count 0
set swaps [open build/tcm_search/5_2_eco_swaps.txt]
while {[gets $swaps line] >= 0} {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $swaps
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: $count cells swapped, $unrouted signal nets without wires"
check_placement -verbose
write_db build/tcm_search/5_2_eco.odb

# EXTRACTED TIMING
read_spef -corner slow build/tcm_search/5_1_route.spef
read_spef -corner fast build/tcm_search/5_1_route.spef
set ::clock_tree_built 1
read_sdc constraints/tcm_search.func.sdc
report_corner_slack
