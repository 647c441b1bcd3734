# Extraction of a routed top database, in a session of its own

# extract_parasitics rewrites every wire in its own order and drops the router's patch shapes,
# so a database that is routed again or written afterwards is never extracted in its session.
read_db $::env(EXTRACT_DATABASE)
source $::env(PROJECT_ROOT)/flow/common/platform.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
