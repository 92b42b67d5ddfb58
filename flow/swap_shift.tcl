# ============================================================================
# swap_shift.tcl : hold in scan shift after the threshold swap
# ============================================================================
# The swap stage judges hold with the func SDC and scan_en free, which
# counts the flop-to-SI paths but not the paths between the three trees,
# since in func their clocks have no hold check between them. In shift one
# clock drives every tree, and the clock trunk stage and the swap move
# clk_core's tree against clk_cfg's and clk_port's after the shift hold
# repair of the hold_shift stage. This step reads the swap stage's database
# with the shift SDC and the clock trunk stage's parasitics (the swap changes
# no wire), with scan_en free as in the hold_shift stage, and stops the
# chain when hold in shift is negative at SS or FF, overall or between
# trees. It writes nothing to the database.

source flow/load.tcl
read_stage swap
set ::clock_tree_built 1
read_constraints $shift_sdc
prepare_placement
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/clock_trunks.spef
}

set reports $build_dir/reports
file mkdir $reports
set time_scale [expr {[sta::unit_scale time] / 1e-12}]

# The timer passes no clock edge through a gate whose test enable is held
# at 1, so scan_en stays free, as in the hold_shift stage.
unset_case_analysis [get_ports $scan_enable]

# A path between two trees starts and ends at different clock pins of the
# block, read as in the hold_shift stage, among the paths with less than
# the window of slack (ps). Paths from the scan inputs count in the worst
# hold above.
set between_window 60.0
set clock_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_roots [get_full_name $source]
  }
}
proc worst_between_trees {corner window} {
  global clock_roots
  set worst ""
  set where ""
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $window \
                      -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set launch_root [get_full_name [lindex [[$path_end path] pins] end]]
    set capture_root [get_full_name [lindex [[$path_end target_clk_path] pins] end]]
    if {$launch_root eq $capture_root || $launch_root ni $clock_roots} continue
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "$launch_root>$capture_root at [get_full_name [[$path_end vertex] pin]]"
    }
  }
  return [list $worst $where]
}

set lines {}
set failed {}
foreach corner {slow fast} {
  set slack [expr {[sta::worst_slack -min -corner $corner] * $time_scale}]
  lappend lines [format "swap_shift: %s: worst hold in shift %.1f ps" $corner $slack]
  if {$slack < 0} { lappend failed "$corner [format %.1f $slack] ps" }
  lassign [worst_between_trees $corner $between_window] between where
  if {$between eq ""} {
    lappend lines "swap_shift: $corner: no hold path between trees below $between_window ps"
  } else {
    set between [expr {$between * $time_scale}]
    lappend lines [format "swap_shift: %s: worst hold between trees %.1f ps (%s)" $corner $between $where]
    if {$between < 0} { lappend failed "$corner between trees [format %.1f $between] ps" }
  }
}
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/swap_shift_hold.rpt

foreach line $lines { puts $line }
set file [open $reports/swap_shift.txt w]
puts $file [join $lines \n]
close $file
if {[llength $failed]} {
  utl::error FLW 783 "hold in shift is negative after the swap: [join $failed {, }]"
}
