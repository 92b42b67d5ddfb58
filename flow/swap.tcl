# ============================================================================
# swap.tcl : threshold swap on the routed layout
# ============================================================================
# The last setup misses, and what it can of the slew misses, are mended here
# on the clock trunk stage's routed layout without new wires. RVT, LVT and
# SLVT cells share their footprint and pins, so a cell takes its SLVT twin in
# place and every wire stays as routed. Extracted parasitics are used
# throughout.

source flow/load.tcl
read_stage clock_trunks
set ::clock_tree_built 1
read_constraints $func_sdc
prepare_placement
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The SPEF comes from flow/extract.tcl. Extracting here would drop the
# router's patches from the database that this stage writes, and run P12's
# GDS then missed 29 M2 patches of the database.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/clock_trunks.spef
}

# Hold is judged with scan_en free, so that the flop-to-SI paths count too.
proc hold_slack {} {
  global scan_enable
  unset_case_analysis [get_ports $scan_enable]
  set slack [sta::worst_slack -min]
  set_case_analysis 0 [get_ports $scan_enable]
  return $slack
}

proc summary {label} {
  set line [format "swap %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [hold_slack]]
  puts $line
  return $line
}

set lines [list [summary before]]
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/swap_before_ends.rpt
set hold_floor [expr {min(0.0, [hold_slack])}]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each round takes the cells of every setup path at SS with less than the
# target slack, clock tree and macros left out, to SLVT. A swap that leaves hold worse than it was
# before the stage is undone, cell by cell along the new hold misses.
proc twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
    return ""
  }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  return [expr {[llength $cells] ? [get_name [lindex $cells 0]] : ""}]
}

# The path's pins run from the endpoint back to the clock source. The launch
# register's clock pin ends the data part.
proc path_cells {path} {
  global macro_clock_pins
  set cells {}
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} break
    set inst [$pin instance]
    set master [get_name [get_lib_cells -of_objects $inst]]
    if {[string match fakeregfile* $master]} {
      if {[get_property $pin lib_pin_name] in $macro_clock_pins} break
      continue
    }
    if {![string match ICG* $master] && ![string match DLL* $master]} {
      lappend cells [get_full_name $inst]
    }
    if {[get_property $pin is_register_clock]} break
  }
  return [lsort -unique $cells]
}

# Path objects go stale once a cell changes, so each round takes the names
# of the cells first.
proc failing_cells {delay slack} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $slack \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend names {*}[path_cells $path]
  }
  return [lsort -unique $names]
}

# ----------------------------------------------------------------------------
# Clock gates on the late branches
# ----------------------------------------------------------------------------
# The tree buffers are SLVT, while the clock gates take the flops' LVT. Each
# round takes every clock gate on the clock path of a sink of the insertion
# clocks that arrives later than the insertion ceiling at SS to its
# SLVT twin, which has the same footprint and pins, so no wire changes. The
# rounds stop once no register is later or no gate is left on the late
# paths. A round that leaves hold worse than before the stage is undone.
set time_scale [expr {[sta::unit_scale time] / 1e-12}]

# The sinks are those that target-clocks measures: flop and latch clock pins,
# and every clock pin of a macro, since all_registers finds a register
# file's read clock but not its write clock. Run P18's first sign-off read
# clk_core's latest sink at 352.8 ps on ct0's write clock, which the stage
# had not counted, against the 351.3 ps that the stage read.
proc insertion_sinks {clock} {
  set pins {}
  foreach option {-edge_triggered -level_sensitive} {
    foreach pin [all_registers -clock $clock $option -clock_pins] {
      dict set pins [get_full_name $pin] 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![get_property $pin is_clock]} continue
      set clocks [lmap c [get_property $pin clocks] {get_name $c}]
      if {$clock in $clocks} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $pins]
}

proc late_registers {clock ceiling} {
  global time_scale
  set late {}
  foreach name [insertion_sinks $clock] {
    set arrival [expr {[get_property [sta::find_pin $name] arrival_max_rise] * $time_scale}]
    if {$arrival > $ceiling} {
      lappend late $name
    }
  }
  return $late
}

proc latest_register {clock} {
  global time_scale
  set latest 0.0
  foreach name [insertion_sinks $clock] {
    set latest [expr {max($latest, [get_property [sta::find_pin $name] arrival_max_rise] * $time_scale)}]
  }
  return $latest
}

# The clock path runs from the register's clock pin back through the driver
# of each net, entering a gate at CLK and a buffer or inverter at A, up to
# the clock port.
proc clock_path_gates {pin_name} {
  set gates {}
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
    }
    set next ""
    foreach input {CLK A} {
      set term [$inst findITerm $input]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set next $term
        break
      }
    }
    if {$next eq ""} break
    set iterm $next
  }
  return $gates
}

set gate_swaps {}
foreach clock $swap_insertion_clocks {
  set before_latest [latest_register $clock]
  for {set round 1} {$round <= 4} {incr round} {
    set late [late_registers $clock $eco_insertion_ceiling]
    if {![llength $late]} break
    set gates {}
    foreach pin $late {
      foreach gate [clock_path_gates $pin] {
        if {![dict exists $gate_swaps $gate]} {
          dict set gates $gate 1
        }
      }
    }
    set round_swaps {}
    foreach gate [dict keys $gates] {
      set inst [get_cells $gate]
      set master [get_name [get_lib_cells -of_objects $inst]]
      set target [twin $master]
      if {$target eq ""} continue
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      dict set round_swaps $gate $master
    }
    if {![dict size $round_swaps]} {
      puts [format "swap: %s round %d, %d registers later than %.1f ps, no gate left to swap" \
              $clock $round [llength $late] $eco_insertion_ceiling]
      break
    }
    if {[hold_slack] < $hold_floor - 0.05} {
      dict for {gate master} $round_swaps {
        replace_cell [get_cells $gate] [lindex [get_lib_cells */$master] 0]
      }
      puts [format "swap: %s round %d undone, hold %.1f ps below %.1f ps" $clock $round [hold_slack] $hold_floor]
      break
    }
    set gate_swaps [dict merge $gate_swaps $round_swaps]
    puts [format "swap: %s round %d, %d registers later than %.1f ps, %d clock gates to SLVT, latest %.1f ps" \
            $clock $round [llength $late] $eco_insertion_ceiling [dict size $round_swaps] [latest_register $clock]]
  }
  set line [format "swap: %s clock gates to SLVT %d, latest register %.1f to %.1f ps at SS" \
              $clock [dict size $gate_swaps] $before_latest [latest_register $clock]]
  puts $line
  lappend lines $line
}

# Swaps go on until every path has 5 ps to spare, since sign-off extracts
# again.
set setup_target 5.0
set swapped {}
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
  set names [failing_cells max $setup_target]
  if {![llength $names]} break
  set count 0
  foreach name $names {
    if {[dict exists $swapped $name]} continue
    set inst [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $inst]]
    set target [twin $master]
    if {$target eq ""} continue
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    dict set swapped $name $master
    incr count
  }
  puts "swap: round $round, [llength $names] cells on failing paths, $count to SLVT"
  if {!$count} break

  set undone 0
  while {[hold_slack] < $hold_floor - 0.05} {
    unset_case_analysis [get_ports $scan_enable]
    set names [failing_cells min $hold_floor]
    set_case_analysis 0 [get_ports $scan_enable]
    set reverted 0
    foreach name $names {
      if {![dict exists $swapped $name] || [dict get $swapped $name] eq ""} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      dict set swapped $name ""
      incr reverted
    }
    incr undone $reverted
    if {!$reverted} break
  }
  puts "swap: round $round, $undone swaps undone for hold"
  lappend lines [summary "round $round"]
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# A pin over its slew limit has the net's driver taken to SLVT, which helps
# where the driver and not the wire sets the slew. A swap that gains less
# than 1 ps at the net's worst pin, or leaves hold worse than before the
# stage, is undone. On run P13's routed layout it took 4 drivers to SLVT
# and left 123 of 160 pins over the limit.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

proc pin_slew {name} {
  return [get_property [get_pins $name] slew_max]
}

# scan_en is freed, so that the test-enable nets are judged too.
unset_case_analysis [get_ports $scan_enable]
set violators [slew_violators]
set drivers {}
dict for {pin slew} $violators {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  if {$driver eq ""} continue
  dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin
}
set slew_swaps 0
dict for {name pins} $drivers {
  if {[dict exists $swapped $name] && [dict get $swapped $name] ne ""} continue
  set inst [get_cells $name]
  set master [get_name [get_lib_cells -of_objects $inst]]
  if {[string match ICG* $master] || [string match DLL* $master]} continue
  set target [twin $master]
  if {$target eq ""} continue
  set before [lmap pin $pins {pin_slew $pin}]
  replace_cell $inst [lindex [get_lib_cells */$target] 0]
  set after [lmap pin $pins {pin_slew $pin}]
  if {[tcl::mathfunc::max {*}$after] >= [tcl::mathfunc::max {*}$before] - 1.0} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    continue
  }
  dict set swapped $name $master
  incr slew_swaps
}
set remaining [dict size [slew_violators]]
set_case_analysis 0 [get_ports $scan_enable]
puts "swap: [dict size $violators] pins over the slew limit on [dict size $drivers] nets, $slew_swaps drivers to SLVT, $remaining pins left"
lappend lines "swap: [dict size $violators] pins over the slew limit, $slew_swaps drivers to SLVT, $remaining pins left"

set undone 0
while {[hold_slack] < $hold_floor - 0.05} {
  unset_case_analysis [get_ports $scan_enable]
  set names [failing_cells min $hold_floor]
  set_case_analysis 0 [get_ports $scan_enable]
  set reverted 0
  foreach name $names {
    if {![dict exists $swapped $name] || [dict get $swapped $name] eq ""} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
    dict set swapped $name ""
    incr reverted
  }
  incr undone $reverted
  if {!$reverted} break
}
puts "swap: $undone swaps undone for hold after the slew swaps"

set kept [dict size [dict filter $swapped value ?*]]
puts "swap: $kept cells taken to SLVT, and [dict size $gate_swaps] clock gates"
lappend lines "swap: $kept cells taken to SLVT, and [dict size $gate_swaps] clock gates"
lappend lines [summary after]
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/swap_after_ends.rpt

set file [open $reports/swap_summary.txt w]
puts $file [join $lines "\n"]
close $file

write_stage swap
