# Extract a routed database's wires into SPEF
# A session of its own, because extraction drops the detailed router's patches from the
# database in memory, and the stage that reads the parasitics goes on to write it.
source flow/settings.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
