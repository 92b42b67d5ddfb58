# ============================================================================
# outline.tcl : core aspect ratio and utilization
# ============================================================================

source flow/load.tcl
source scripts/targets/common.tcl

set db          [input_file TARGET_DB]
set aspect_min  [limit ASPECT_MIN]
set aspect_max  [limit ASPECT_MAX]
set start_target [limit START_UTILIZATION_PCT]
read_db $db
apply_case

# Core outline
set core [[block] getCoreArea]
set width  [um [$core dx]]
set height [um [$core dy]]
if {$width <= 0 || $height <= 0} {
  puts "no core area in $db"
  verdict 0
}
set core_area [expr {$width * $height}]
set aspect [expr {max($width, $height) / min($width, $height)}]

# Placed area, fill left out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  switch [cell_kind $master] {
    cell  { set cell_area  [expr {$cell_area  + [area_um2 $master]}] }
    tap   { set tap_area   [expr {$tap_area   + [area_um2 $master]}] }
    macro { set macro_area [expr {$macro_area + [area_um2 $master]}] }
  }
}
set placed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Report
puts [format "core %.2f x %.2f um, %.1f um2" $width $height $core_area]
puts [format "cells %.1f um2, taps and endcaps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
set synth [odb::dbDoubleProperty_find [block] synth_area_um2]
if {$synth ne "NULL"} {
  puts [format "start utilization %.1f%% (synthesized area %.1f um2 at floorplan, target %s%%)" \
    [expr {100.0 * [$synth getValue] / $core_area}] [$synth getValue] $start_target]
} else {
  puts "start utilization not recorded in the database"
}
puts [format "target-outline: placed utilization %.1f%% against the starting target of %s%%" $placed $start_target]
set ok [expr {$aspect >= $aspect_min - 1e-3 && $aspect <= $aspect_max + 1e-3}]
puts [format "target-outline: core aspect %.3f (limits %s to %s)" $aspect $aspect_min $aspect_max]
verdict $ok
