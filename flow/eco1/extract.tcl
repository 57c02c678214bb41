# ECO 1 extraction of the routed top
# Extraction drops the router's patches from the database, so this session
# writes only the parasitics and never the database.
source flow/common/libraries.tcl
source flow/common/partition_views.tcl
read_db $::env(ECO_ROUTED_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_ROUTED_SPEF)
