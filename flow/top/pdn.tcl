source flow/top/setup.tcl
read_db build/tcm_top/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops drop analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Rails and M5/M6 straps feed the top's cells in the strips. M7 runs over everything
# and takes the partitions' M6 supply pins, and the M8/M9 mesh carries the supply in.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 takes about a tenth of the tracks over the partitions. The offset puts a VDD and a VSS strap
# either side of each partition's vertical centre line, where the drop analysis draws
# each M6 pin's current; partitions repeat every 86.4 um, eight M7 pitches.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 7.824
# M8 and M9 carry no signals, so they take the widest straps the layers allow (2 um)
# at the 1 um spacing that width needs. The mesh spreads each bump's current, and
# its sheet resistance sets most of the drop over the partitions.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the V6 and V8 spacing rules, so these two
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The halo is one row short of the floorplan's above and below each partition. With the
# full 2.16 um its edge falls on the VSS rail of the rows next to the partition, the M5
# straps stop short of that rail and it gets no via along the whole partition row.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tcm_search -halo {2.16 1.89 2.16 1.89}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ROW BUFFERS
# The M5 straps run on over each buffer and take its M4 supply pins.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/tcm_top/2_2_pdn.odb
