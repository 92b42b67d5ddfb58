# ============================================================================
# clock_trunks.tcl : clock trunks on the upper clock layers
# ============================================================================
# The tree stage puts a trunk buffer beside the pins of clk_core and
# clk_port, whose net runs to the subtree roots (flow/cts.tcl). The tree
# builder does not build those nets, so they get no rule of its own and the
# router takes them like any clock net over M4 to M7: on run P17's ECO layout
# clk_core's trunk ran 108 um on M5 of its 138 um, at about 19 ohm/um where
# M6 and M7 have 12, and lane 0's root gate read 34.9 ps of wire from the
# trunk buffer, which every register behind it inherits. This stage routes
# the trunk nets again on M6 and M7 alone, with every other wire in place
# (flow/reroute.tcl), and prints their loads' arrivals before it from the
# ECO stage's parasitics; the swap stage reads the arrivals after it.

source flow/load.tcl
read_stage eco
set ::clock_tree_built 1
read_constraints $func_sdc
prepare_placement
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# The SPEF comes from flow/extract.tcl on the ECO stage's database.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
set time_scale [expr {[sta::unit_scale time] / 1e-12}]

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------
# Each trunk clock's port net has one load, its trunk buffer, whose output
# net is the trunk.
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $lengths $layer]} { dict set lengths $layer 0 }
      dict set lengths $layer [expr {[dict get $lengths $layer] + max([$shape getDX], [$shape getDY])}]
    }
  }
  return [lsort -stride 2 -index 0 $lengths]
}
proc lengths_text {lengths} {
  set words {}
  dict for {layer length} $lengths { lappend words [format "%s %.1f um" $layer [um $length]] }
  return [join $words ", "]
}

set trunk_nets {}
set trunk_lines {}
foreach clock $clock_trunk_clocks {
  set port_net [[[block] findBTerm $clock] getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match ${clock}_trunk* [$buffer getName]]} {
    utl::error FLW 778 "$clock: the port net has [llength $loads] loads, and not one trunk buffer alone"
  }
  set net [[$buffer findITerm Y] getNet]
  lappend trunk_nets $net
  lappend trunk_lines "clock_trunks: $clock trunk [$net getName] from [$buffer getName] ([[$buffer getMaster] getName]), wire [lengths_text [wire_lengths $net]]"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    lappend trunk_lines [format "clock_trunks:   %s before: arrival %.1f ps, slew %.1f ps at SS" $name \
      [expr {[get_property $pin arrival_max_rise] * $time_scale}] [expr {[get_property $pin slew_max_rise] * $time_scale}]]
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The global router gives a clock net the clock layers, and in this session
# routes only the nets that have lost their wires: the trunks, and the nets
# that an earlier attempt put on the reroute file. The router counts a net
# of signal type CLOCK as a clock net, and one on that file would take the
# trunk layers too, so the stage stops on it.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layer_min-$clock_trunk_layer_max

set changed {}
foreach net $trunk_nets { dict set changed $net 1 }
set reroute_file $reports/clock_trunks_reroute.txt
if {[file exists $reroute_file]} {
  set file [open $reroute_file]
  foreach name [split [string trim [read $file]] \n] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 779 "reroute file names a net that the design does not have: $name"
    }
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 782 "reroute file names the clock net $name, which would take the trunk layers"
    }
    dict set changed $net 1
    puts "clock_trunks: $name is rerouted, as an earlier attempt asked"
  }
  close $file
}
set names {}
foreach net [dict keys $changed] {
  lappend names [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock_trunks: [dict size $changed] nets rerouted: [lsort $names]"

set route_tag clock_trunks
source flow/reroute.tcl

foreach net $trunk_nets {
  set lengths [wire_lengths $net]
  lappend trunk_lines "clock_trunks: [$net getName] after: wire [lengths_text $lengths]"
  dict for {layer length} $lengths {
    if {$layer ni [list $clock_trunk_layer_min $clock_trunk_layer_max] && $length > [dbu $clock_trunk_access]} {
      utl::error FLW 780 "[$net getName] has [format %.1f [um $length]] um on $layer after the route"
    }
  }
}
foreach line $trunk_lines { puts $line }
set file [open $reports/clock_trunks.txt w]
puts $file [join $trunk_lines \n]
close $file

connect_supplies
if {![design_is_routed]} {
  utl::error FLW 781 "nets are left unrouted"
}
report_design_area
write_stage clock_trunks
