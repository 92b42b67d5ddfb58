# ============================================================================
# plain_names.tcl : drop stray name escapes from a routed database
# ============================================================================
# The subtree balance buffers of commit 6545f13 took their names from root
# gate names with escaped brackets, so a backslash stood before an
# underscore (g_lane_gate\_1\__u_gate_u_icg_subtree_0_0). The SPEF reader
# stops on such a name (STA-1670), which ended run P11 in its final stage.
# The backslash is removed from every such instance and net name.

source flow/load.tcl
read_libraries
read_db $::env(SALVAGE_DB)

set renamed 0
foreach object [concat [[block] getInsts] [[block] getNets]] {
  set name [$object getName]
  set plain [regsub -all {\\_} $name {_}]
  if {$plain eq $name} continue
  $object rename $plain
  incr renamed
}
puts "plain_names: $renamed names without stray escapes"
if {!$renamed} {
  utl::error FLW 790 "no escaped name found in $::env(SALVAGE_DB)"
}
write_db $::env(SALVAGE_DB).plain
file rename -force $::env(SALVAGE_DB).plain $::env(SALVAGE_DB)
