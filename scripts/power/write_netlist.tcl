# ============================================================================
# write_netlist.tcl : gate netlist of a flow stage for simulation
# ============================================================================

source flow/load.tcl

set stage   [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "place"}]
set netlist [expr {[info exists ::env(POWER_NETLIST)] ? $::env(POWER_NETLIST) : "build/power/$stage.v"}]
set spef    [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

read_stage $stage
read_constraints $func_sdc

# Physical-only masters
set physical {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    lappend physical $name
  }
}
puts "netlist: leaving out [join [lsort $physical] { }]"

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist.partial
file rename -force $netlist.partial $netlist
puts "netlist: $netlist"

# Placement estimate of the parasitics, a stand-in until extraction exists.
# The estimate writes one file per corner, with the corner name added before
# the extension, and the layer RC is the same in both, so the slow one is kept.
if {$spef ne ""} {
  prepare_placement
  set base [file rootname $spef]_estimate
  estimate_parasitics -placement -spef_file $base.spef
  file rename -force ${base}_slow.spef $spef
  file delete ${base}_fast.spef
  puts "parasitics: $spef (placement estimate)"
}
