# ============================================================================
# eco.tcl : timing ECO on the routed layout
# ============================================================================

source flow/load.tcl
read_stage route
set ::clock_tree_built 1
read_constraints $func_sdc
prepare_placement
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The extraction is the one of the final stage, whose slack on run P9 equalled
# sign-off's (-43.9 ps at SS).
define_process_corner -ext_model_index 0 X
proc extract {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

proc slack_summary {label} {
  global scan_enable
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  unset_case_analysis [get_ports $scan_enable]
  set hold [sta::worst_slack -min]
  set_case_analysis 0 [get_ports $scan_enable]
  puts [format "eco %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps (scan_en free)" \
    $label $setup $tns $hold]
}

extract eco_before
slack_summary before
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/eco_before_ends.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Fillers make room for the new cells. Each cell's master and place are kept,
# so that only new, resized and moved cells lose their wires.
remove_fillers
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair cannot mix extracted and estimated parasitics: estimated first and
# extracted over it, it stopped with EST-0104, and with the SPEF alone it
# crashed in the global router's callbacks on the first resize. It repairs
# on global-route parasitics instead, to a margin that adds the gap between
# the global-route and the extracted worst slack, measured here.
set extracted_wns [sta::worst_slack -max]
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
set gap [expr {max(0.0, [sta::worst_slack -max] - $extracted_wns)}]
puts [format "eco: global-route WNS %.1f ps against %.1f ps extracted, gap %.1f ps" \
  [sta::worst_slack -max] $extracted_wns $gap]
slack_summary global-route

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin [expr {$eco_setup_margin + $gap}] -repair_tns 100

# Hold with scan_en free, as in the hold stage, so that the shift paths into
# the SI pins are repaired with the functional ones.
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports $scan_enable]
connect_supplies

# Cells that repair did not touch are locked, so that legalization moves only
# the new and resized ones.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the changed cells
# ----------------------------------------------------------------------------
set changed {}
set new_cells 0
set touched_cells 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[dict exists $before $name]} { incr touched_cells } else { incr new_cells }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed $net 1
    }
  }
}
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $new_cells new cells, $touched_cells resized or moved, [dict size $changed] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Only the rerouted nets keep guides. With guides on every net the detailed
# router assigned tracks to all of them and rerouted the whole layout (run
# P10E); without them it keeps the other nets' wires as they are.
set guided 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed $net]} {
    incr guided
    continue
  }
  $net clearGuides
}
puts "eco: $guided nets keep their guides"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -output_maze $reports/eco_maze.log \
  -droute_end_iter $route_iterations \
  -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

filler_placement $filler_cells
connect_supplies
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 760 "nets are left unrouted after the ECO"
}

# ----------------------------------------------------------------------------
# Figures after
# ----------------------------------------------------------------------------
extract eco_after
slack_summary after
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/eco_after_ends.rpt
report_design_area

write_stage eco
