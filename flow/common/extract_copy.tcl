# Extracts a copy of the routed database for route_eco.tcl, which keeps the
# router's patches only as long as its own database is never extracted.

read_db $::env(CW_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CW_EXTRACT_SPEF)
