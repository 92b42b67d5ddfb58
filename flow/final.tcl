# ============================================================================
# final.tcl : final database, netlist, parasitics and reports
# ============================================================================

source flow/load.tcl
read_stage swap
set ::clock_tree_built 1
read_constraints $func_sdc
prepare_placement
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
proc group_summary {corner delay} {
  set lines {}
  foreach group {clk_core clk_cfg clk_port {path delay}} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends { set tns [expr {$tns + [$end slack]}] }
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner -group_path_count 1]
    set wns [expr {[llength $worst] ? [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
    lappend lines [format "%-11s %-5s %-4s WNS %8s ps  TNS %10.1f ps  failing endpoints %6d" \
      $group $corner $delay $wns [sta::time_sta_ui $tns] [llength $ends]]
  }
  return $lines
}
set summary [concat [group_summary slow max] [group_summary fast max] \
                    [group_summary slow min] [group_summary fast min]]
puts [join $summary "\n"]
set file [open $reports/final_timing_summary.txt w]
puts $file [join $summary "\n"]
close $file

report_checks -path_delay max -corner slow -group_path_count 3 -format end > $reports/final_timing_ends.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $reports/final_timing_setup.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $reports/final_timing_hold.rpt
report_clock_skew -setup > $reports/final_clock_skew.rpt
report_design_area
