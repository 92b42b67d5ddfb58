# ============================================================================
# cts.tcl : clock trees and setup repair with propagated clocks
# ============================================================================

source flow/load.tcl
read_stage chains
read_constraints $func_sdc
prepare_placement

# The platform estimates clock wires at the M2 to M7 average. The trees are
# routed on M4 to M7, mostly M5, so their estimate is taken from M5.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins off the trees
# ----------------------------------------------------------------------------
# The tree builder would put the seven macros on a macro tree of their own,
# clocked apart from the registers that talk to them. Their clock pins are
# taken off here and hung on their unit's register tree afterwards.
set macro_clocks {}
foreach inst [macros] {
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock gates sized for their loads
# ----------------------------------------------------------------------------
# Synthesis gives each enable an ICGx1 with a handful of registers behind it.
# A tree below each of those added two buffer levels, about 60 ps, and the
# balancing then delayed every other branch to match. A gate that clocks only
# registers, few enough for one cluster, is sized to drive them and keeps no
# tree of its own. Larger gates, the root gates among them, drive a tree.
lassign $scan_swap plain_cell scan_cell

# A gate with more registers than one cluster is cloned, each copy on the
# same enable and clocking a compact group of them, so that no tree is left
# below any leaf gate.
proc gate_registers {inst} {
  global scan_cell
  set registers {}
  set other 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match ${scan_cell}_* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [$iterm getInst]
    } else {
      incr other
    }
  }
  return [list $registers $other]
}

set core [[block] getCoreArea]
set clones 0
foreach inst [[block] getInsts] {
  if {![string match $gate_master_pattern [[$inst getMaster] getName]]} continue
  lassign [gate_registers $inst] registers other
  set size [llength $registers]
  if {$other || $size <= $gate_clone_size} continue
  set ordered {}
  foreach register $registers {
    lassign [$register getLocation] x y
    lappend ordered [list [hilbert_index 10 \
      [expr {int(($x - [$core xMin]) * 1024 / [$core dx])}] \
      [expr {int(($y - [$core yMin]) * 1024 / [$core dy])}]] $register]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set groups [expr {int(ceil(double($size) / $gate_clone_size))}]
  for {set group 1} {$group < $groups} {incr group} {
    set first [expr {$group * $size / $groups}]
    set last [expr {($group + 1) * $size / $groups - 1}]
    set name [$inst getName]_clone_$group
    set clone [odb::dbInst_create [block] [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create [block] ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry [lrange $ordered $first $last] {
      set register [lindex $entry 1]
      set clock [$register findITerm CLK]
      $clock disconnect
      $clock connect $net
      lassign [$register getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [expr {$last - $first + 1}]
    $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  # The original keeps the first group, and moves to its centre.
  set sum_x 0
  set sum_y 0
  set count [expr {$size / $groups}]
  foreach entry [lrange $ordered 0 [expr {$count - 1}]] {
    lassign [[lindex $entry 1] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
puts "cts: $clones clock gate clones"
connect_supplies
detailed_placement -max_displacement $max_displacement

set direct_nets {}
set sized {}
foreach inst [[block] getInsts] {
  if {![string match $gate_master_pattern [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set registers 0
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match ${scan_cell}_* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    } else {
      incr other
    }
  }
  set master $tree_gate_cell
  if {!$other} {
    foreach {limit cell} $direct_gate_cells {
      if {$registers <= $limit} {
        set master $cell
        lappend direct_nets [$net getName]
        break
      }
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict incr sized $master
}
dict for {master count} $sized {
  puts "cts: $count clock gates as $master"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_cts_config -skip_nets $direct_nets
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets
connect_supplies

# ----------------------------------------------------------------------------
# Macro clock pins onto the register trees
# ----------------------------------------------------------------------------
# Each pin joins the leaf net of the nearest register that is clocked from
# the same gate output through tree buffers alone.
proc leaf_registers {root_name} {
  set registers {}
  set pending [list [[block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

foreach entry $macro_clocks {
  lassign $entry inst pin root_name
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach register [leaf_registers $root_name] {
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 740 "no register on the tree of $root_name for [$inst getName]/$pin"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  $iterm connect $leaf
  puts [format "cts: %s/%s on %s beside %s (%.1f um)" [$inst getName] $pin [$leaf getName] \
    [$nearest getName] [um $best]]
}

# ----------------------------------------------------------------------------
# Constraints with the trees
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which the
# SDC computes again once the trees exist.
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees balanced against clk_core
# ----------------------------------------------------------------------------
# The trees are built one clock at a time. clk_cfg is timed with clk_core,
# and in shift all three trees take one clock, so the smaller trees are
# delayed at their roots to the mean register latency of clk_core.
proc mean_latencies {} {
  global gate_master_pattern
  set sums {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL" || [$path_end is_check] == 0} continue
    set master [get_property [get_cells -of_objects [$path_end pin]] ref_name]
    if {[string match $gate_master_pattern $master]} continue
    dict lappend sums [get_name $clock] [sta::time_sta_ui [$path_end target_clk_delay]]
  }
  set means {}
  dict for {clock values} $sums {
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Two passes: the first with the buffer's nominal delay, the second for what
# is left.
set inserted {clk_cfg 0 clk_port 0}
for {set pass 0} {$pass < 2} {incr pass} {
  set means [mean_latencies]
  dict for {clock mean} $means {
    puts [format "cts: %s mean register latency %.1f ps" $clock $mean]
  }
  set reference [dict get $means clk_core]
  foreach clock {clk_cfg clk_port} {
    set count [expr {int(round(($reference - [dict get $means $clock]) / $balance_buffer_delay))}]
    set root [lindex [[[[block] findBTerm $clock] getNet] getITerms] 0]
    set location [lmap value [[$root getInst] getLocation] {um $value}]
    for {set index 0} {$index < $count} {incr index} {
      set name ${clock}_balance_[dict get $inserted $clock]
      insert_buffer -buffer_cell $balance_buffer -net $clock -location $location \
        -buffer_name $name -net_name ${name}_net
      dict incr inserted $clock
    }
  }
  connect_supplies
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
}
dict for {clock mean} [mean_latencies] {
  puts [format "cts: %s mean register latency %.1f ps after balancing" $clock $mean]
}
dict for {clock count} $inserted {
  puts "cts: $clock delayed by $count buffers"
}
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/cts_tree.odb

# ----------------------------------------------------------------------------
# Repair after the trees
# ----------------------------------------------------------------------------
repair_design
connect_supplies
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $cts_repair_tns
connect_supplies
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_endpoints
check_macros
check_supplies
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage cts
