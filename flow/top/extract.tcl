source flow/top/corners.tcl
read_db $::env(TOP_EXTRACT_DB)

# Extraction drops the router's patches from the database in memory, so the stage that
# follows reads this SPEF in a session of its own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_EXTRACT_SPEF)
