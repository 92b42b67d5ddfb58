# ============================================================================
# eco.tcl : electrical ECO on the routed layout
# ============================================================================
# Routed wires of the nets with the most loads read more slew than their
# global-route estimate, so a few far loads of such a net end over the slew
# limit after the detailed route, where the electrical repair of the
# global-route stage cannot see them (run P15: 13 B2 pins of one net, up to
# 328.7 ps against 320 ps at SS). This stage reads the extracted parasitics
# of the routed layout, and for each net with a pin over the limit puts the
# loads nearer to those pins than to the driver behind a buffer of their own.
# Only the new buffers are placed, only the split nets lose their wires, and
# the detailed router sees guides on those nets alone, so every other wire
# stays as routed.

source flow/load.tcl
read_stage $eco_input
set ::clock_tree_built 1
read_constraints $func_sdc
prepare_placement
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# The SPEF comes from flow/extract.tcl on the routed database. Extracting in
# this session would drop the router's patches from the database it writes.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_input.spef
}

# ----------------------------------------------------------------------------
# Slew violators
# ----------------------------------------------------------------------------
# With scan_en free, the pins of both modes are counted. Every line of the
# report that names a violation must parse, or the stage stops.
proc slew_violators {} {
  global scan_enable
  unset_case_analysis [get_ports $scan_enable]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set_case_analysis 0 [get_ports $scan_enable]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} \
            $line -> pin limit slew slack]} {
      utl::error FLW 760 "unparsed slew report line: $line"
    }
    if {![dict exists $pins $pin] || $slew > [dict get $pins $pin]} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Shift skew at the tree roots
# ----------------------------------------------------------------------------
# In shift the four trees are one clock, so its skew runs from the earliest
# register of any tree to the latest, which are clk_core's (run P15: clk_cfg's
# earliest at 280.1 ps and clk_core's latest at 367.8 ps at SS, 87.7 ps). A
# tree whose earliest register is too early for that is delayed at its root
# chain, the single-load buffers from its clock pin, by taking those buffers
# to a slower threshold voltage one step at a time from the pin, until its
# earliest register is within the shift skew target of the latest. The
# cells keep their footprint and pins, so no wire changes, and the arrivals
# are measured on the extracted parasitics. No step may take the tree's
# latest register past the insertion ceiling.
set time_scale [expr {[sta::unit_scale time] / 1e-12}]

# Flop, latch and macro clock pins, by clock
proc clock_sinks {} {
  set sinks {}
  set pins [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]]
  foreach inst [macros] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
  return $sinks
}

proc spread {pins} {
  global time_scale
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [expr {[get_property $pin arrival_max_rise] * $time_scale}]
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
  }
  return [list $low $high]
}

# Buffers with one load each, from the clock's pin down
proc root_chain {clock} {
  set chain {}
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set net [[[block] findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} break
    lappend chain $inst
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
    }
    set net $next
  }
  return $chain
}

proc slower_flavour {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} {
    return ""
  }
  set target ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]
  return [expr {[llength [get_lib_cells -quiet */$target]] ? $target : ""}]
}

set sinks [clock_sinks]
set latest 0.0
dict for {clock pins} $sinks {
  lassign [spread $pins] low high
  dict set spreads $clock [list $low $high]
  if {$high > $latest} {
    set latest $high
    set latest_clock $clock
  }
}
proc shift_skew {} {
  global spreads latest
  set low $latest
  dict for {clock range} $spreads { set low [expr {min($low, [lindex $range 0])}] }
  return [expr {$latest - $low}]
}
# A root delay moves hold between trees, so a step that takes the worst hold
# slack, with scan_en free, below the lesser of zero and its value before the
# stage is refused.
proc hold_slack {} {
  global scan_enable
  unset_case_analysis [get_ports $scan_enable]
  set slack [sta::worst_slack -min]
  set_case_analysis 0 [get_ports $scan_enable]
  return $slack
}
set hold_before [hold_slack]
set hold_floor [expr {min(0.0, $hold_before)}]

set root_lines {}
lappend root_lines [format "eco: shift skew before %.1f ps at SS (latest %.1f ps on %s), worst hold %.1f ps" \
  [shift_skew] $latest $latest_clock $hold_before]
foreach clock $eco_root_delay_clocks {
  lassign [dict get $spreads $clock] low high
  set floor [expr {$latest - $eco_shift_skew_target}]
  set steps 0
  foreach inst [root_chain $clock] {
    while {$low < $floor} {
      set master [[$inst getMaster] getName]
      set target [slower_flavour $master]
      if {$target eq ""} break
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
      lassign [spread [dict get $sinks $clock]] new_low new_high
      if {$new_high > $eco_insertion_ceiling} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
        lappend root_lines [format "eco: %s %s to %s refused, latest register at %.1f ps" $clock [$inst getName] $target $new_high]
        break
      }
      set hold [hold_slack]
      if {$hold < $hold_floor - 0.05} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
        lappend root_lines [format "eco: %s %s to %s refused, worst hold %.1f ps" $clock [$inst getName] $target $hold]
        break
      }
      lappend root_lines [format "eco: %s %s from %s to %s: earliest %.1f to %.1f ps, latest %.1f to %.1f ps" \
        $clock [$inst getName] $master $target $low $new_low $high $new_high]
      set low $new_low
      set high $new_high
      incr steps
    }
    if {$low >= $floor} break
  }
  dict set spreads $clock [list $low $high]
  lappend root_lines [format "eco: %s earliest %.1f ps against a floor of %.1f ps after %d steps" $clock $low $floor $steps]
}
lappend root_lines [format "eco: shift skew after %.1f ps at SS, worst hold %.1f ps" [shift_skew] [hold_slack]]
foreach line $root_lines { puts $line }
set file [open $reports/eco_roots.txt w]
puts $file [join $root_lines \n]
close $file

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set before [slew_violators]
set worst 0.0
dict for {pin slew} $before { set worst [expr {max($worst, $slew)}] }
puts [format "eco: %d pins over the slew limit before, worst %.1f" [dict size $before] $worst]
set file [open $reports/eco_slew_before.txt w]
dict for {pin slew} $before { puts $file "$pin $slew" }
close $file

# Violating pins by net
set net_pins {}
set net_objects {}
set pin_objects {}
dict for {pin slew} $before {
  set pin_object [sta::find_pin $pin]
  if {$pin_object eq "NULL" || $pin_object eq ""} {
    utl::error FLW 764 "slew report names a pin that the design does not have: $pin"
  }
  dict set pin_objects $pin $pin_object
  set net [get_nets -of_objects $pin_object]
  dict lappend net_pins [get_full_name $net] $pin
  dict set net_objects [get_full_name $net] $net
}

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------
# Fillers make room for the buffers; they are placed again at the end.
remove_fillers
set changed {}
set index 0
foreach net_name [lsort [dict keys $net_pins]] {
  set net_object [dict get $net_objects $net_name]
  set net [sta::sta_to_db_net $net_object]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    utl::error FLW 761 "$net_name: slew violators on a net without a cell driver"
  }
  set driver_at [inst_centre [$driver getInst]]

  # The centre of the loads over the limit, or of every load where the
  # driver's own pin is over it
  set over {}
  foreach pin [dict get $net_pins $net_name] {
    set iterm [sta::sta_to_db_pin [dict get $pin_objects $pin]]
    if {[$iterm isOutputSignal]} {
      set over {}
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} { lappend over $load }
      }
      break
    }
    lappend over $iterm
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $over {
    lassign [inst_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $net_pins $net_name]]
  set centre [list [expr {$sum_x / [llength $over]}] [expr {$sum_y / [llength $over]}]]

  # The loads nearer to the violators' centre than to the driver
  set far {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects $net_object] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} continue
    set at [inst_centre [$iterm getInst]]
    if {[distance $at $centre] < [distance $at $driver_at]} {
      lappend far $pin
      incr sum_x [lindex $at 0]
      incr sum_y [lindex $at 1]
    }
  }
  if {[llength $far] == 0} {
    utl::error FLW 763 "$net_name: no load lies nearer to the pins over the limit than to the driver"
  }
  set location [list [um [expr {$sum_x / [llength $far]}]] [um [expr {$sum_y / [llength $far]}]]]
  set loads [expr {[llength [$net getITerms]] - 1}]
  insert_buffer -buffer_cell $eco_buffer -net $net_object -load_pins $far \
    -location $location -buffer_name eco_slew_buf_$index -net_name eco_slew_net_$index
  puts "eco: $net_name ($loads loads, $count over the limit): [llength $far] loads behind eco_slew_buf_$index at $location"
  dict set changed $net 1
  incr index
}
connect_supplies

# Only the new buffers move: every other cell is locked while they are
# legalized.
set locked {}
foreach inst [[block] getInsts] {
  if {[string match eco_slew_buf_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A site of padding on each side of a new buffer keeps its neighbours' pin
# access as it was routed.
set_placement_padding -instances [get_cells eco_slew_buf_*] -left $eco_padding -right $eco_padding
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [[block] getInsts] {
  if {![string match eco_slew_buf_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts "eco: [$inst getName] placed at [um $x] [um $y]"
}

# Nets named in the reroute file by an earlier attempt lose their wires too.
set reroute_file $reports/eco_reroute.txt
if {[file exists $reroute_file]} {
  set file [open $reroute_file]
  foreach name [split [string trim [read $file]] \n] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 770 "reroute file names a net that the design does not have: $name"
    }
    dict set changed $net 1
    puts "eco: $name is rerouted, as an earlier attempt asked"
  }
  close $file
}

# The split nets and the new ones lose their wires.
foreach inst [[block] getInsts] {
  if {![string match eco_slew_buf_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed $net 1 }
  }
}
set names {}
foreach net [dict keys $changed] {
  lappend names [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets rerouted: [lsort $names]"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# flow/reroute.tcl routes the changed nets, with every other wire in place.
set route_tag eco
source flow/reroute.tcl


set_placement_padding -instances [get_cells eco_slew_buf_*] -left 0 -right 0
filler_placement $filler_cells
connect_supplies
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 762 "nets are left unrouted"
}
report_design_area
write_stage eco
