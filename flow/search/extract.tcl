source flow/search/corners.tcl
read_corners slow fast
read_db build/tcm_search/5_1_route.odb

# Extraction drops the router's patches from the database in memory, so the repair that
# follows reads this SPEF in a session of its own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tcm_search/5_1_route.spef
