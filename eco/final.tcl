set level $::env(ECO_LEVEL)
set design tcm_$level
set build $::env(ECO_BUILD)
source flow/$level/corners.tcl
set platform $::env(ECO_KIT)
read_corners slow fast
read_db $build/4_touchup.odb
source eco/banned.tcl
set block [ord::get_db_block]

# BANNED CELLS
set banned [banned_instances $block]
puts "eco: [llength $banned] banned instances in the final layout"
if {[llength $banned]} { error "eco: banned instance [[lindex $banned 0] getName] is left" }

# DATABASE, LAYOUT, NETLIST AND ABSTRACT
# Taps and fillers have no logic, so the netlist leaves them out. Everything is written
# before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/$design.lef

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
report_design_area
report_corner_slack
report_register_latency
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
