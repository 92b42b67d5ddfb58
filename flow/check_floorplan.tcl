# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Reads CHECK_DB, applies CHECK_CASE if one is named (a deliberately damaged
# input), and exits non-zero on any failed target.

source flow/load.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  set dx [expr {min($axh, $bxh) - max($axl, $bxl)}]
  set dy [expr {min($ayh, $byh) - max($ayl, $byl)}]
  return [expr {$dx > 1e-6 && $dy > 1e-6 ? $dx * $dy : 0.0}]
}

set tolerance 0.001
set m4_tracks [[[block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]

# Edge macros stand half an M4 track off the core edge, so that their pins
# lie on the tracks.
set edge_tolerance 0.048
lassign [box_um [[block] getCoreArea]] core_xl core_yl core_xh core_yh
lassign [box_um [[block] getDieArea]] die_xl die_yl die_xh die_yh
set core_w [expr {$core_xh - $core_xl}]
set core_h [expr {$core_yh - $core_yl}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set aspect [expr {max($core_w, $core_h) / min($core_w, $core_h)}]
lassign $core_aspect_range aspect_min aspect_max
result [expr {$aspect >= $aspect_min - $tolerance && $aspect <= $aspect_max + $tolerance}] outline_aspect \
  [format "core %.2f x %.2f um, aspect %.3f (target %s to %s)" $core_w $core_h $aspect $aspect_min $aspect_max]

set synth_property [odb::dbDoubleProperty_find [block] synth_area_um2]
if {$synth_property eq "NULL"} {
  result 0 start_utilization "the database holds no synthesized area"
} else {
  set start [expr {[$synth_property getValue] / ($core_w * $core_h)}]
  set fixed [expr {[llength $core_size] > 0}]
  result [expr {$fixed || abs($start - $core_utilization) <= 0.01}] start_utilization \
    [format "%.3f of the core (target %.2f%s)" $start $core_utilization [expr {$fixed ? ", outline fixed" : ""}]]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
result [expr {$placed <= $placed_utilization_max}] placed_utilization \
  [format "%.3f of the core, cells %.1f um2, macros %.1f um2 (at most %.2f)" \
     $placed $cell_area $macro_area $placed_utilization_max]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set roles {}
foreach inst [macros] {
  set property [odb::dbStringProperty_find $inst macro_role]
  set role [expr {$property eq "NULL" ? "" : [$property getValue]}]
  set box [box_um [$inst getBBox]]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [um [[$iterm getBBox] xMin]]
    }
  }
  lassign $box xl yl xh yh
  set pins [expr {[tcl::mathfunc::max {*}$pin_x] < ($xl + $xh) / 2 ? "west" : "east"}]
  dict set roles $role [list $inst $box $pins]

  set orient [$inst getOrient]
  result [expr {$orient in $macro_orientations}] macro_orientation "[$inst getName] $orient"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macro_fixed \
    "[$inst getName] [$inst getPlacementStatus]"

  set off_grid 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    if {[expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] ni $m4_tracks} {
      incr off_grid
    }
  }
  result [expr {$off_grid == 0}] macro_pins_on_grid "[$inst getName] $off_grid signal pins off the M4 tracks"
}

dict for {role spec} $macro_roles {
  lassign $spec pattern edge x_fraction orientation
  if {![dict exists $roles $role]} {
    result 0 macro_role "$role has no macro"
    continue
  }
  lassign [dict get $roles $role] inst box pins
  lassign $box xl yl xh yh
  switch $edge {
    north  { set ok [expr {abs($yh - $core_yh) <= $edge_tolerance}] }
    south  { set ok [expr {abs($yl - $core_yl) <= $edge_tolerance}] }
    centre {
      set ok [expr {abs(($yl + $yh) / 2 - ($core_yl + $core_yh) / 2) <= 0.1 * $core_h &&
                    abs(($xl + $xh) / 2 - ($core_xl + $core_xh) / 2) <= 0.1 * $core_w}]
    }
  }
  result $ok macro_edge "$role [$inst getName] [expr {$edge eq "centre" ? "in the centre" : "on the $edge edge"}]"
}

foreach lane {0 1} {
  if {![dict exists $roles xt${lane}a] || ![dict exists $roles xt${lane}b] || ![dict exists $roles ct$lane]} continue
  lassign [dict get $roles xt${lane}a] - a_box a_pins
  lassign [dict get $roles xt${lane}b] - b_box b_pins
  lassign [dict get $roles ct$lane] - c_box
  result [expr {$a_pins eq "east" && $b_pins eq "west" && [lindex $a_box 2] < [lindex $b_box 0]}] \
    macro_pins_facing "xt${lane}a pins $a_pins, xt${lane}b pins $b_pins, lookup logic between them"
  result [expr {[lindex $c_box 0] > [lindex $b_box 2]}] macro_credit_copy "ct$lane east of xt${lane}b"
}
if {[dict exists $roles xt0a] && [dict exists $roles xt1a]} {
  set mirrored 1
  foreach {north south} {xt0a xt1a xt0b xt1b ct0 ct1} {
    if {abs([lindex [dict get $roles $north] 1 0] - [lindex [dict get $roles $south] 1 0]) > $tolerance} {
      set mirrored 0
    }
  }
  result $mirrored macro_mirrored "lane 1 macros sit below lane 0 macros"
}

# ----------------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------------
set hard {}
set soft {}
foreach blockage [[block] getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_um [$blockage getBBox]]
  } else {
    lappend hard [box_um [$blockage getBBox]]
  }
}
set buffer_master [[ord::get_db] findMaster $hold_buffer_cell]
set buffer_area [expr {[um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
set site_width [um [[[lindex [[block] getRows] 0] getSite] getWidth]]
set zone_gap [expr {(ceil([um [[[ord::get_db] findMaster $tap_cell] getWidth]] / $site_width) + 1) * $site_width}]

foreach inst [macros] {
  lassign [box_um [$inst getBBox]] xl yl xh yh
  set halo [list [expr {max($xl - $macro_halo, $core_xl)}] [expr {max($yl - $macro_halo, $core_yl)}] \
                 [expr {min($xh + $macro_halo, $core_xh)}] [expr {min($yh + $macro_halo, $core_yh)}]]
  set covered 0
  foreach box $hard {
    if {abs([overlap $box $halo] - [overlap $halo $halo]) < 1e-3} { set covered 1 }
  }
  result $covered macro_halo "[$inst getName] hard halo of $macro_halo um"

  set inputs 0
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { incr inputs }
    lappend pin_x [um [[$iterm getBBox] xMin]]
  }
  set need [expr {$hold_buffers_per_pin * $inputs * $buffer_area / (($yh - $yl) * $hold_zone_density)}]
  set west [expr {[tcl::mathfunc::max {*}$pin_x] < ($xl + $xh) / 2}]
  set zone [expr {$west ? [list [expr {$xl - $macro_halo - $zone_gap - $need}] $yl [expr {$xl - $macro_halo - $zone_gap}] $yh]
                        : [list [expr {$xh + $macro_halo + $zone_gap}] $yl [expr {$xh + $macro_halo + $zone_gap + $need}] $yh]}]
  set zone_area [overlap $zone $zone]
  set found 0
  foreach box [concat $hard $soft] {
    if {[overlap $box $zone] >= $zone_area - 1e-3} { set found 1 }
  }
  result $found hold_zone [format "%s %.2f um beside its %s pins for %d inputs" \
    [$inst getName] $need [expr {$west ? "west" : "east"}] $inputs]
  dict set zones [$inst getName] [list $halo $zone $zone_area]
}

set intruders 0
dict for {name spec} $zones {
  lassign $spec halo zone zone_area
  set used 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    if {[overlap $box $halo] > 0 && [$master getType] ne "CORE_WELLTAP" && [$master getType] ne "ENDCAP"} {
      incr intruders
    }
    if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set used [expr {$used + [overlap $box $zone]}]
    }
  }
  result [expr {$used <= $hold_zone_fill_max * $zone_area}] hold_zone_free \
    [format "%s zone %.1f%% filled (at most %.0f%%)" $name [expr {100 * $used / $zone_area}] [expr {100 * $hold_zone_fill_max}]]
}
result [expr {$intruders == 0}] halo_free "$intruders cells inside macro halos"

set short_rows 0
foreach row [[block] getRows] {
  if {[um [[$row getBBox] dx]] < $row_min_width - $tolerance} { incr short_rows }
}
result [expr {$short_rows == 0}] row_width "$short_rows rows narrower than $row_min_width um"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set wrong {}
set unplaced 0
set pin_layers {}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  dict for {side groups} $pin_edges {
    foreach {pattern share} $groups {
      if {$edge eq "" && [string match $pattern $name]} { set edge $side }
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    incr unplaced
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] xl yl xh yh
      dict set pin_layers [[$box getTechLayer] getName] 1
      set side [expr {abs($xl - $die_xl) < $tolerance ? "west" :
                      abs($xh - $die_xh) < $tolerance ? "east" :
                      abs($yl - $die_yl) < $tolerance ? "south" :
                      abs($yh - $die_yh) < $tolerance ? "north" : "inside"}]
      if {$side ne $edge} { lappend wrong "$name on $side, wanted [expr {$edge eq "" ? "none" : $edge}]" }
    }
  }
}
result [expr {[llength $wrong] == 0 && $unplaced == 0}] pin_edges \
  "[llength $wrong] pins off their edge, $unplaced unplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
lassign $scan_swap plain_cell scan_cell
set scan_enable_net [[[block] findBTerm $scan_enable] getNet]

# repair_design buffers scan_en, so a test enable is followed back through
# buffers to the port.
set enable_nets [dict create [$scan_enable_net getName] 1]
proc on_scan_enable {net} {
  global enable_nets
  if {$net eq "NULL"} { return 0 }
  set name [$net getName]
  if {[dict exists $enable_nets $name]} { return [dict get $enable_nets $name] }
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [on_scan_enable [[$inst findITerm A] getNet]]
    }
  }
  dict set enable_nets $name $found
  return $found
}
set scan_flops 0
set plain_flops {}
set loose {}
set gates_off {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match $gate_master_pattern [$master getName]]} {
    if {![on_scan_enable [[$inst findITerm SE] getNet]]} { lappend gates_off [$inst getName] }
    continue
  }
  if {[$master getName] eq $lockup_cell} continue
  if {![string match ${scan_cell}_* [$master getName]]} {
    lappend plain_flops [$inst getName]
    continue
  }
  incr scan_flops
  if {![on_scan_enable [[$inst findITerm SE] getNet]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
result [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] scan_flops \
  "$scan_flops scan flops, [llength $plain_flops] without scan[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 4]" : ""}]"
result [expr {[llength $loose] == 0}] scan_enable "[llength $loose] scan flops with SE off scan_en or SI open"
result [expr {[llength $gates_off] == 0}] gate_test_enable "[llength $gates_off] clock gates with SE off scan_en"

# Each chain is followed from scan_in through buffers, flops and lockup
# latches to scan_out. A change of clock tree must pass a lockup latch, and
# a chain must not end on a synchronizer stage that feeds another stage.
proc chain_successors {net} {
  global scan_cell lockup_cell
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ${scan_cell}_* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq $lockup_cell && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set last_stage {}
foreach inst [[block] getInsts] {
  if {![string match ${scan_cell}_* [[$inst getMaster] getName]]} continue
  set key [group_key [$inst getName]]
  if {$key eq ""} continue
  lassign $key group stage
  if {![dict exists $last_stage $group] || [dict get $last_stage $group] < $stage} {
    dict set last_stage $group $stage
  }
}

set chain_faults {}
set chained 0
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [[block] findBTerm scan_in\[$index\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] open"
    continue
  }
  set net [$bterm getNet]
  set domain ""
  set latch_seen 0
  set length 0
  set last ""
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index forks or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at $object" }
      break
    }
    if {$kind eq "latch"} {
      set latch_seen 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set flop_domain [clock_port [[$object findITerm CLK] getNet]]
    if {$domain ne "" && $flop_domain ne $domain && !$latch_seen} {
      lappend chain_faults "chain $index passes from $domain to $flop_domain without a lockup at [$object getName]"
    }
    if {[info exists visited([$object getName])]} {
      lappend chain_faults "chain $index visits [$object getName] twice"
      break
    }
    set visited([$object getName]) 1
    set domain $flop_domain
    set latch_seen 0
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$last ne ""} {
    set key [group_key [$last getName]]
    if {$key ne "" && [lindex $key 1] < [dict get $last_stage [lindex $key 0]]} {
      lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
    }
  }
  lappend lengths $length
  incr chained $length
}
result [expr {[llength $chain_faults] == 0 && $chained == $scan_flops}] scan_chains \
  "$scan_chains chains of [join $lengths {, }] flops, $chained of $scan_flops flops chained[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set limits [read [open signoff/tacora_trk.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
result [expr {$signal_layer_min eq "M2" && $signal_layer_max eq $top_layer}] routing_layers \
  "signals on $signal_layer_min to $signal_layer_max, specification top layer $top_layer"

set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $signal_layer_min] getRoutingLevel]
set highest [[$tech findLayer $signal_layer_max] getRoutingLevel]
set outside {}
foreach layer [dict keys $pin_layers] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $lowest || $level > $highest} { lappend outside $layer }
}
result [expr {[llength $outside] == 0}] pin_layers "pins on [lsort [dict keys $pin_layers]]"

set high_wires 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $highest} { incr high_wires }
  }
}
result [expr {$high_wires == 0}] signal_wires "$high_wires signal wire shapes above $signal_layer_max"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
