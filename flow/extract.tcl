# Extraction of a routed stage into SPEF, in a session of its own
# extract_parasitics drops the router's patches from the database, so this
# session never writes one.
source flow/setup.tcl
read_db $build_dir/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(STAGE).spef
