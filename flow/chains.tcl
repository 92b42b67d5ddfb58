# ============================================================================
# chains.tcl : scan chain stitching by location
# ============================================================================
# Flops are ordered along a Hilbert curve over the core, domain after domain,
# and cut into chains of equal length. A chain that passes from one clock tree
# to another gets a lockup latch on the launching side. Synchronizer stages
# stay together in their own order, so a first stage feeds only its second
# stage and never ends a chain.
#
# The chains are stitched on the legalized global placement, ahead of the
# placement stage, so that its repair buffers and sizes the chain nets along
# with the rest and CI can stop here.

source flow/load.tcl
read_stage gpl
read_constraints $func_sdc
prepare_placement

lassign $scan_swap plain_cell scan_cell
set chain_count 0
foreach bterm [[block] getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chain_count
  }
}
if {$chain_count != $scan_chains} {
  utl::error FLW 730 "$chain_count scan_in ports, $scan_chains chains wanted"
}

set flops {}
foreach inst [[block] getInsts] {
  if {[string match ${scan_cell}_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# ----------------------------------------------------------------------------
# Units: single flops and synchronizer groups
# ----------------------------------------------------------------------------
array set group_members {}
array set unit_of {}
set units {}
foreach inst $flops {
  set name [$inst getName]
  set key [group_key $name]
  if {$key eq ""} {
    lappend units [list $inst]
    continue
  }
  lassign $key group stage
  lappend group_members($group) [list $stage $inst]
}
set groups 0
foreach group [array names group_members] {
  set members [lmap member [lsort -integer -index 0 $group_members($group)] {lindex $member 1}]
  lappend units $members
  incr groups
}
puts "chains: [llength $flops] scan flops, $groups synchronizer groups kept in order"

# ----------------------------------------------------------------------------
# Order along a Hilbert curve, domain by domain
# ----------------------------------------------------------------------------
set core [[block] getCoreArea]
set curve_order 10
set cells_per_side [expr {1 << $curve_order}]
set step [expr {max([$core dx], [$core dy]) / double($cells_per_side) + 1}]
set domain_order {clk_port clk_core clk_cfg}
array set ordered {}
foreach domain $domain_order {
  set ordered($domain) {}
}
foreach unit $units {
  set lead [lindex $unit 0]
  set domain [clock_port [[$lead findITerm CLK] getNet]]
  foreach member $unit {
    if {[clock_port [[$member findITerm CLK] getNet]] ne $domain} {
      utl::error FLW 733 "synchronizer [$member getName] is clocked apart from [$lead getName]"
    }
  }
  if {$domain ni $domain_order} {
    utl::error FLW 734 "flop [$lead getName] is clocked from $domain"
  }
  lassign [$lead getLocation] x y
  set index [hilbert_index $curve_order \
    [expr {int(($x - [$core xMin]) / $step)}] [expr {int(($y - [$core yMin]) / $step)}]]
  lappend ordered($domain) [list $index $domain $unit]
}
# The curve starts and ends on the south edge, so every second domain runs it
# backwards and a chain that passes between domains takes a short step.
set sequence {}
set direction -increasing
foreach domain $domain_order {
  puts "chains: $domain [llength $ordered($domain)] units"
  lappend sequence {*}[lsort -integer $direction -index 0 $ordered($domain)]
  set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
}

# ----------------------------------------------------------------------------
# Cut into chains of equal length
# ----------------------------------------------------------------------------
set chains {}
set chain {}
set placed 0
set total [llength $flops]
foreach entry $sequence {
  lassign $entry index domain unit
  foreach member $unit {
    lappend chain [list $member $domain]
  }
  incr placed [llength $unit]
  set target [expr {round(double($total) * ([llength $chains] + 1) / $chain_count)}]
  if {$placed >= $target && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A buffer at each scan port, because every switching port is buffered.
# The port net of scan_out was held by a tie cell until now.
set latch_master  [[ord::get_db] findMaster $lockup_cell]
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
file mkdir $build_dir/reports
set order_file [open $build_dir/reports/chain_order.txt w]
set summary {}
set latches_total 0

proc place_between {inst first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $inst setPlacementStatus PLACED
}

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]

  set in_bterm [[block] findBTerm scan_in\[$index\]]
  set in_buffer [odb::dbInst_create [block] $buffer_master scan_in_buffer_$index]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create [block] scan_in_$index]
    $in_bterm connect $in_net
  }
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create [block] scan_in_buffered_$index]
  [$in_buffer findITerm Y] connect $previous
  place_beside $in_buffer [lindex $chain 0 0]

  set previous_domain [lindex $chain 0 1]
  set previous_flop ""
  set latches 0
  set position 0
  foreach link $chain {
    lassign $link flop domain
    if {$domain ne $previous_domain && $previous_flop ne ""} {
      set latch [odb::dbInst_create [block] $latch_master scan_lockup_${index}_$latches]
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create [block] scan_lockup_${index}_${latches}_q]
      [$latch findITerm Q] connect $previous
      place_between $latch $previous_flop $flop
      puts $order_file "$index $position [$latch getName] $lockup_cell"
      incr position
      incr latches
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $order_file "$index $position [$flop getName] [[$flop getMaster] getName]"
    incr position
    set previous [[$flop findITerm QN] getNet]
    set previous_flop $flop
    set previous_domain $domain
  }

  set out_bterm [[block] findBTerm scan_out\[$index\]]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {[[$tie getMaster] getName] ni [list $tie_low_cell $tie_high_cell]} {
        utl::error FLW 735 "scan_out\[$index\] is driven by [$tie getName]"
      }
      odb::dbInst_destroy $tie
    }
  }
  set out_buffer [odb::dbInst_create [block] $buffer_master scan_out_buffer_$index]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_beside $out_buffer $previous_flop

  set first [lindex $chain 0 0]
  set line [format "chain %d flops %d latches %d first %s last %s" \
    $index [llength $chain] $latches [$first getName] [$previous_flop getName]]
  puts "chains: $line"
  lappend summary $line
  incr latches_total $latches
}
close $order_file
set summary_file [open $build_dir/reports/chains.txt w]
puts $summary_file [join $summary "\n"]
close $summary_file

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every scan flop takes SI from another cell, and no chain ends on a
# synchronizer stage that feeds another stage.
set linked 0
foreach inst $flops {
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] eq [[$inst findITerm QN] getNet]} {
    utl::error FLW 736 "[$inst getName] still takes SI from its own QN"
  }
  incr linked
}
foreach chain $chains {
  set last [lindex $chain end 0]
  set key [group_key [$last getName]]
  if {$key ne ""} {
    set group [lindex $key 0]
    set members [lsort -integer -index 0 $group_members($group)]
    if {[lindex $members end 1] ne $last} {
      utl::error FLW 737 "a chain ends on synchronizer stage [$last getName]"
    }
  }
}
puts "chains: $linked flops on $chain_count chains, $latches_total lockup latches"

connect_supplies
detailed_placement -max_displacement $max_displacement
check_placement -verbose
check_supplies

write_stage chains
write_verilog -remove_cells $physical_cells $build_dir/chains.v
