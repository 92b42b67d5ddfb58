# ============================================================================
# views_timing.tcl : Liberty timing model of the block at one corner
# ============================================================================
# With both corners in one session, write_timing_model gave the fast model
# the slow clock-to-output delays, so each corner is written by a session of
# its own that reads only that corner's libraries.

source flow/load.tcl
set views_dir  $::env(VIEWS_DIR)
set parasitics $::env(VIEWS_PARASITICS)
set corner     $::env(VIEWS_CORNER)

source $platform_dir/liberty_suppressions.tcl
foreach file [dict get $corner_libs $corner] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)

# ----------------------------------------------------------------------------
# Parasitics and clocks
# ----------------------------------------------------------------------------
# The final database has its clock trees, so the port budgets count from the
# propagated clock arrival. A placement trial keeps ideal clocks.
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $views_dir/$design_name.spef
  set ::clock_tree_built 1
}
read_constraints $::env(VIEWS_SDC)
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views_dir/${design_name}_$corner.lib

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# write_timing_model lists the supply ports as plain inputs, which the top
# level would see as unconstrained signal pins. They are rewritten as pg_pin
# groups with the corner's voltage map, as in the cell libraries.
set model $views_dir/${design_name}_$corner.lib
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 720 "$model has no nom_voltage"
}
set voltage_maps {}
foreach bterm [[block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name    [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set level   [expr {$type eq "POWER" ? $voltage : 0}]
  set pin_group "\n    pin\\(\"$name\"\\) \{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \}"
  set pg_group  "\n    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
  if {[regsub $pin_group $text $pg_group text] != 1} {
    utl::error FLW 721 "$model: supply pin $name not found as a plain input"
  }
  append voltage_maps "  voltage_map($name, $level);\n"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
set file [open $model w]
puts -nonewline $file $text
close $file
