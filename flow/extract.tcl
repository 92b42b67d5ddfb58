# ============================================================================
# extract.tcl : parasitics of the routed layout for the swap stage
# ============================================================================
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the swap stage reads the routed database
# untouched, with this SPEF.

source flow/load.tcl
read_stage route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
