# ============================================================================
# cts.tcl : clock trees and setup repair with propagated clocks
# ============================================================================

source flow/load.tcl
read_stage place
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

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Names of inserted cells, without the escapes and separators of the name
# they come from. A backslash left before an underscore stops the SPEF
# reader (STA-1670, run P11).
proc plain_name {name} {
  return [string map {\\ {} [ _ ] _ . _ / _} $name]
}

proc sta_pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A gate whose registers are too many or too far apart for one unbuffered
# net is cloned, each copy on the same enable. The registers are split in
# halves across the longer side of their box until every group is small and
# compact. Groups taken in a space-filling order stretched up to 145 um on
# enables that are spread over the die, and their nets reached 245 ps of slew.
proc gate_registers {inst} {
  global scan_cell lockup_cell
  set registers {}
  set other 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load_master [[[$iterm getInst] getMaster] getName]
    if {[string match ${scan_cell}_* $load_master] || $load_master eq $lockup_cell} {
      lappend registers [$iterm getInst]
    } else {
      incr other
    }
  }
  return [list $registers $other]
}

proc split_registers {points size span} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $size && $dx + $dy <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_registers [lrange $sorted $half end] $size $span]]
}

proc move_to_centre {inst points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

set clone_span [expr {int($gate_clone_span * [[block] getDbUnitsPerMicron])}]
set clones 0
foreach inst [[block] getInsts] {
  if {![string match $gate_master_pattern [[$inst getMaster] getName]]} continue
  lassign [gate_registers $inst] registers other
  if {$other || ![llength $registers]} continue
  set points [lmap register $registers {concat [$register getLocation] $register}]
  set groups [split_registers $points $gate_clone_size $clone_span]
  if {[llength $groups] == 1} continue
  set index 0
  foreach group [lrange $groups 1 end] {
    set name [$inst getName]_clone_[incr index]
    set clone [odb::dbInst_create [block] [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create [block] ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach point $group {
      set clock [[lindex $point 2] findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
    move_to_centre $clone $group
    incr clones
  }
  move_to_centre $inst [lindex $groups 0]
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
    set load_master [[[$iterm getInst] getMaster] getName]
    if {[string match ${scan_cell}_* $load_master] || $load_master eq $lockup_cell} {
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
# Trunks and subtree roots
# ----------------------------------------------------------------------------
# clk_core and clk_port get a strong buffer beside their pin, whose net is
# the trunk to the subtree roots. The root gates stay where placement put
# them, and the other loads of the port net move behind one buffer at their
# centre. Every subtree then starts on the trunk. Built as one tree, the
# port net took the root gates three levels down (150 to 170 ps) and the
# builder padded the ungated registers to 15 levels (run P10). The ungated
# buffer is a BUFx12f, because the builder skips a net whose driver is one
# of its own tree buffers (CTS-0105). clk_cfg has no root gate and keeps a
# single tree from its port.
set subtree_roots {}
set tree_nets {}
set cfg_net [[[[block] findBTerm clk_cfg] getNet] getName]
lappend tree_nets $cfg_net
foreach clock {clk_core clk_port} {
  set net [[[block] findBTerm $clock] getNet]
  set root_gates {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tree_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend root_gates $iterm
    } else {
      lappend others $iterm
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $others {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [um [expr {$sum_x / max(1, [llength $others])}]] [um [expr {$sum_y / max(1, [llength $others])}]]]
  set load_pins [lmap iterm $others {sta_pin_of $iterm}]
  if {[llength $root_gates]} {
    insert_buffer -buffer_cell $ungated_buffer -net $clock -load_pins $load_pins -location $centre \
      -buffer_name ${clock}_ungated -net_name ${clock}_ungated_net
    set ungated_net [[lindex $others 0] getNet]
    set ungated [driver_inst $ungated_net]
    lappend tree_nets [$ungated_net getName]
    lappend subtree_roots $clock $ungated
    foreach iterm $root_gates {
      lappend subtree_roots $clock [$iterm getInst]
    }
  }
  set bterm [[block] findBTerm $clock]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  insert_buffer -buffer_cell $trunk_buffer -net $clock -location [list [um $pin_x] [expr {[um $pin_y] + 1.0}]] \
    -buffer_name ${clock}_trunk -net_name ${clock}_trunk_net
  puts "cts: $clock trunk to [llength $root_gates] root gates and [llength $others] other loads"
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $tree_gate_cell} continue
  set net [[$inst findITerm GCLK] getNet]
  if {[$net getName] ni $direct_nets} {
    lappend tree_nets [$net getName]
  }
}
connect_supplies
detailed_placement -max_displacement $max_displacement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Only the listed nets get a tree, so the trunks stay single nets and the
# direct leaf gates drive their registers unbuffered. The builder then does
# not balance the subtrees against each other, which is done below.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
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
  # The pin gets a buffer of its own beside it, on the input net of the
  # register's leaf buffer, so that the register's leaf net does not carry
  # the pin and its wire. On a leaf net, the macro pins and the registers
  # beside them arrived up to 60 ps after the rest of their subtree (T6).
  set leaf_driver [driver_inst $leaf]
  if {$leaf_driver ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
    set parent [[$leaf_driver findITerm A] getNet]
    set name [plain_name [$inst getName]_$pin]_clkbuf
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $macro_clock_buffer] $name]
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set leaf $net
  } else {
    $iterm connect $leaf
  }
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
# delayed at their roots to the mean register latency of clk_core. The mean
# is taken over the register clock pins, as the clock target measures it.
# Means over the worst path of each endpoint had read up to 60 ps later on
# clk_core, and clk_cfg was delayed that much too far.
proc mean_latencies {} {
  set sums {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend sums [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {clock values} $sums {
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Subtrees balanced on the trunk, each to the latest mean of its clock, in
# two passes as below
proc subtree_registers {inst} {
  set registers {}
  set pending [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$load findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [sta_pin_of $iterm]
      }
    }
  }
  return $registers
}
# Under each subtree root the builder makes one tree for the registers and
# another for the leaf gates, and does not count the gates' delay: in trial
# T4 the registers on lane 1's register tree arrived 40 ps before the ones
# behind its leaf gates. The children of each subtree root are balanced to
# the latest child mean, in two passes.
proc child_groups {inst} {
  set out_pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set groups {}
  foreach iterm [[[$inst findITerm $out_pin] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      dict set groups $load [subtree_registers $load]
    }
  }
  return $groups
}
set child_buffers 0
for {set pass 0} {$pass < 2} {incr pass} {
  foreach {owner inst} $subtree_roots {
    set means {}
    dict for {child pins} [child_groups $inst] {
      if {![llength $pins]} continue
      set values [lmap pin $pins {get_property $pin arrival_max_rise}]
      dict set means $child [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    if {[dict size $means] < 2} continue
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {child mean} $means {
      set count [expr {int(round(($latest - $mean) / $balance_buffer_delay))}]
      if {!$count} continue
      puts [format "cts: child %s of %s mean %.1f ps, %d balance buffers" [$child getName] [$inst getName] $mean $count]
      set input [$child findITerm [expr {[string match ICG* [[$child getMaster] getName]] ? "CLK" : "A"}]]
      lassign [$child getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name [plain_name [$child getName]]_child_${pass}_$index
        insert_buffer -buffer_cell $balance_buffer -net [[$input getNet] getName] -load_pins [list [sta_pin_of $input]] \
          -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
        incr child_buffers
      }
    }
  }
  connect_supplies
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
}
puts "cts: $child_buffers child balance buffers"

for {set pass 0} {$pass < 2} {incr pass} {
  foreach clock {clk_core clk_port} {
    set means {}
    foreach {owner inst} $subtree_roots {
      if {$owner ne $clock} continue
      set values [lmap pin [subtree_registers $inst] {get_property $pin arrival_max_rise}]
      if {![llength $values]} continue
      dict set means $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    if {![dict size $means]} continue
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {inst mean} $means {
      set count [expr {int(round(($latest - $mean) / $balance_buffer_delay))}]
      puts [format "cts: %s subtree %s mean %.1f ps, %d balance buffers" $clock [$inst getName] $mean $count]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      for {set index 0} {$index < $count} {incr index} {
        set name [plain_name [$inst getName]]_subtree_${pass}_$index
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $balance_buffer -net [[$input getNet] getName] -load_pins [list [sta_pin_of $input]] \
          -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
      }
    }
  }
  connect_supplies
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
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
# Leaf padding: a leaf net whose registers arrive early is delayed at its
# driver's input, so that its earliest register falls within the window
# below its clock's latest register, and its latest stays at or under it.
proc leaf_groups {} {
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_inst [$iterm getNet]]
    if {$driver eq "NULL"} continue
    dict lappend groups $driver [list [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]]
  }
  return $groups
}
set pad_buffers 0
for {set pass 0} {$pass < 2} {incr pass} {
  set groups [leaf_groups]
  set latest {}
  dict for {driver rows} $groups {
    foreach row $rows {
      lassign $row clock arrival
      if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
        dict set latest $clock $arrival
      }
    }
  }
  dict for {driver rows} $groups {
    set clock [lindex $rows 0 0]
    set values [lmap row $rows {lindex $row 1}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set top [dict get $latest $clock]
    set need [expr {int(ceil(($top - $leaf_window - $low) / $balance_buffer_delay))}]
    set room [expr {int(floor(($top - $high) / $balance_buffer_delay))}]
    set count [expr {min($need, $room)}]
    if {$count < 1} continue
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$driver findITerm A]
    } else {
      continue
    }
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name [plain_name [$driver getName]]_pad_${pass}_$index
      insert_buffer -buffer_cell $pad_buffer -net [[$input getNet] getName] -load_pins [list [sta_pin_of $input]] \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
      incr pad_buffers
    }
  }
  connect_supplies
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
}
puts "cts: $pad_buffers leaf padding buffers"

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/cts_tree.odb

# ----------------------------------------------------------------------------
# Repair after the trees
# ----------------------------------------------------------------------------
# scan_en is freed for the electrical repair, so that the test enables of
# the cloned gates, which join their original's scan_en branch, are buffered.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable]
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
