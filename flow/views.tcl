# ============================================================================
# views.tcl : abstract, netlist and parasitics for integration
# ============================================================================

source flow/settings.tcl
set views_dir   $::env(VIEWS_DIR)
set parasitics  $::env(VIEWS_PARASITICS)
read_db $::env(VIEWS_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Each layer that the block uses is blocked over the extent of its shapes, as
# in the flow's own abstracts, so the top level routes only to the pins.
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fillers and decaps have supply pins only.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
puts "views: [llength $physical_only] physical-only masters left out of the netlist"
write_verilog -remove_cells $physical_only $views_dir/$design_name.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The final stage's SPEF is taken when it exists. A trial on a placed
# database has no wires to extract and writes no SPEF.
set spef $views_dir/$design_name.spef
file delete $spef
if {$parasitics eq "placement"} {
  puts "views: placement trial, no SPEF written"
} elseif {[file exists $::env(VIEWS_SPEF)]} {
  file copy $::env(VIEWS_SPEF) $spef
  puts "views: SPEF copied from $::env(VIEWS_SPEF)"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    utl::error FLW 722 "$::env(VIEWS_DB) has no routed net to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "views: SPEF extracted"
}
