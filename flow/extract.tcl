# ============================================================================
# extract.tcl : parasitics of a routed stage for the ECO and swap stages
# ============================================================================
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the next stage reads the routed database
# untouched, with this SPEF. EXTRACT_STAGE names the database.

source flow/load.tcl
if {![info exists ::env(EXTRACT_STAGE)]} {
  utl::error FLW 769 "EXTRACT_STAGE names no stage"
}
set stage $::env(EXTRACT_STAGE)
read_stage $stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
