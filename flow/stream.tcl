# ============================================================================
# stream.tcl : DEF of a database for the GDS stream
# ============================================================================

read_db $::env(STREAM_DB)
write_def $::env(STREAM_DEF)
