# ============================================================================
# report.tcl : placed timing, area, congestion and picture
# ============================================================================

source flow/load.tcl
read_stage place
read_constraints $func_sdc
prepare_placement
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing by path group
# ----------------------------------------------------------------------------
proc group_summary {corner} {
  set lines {}
  foreach group {clk_core clk_cfg clk_port {path delay}} {
    set ends [find_timing_paths -path_group [list $group] -path_delay max -corner $corner \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends { set tns [expr {$tns + [$end slack]}] }
    set worst [find_timing_paths -path_group [list $group] -path_delay max -corner $corner -group_path_count 1]
    set wns [expr {[llength $worst] ? [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
    lappend lines [format "%-11s %-5s WNS %8s ps  TNS %10.1f ps  failing endpoints %6d" \
      $group $corner $wns [sta::time_sta_ui $tns] [llength $ends]]
  }
  return $lines
}
set summary [concat [group_summary slow] [group_summary fast]]
puts [join $summary "\n"]
set file [open $reports/place_timing_summary.txt w]
puts $file [join $summary "\n"]
close $file

report_checks -path_delay max -corner slow -group_path_count 3 -format end > $reports/place_timing_ends.rpt
file delete -force $reports/place_timing_paths.rpt
foreach group {clk_core clk_cfg clk_port {path delay}} {
  report_checks -path_delay max -corner slow -path_group [list $group] \
    -fields {slew cap fanout} -digits 1 >> $reports/place_timing_paths.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
report_design_area
set counts {}
set areas {}
set boxes [open $reports/place_boxes.txt w]
lassign [list [[block] getDieArea] [[block] getCoreArea]] die core
puts $boxes "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $boxes "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  set kind hold_zone
  foreach inst [macros] {
    set macro [$inst getBBox]
    if {[$box xMin] <= [$macro xMin] && [$box yMin] <= [$macro yMin] &&
        [$box xMax] >= [$macro xMax] && [$box yMax] >= [$macro yMax]} {
      set kind halo
    }
  }
  puts $boxes "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } elseif {[string match $gate_master_pattern $name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  puts $boxes "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [um [$box xCenter]]
    set y [um [$box yCenter]]
    puts $boxes "pin [expr {$x - 0.4}] [expr {$y - 0.4}] [expr {$x + 0.4}] [expr {$y + 0.4}]"
  }
}
close $boxes
dict for {kind count} $counts {
  puts [format "cells %-7s %7d  %9.1f um2" $kind $count [dict get $areas $kind]]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.25
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route:"
puts [join [group_summary slow] "\n"]
