read_db build/tcm_top/5_2_touchup.odb
set reports build/tcm_top/reports

# ANTENNAS
# The platform's LEF has no antenna rules, so this is a check only.
check_antennas -report_file $reports/5_3_antenna.rpt

# FILL
# Filler only, in each flavour, since a filler must match the flavour of the cells in its
# row. Decap placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# SUPPLY PINS
# global_connect passes over cells marked dont_touch, such as the buffers that placement
# keeps on long branches, so the mark is taken off first.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
report_design_area
write_db build/tcm_top/5_3_fill.odb
