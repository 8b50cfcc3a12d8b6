source flow/common.tcl
source flow/backend_settings.tcl

# extraction drops the router's patches from the database in memory, so it runs in a session of its own
read_views
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
