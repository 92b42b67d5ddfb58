# ============================================================================
# hold_shift.tcl : scan fixes after the tree and hold repair in scan shift
# ============================================================================
# The stage mends three things that only scan shift sees, ahead of the
# global-route stage: lockup latches hung on upper tree nets, test-enable
# nets with too many loads, and hold between the three trees, which in shift
# are one clock.

source flow/load.tcl
read_stage hold
set ::clock_tree_built 1
read_constraints $shift_sdc
prepare_placement
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Lockup latches on leaf nets
# ----------------------------------------------------------------------------
# The tree builder can leave a lockup latch on a net of the upper tree
# levels. On run P13's layout scan_lockup_0_0 sat beside nine leaf buffers on
# a long net of the clk_port register tree, and its clock pin read 120.8 ps
# of slew at TT against 60 ps. Each such latch is moved down to the net of
# the nearest buffer below it, until its net drives no buffer.
proc rehang_lockups {} {
  global lockup_cell
  set moved 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $lockup_cell} continue
    set clock [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set levels 0
    while {1} {
      set nearest ""
      set best 0
      foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {![string match BUF* [[$load getMaster] getName]]} continue
        lassign [$load getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $load
          set best $distance
        }
      }
      if {$nearest eq ""} break
      set net [[$nearest findITerm Y] getNet]
      $clock disconnect
      $clock connect $net
      incr levels
    }
    if {$levels} {
      puts "hold_shift: [$inst getName] moved $levels levels down to [[$clock getNet] getName]"
      incr moved
    }
  }
  puts "hold_shift: $moved lockup latches moved to leaf nets"
}

# ----------------------------------------------------------------------------
# Test-enable fanout
# ----------------------------------------------------------------------------
# On run P13's layout four nets of the scan_en tree, with 78 to 104 loads,
# reached up to 467 ps of slew at SS on routed wires against 320 ps, where
# the global-route estimate had read 236 to 297 ps, so that the repair at
# the global-route stage left them. scan_en is constant in both modes, so
# its nets carry no timed path and only their slew and load count. Each net
# of the tree with more loads than the limit gets one buffer per compact
# group of loads.
proc scan_enable_nets {} {
  global scan_enable
  set nets [list [[[block] findBTerm $scan_enable] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc split_points {points size span} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $size && $dx + $dy <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_points [lrange $sorted $half end] $size $span]]
}

proc split_scan_enable {} {
  global scan_enable_fanout scan_enable_span scan_enable_buffer
  set master [[ord::get_db] findMaster $scan_enable_buffer]
  set span [dbu $scan_enable_span]
  set count 0
  set split 0
  foreach net [scan_enable_nets] {
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} continue
      lappend points [concat [$load getLocation] $iterm]
    }
    if {[llength $points] <= $scan_enable_fanout} continue
    incr split
    foreach group [split_points $points $scan_enable_fanout $span] {
      set name scan_enable_split_$count
      set buffer [odb::dbInst_create [block] $master $name]
      set out [odb::dbNet_create [block] ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $out
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "hold_shift: $split scan_en nets split by $count buffers"
}

rehang_lockups
split_scan_enable
connect_supplies
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ----------------------------------------------------------------------------
# Hold repair on global-route parasitics
# ----------------------------------------------------------------------------
# In shift one clock drives all three trees, so a domain crossing of func,
# which has no hold check there, is a hold path between two trees. scan_en
# is left free, since the timer passes no clock edge through a gate whose
# test enable is held at 1. The repair reads a global route of the placed
# cells: on placement estimates run P13's layout met the margin here and
# missed hold by up to 9.2 ps at FF once routed.
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment
pin_access
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable]
report_worst_slack -min

# A path between two trees, or from a scan input, depends on the two trees'
# latencies, and routing moves them apart by more than it moves a path on
# one tree: on run P13's layout the global-route estimate read the ingress
# FIFO to lane hash_desc paths 22.9 ps better at FF than the extracted
# layout did (+13.7 against -9.2 ps). The capture clock pin of each such
# path gets the margin on top of the SDC's hold uncertainty for the repair.
proc sdc_hold_uncertainty {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+(\S+)} $text -> value]} {
    utl::error FLW 760 "$sdc: no hold uncertainty"
  }
  return $value
}

proc cross_tree_pins {slack_max} {
  set pins {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $slack_max \
                      -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set launch_root [get_full_name [lindex [[$path_end path] pins] end]]
    set capture [[$path_end target_clk_path] pins]
    set capture_root [get_full_name [lindex $capture end]]
    if {$launch_root eq $capture_root} continue
    set clock_pin [get_full_name [lindex $capture 0]]
    if {![dict exists $pins $clock_pin]} {
      dict set pins $clock_pin "$launch_root>$capture_root"
      incr ends
    }
  }
  return $pins
}

set base_uncertainty [sdc_hold_uncertainty $shift_sdc]
set cross_pins [cross_tree_pins [expr {$hold_margin + $cross_tree_hold_margin}]]
set pairs {}
dict for {pin pair} $cross_pins {
  dict incr pairs $pair
}
puts "hold_shift: [dict size $cross_pins] capture clock pins on paths between trees: $pairs"
if {[dict size $cross_pins]} {
  set_clock_uncertainty -hold [expr {$base_uncertainty + $cross_tree_hold_margin}] \
    [get_pins [dict keys $cross_pins]]
}
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
connect_supplies
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts "hold_shift: with the margin between trees"
report_worst_slack -min
if {[dict size $cross_pins]} {
  set_clock_uncertainty -hold $base_uncertainty [get_pins [dict keys $cross_pins]]
}
puts "hold_shift: with the SDC's uncertainty"
report_worst_slack -min

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
# scan_en stays free for the checks, for the reason above. The shift SDC then
# leaves every SE pin without a budget, so the endpoint check is left to the
# func stages before and after this one.
check_macros
check_supplies
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators > $reports/hold_shift_electrical.rpt

write_stage hold_shift
