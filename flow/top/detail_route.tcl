read_db build/tcm_top/5_1_grt.odb
set reports build/tcm_top/reports
file mkdir $reports

# DETAILED ROUTE
# Standard-cell pins are reached on M1, and signals follow the global route's guides
# on M2 to M7.
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
report_wire_length -detailed_route -summary
write_db build/tcm_top/5_2_route.odb
