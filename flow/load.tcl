# ============================================================================
# load.tcl : database, libraries, constraints and stage checks
# ============================================================================

source flow/settings.tcl

proc read_libraries {} {
  global corner_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corner_libs]
  dict for {corner files} $corner_libs {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

proc read_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
}

# A backslash in a name may only escape a bracket, a dot, a dollar or a
# slash. Any other escape stops the SPEF reader (STA-1670), which ended run
# P11 in its final stage, so every stage refuses one before writing.
proc check_names {} {
  set bad {}
  foreach object [concat [[block] getInsts] [[block] getNets]] {
    if {[regexp {\\[^\]\[.$/]} [$object getName]]} {
      lappend bad [$object getName]
    }
  }
  if {[llength $bad]} {
    utl::error FLW 709 "[llength $bad] names with a stray escape: [join [lrange $bad 0 4] {, }]"
  }
}

proc write_stage {stage} {
  global build_dir
  check_names
  write_db $build_dir/$stage.odb.partial
  file rename -force $build_dir/$stage.odb.partial $build_dir/$stage.odb
}

# Every object query in the SDC must find something, so a renamed port or a
# mistyped pattern stops the stage instead of dropping a constraint. An empty
# result is refused at the query, and a pattern that misses within a longer
# list shows as a "not found" warning in the captured log.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    utl::error FLW 701 "$sdc: $message"
  }
  set missing [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $log]
  if {[llength $missing]} {
    utl::error FLW 708 "$sdc: [llength $missing] queries match nothing: [join $missing {, }]"
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Wire parasitics, routing layers and cells kept from repair, for every stage
# that places or repairs
proc prepare_placement {} {
  global platform_dir signal_layer_min signal_layer_max clock_layer_min clock_layer_max dont_use_cells
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
  set_dont_use [get_lib_cells $dont_use_cells]
}

# New cells from placement and repair need their supplies.
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------
# An output driven straight by a tie cell carries no path.
proc tied_output {port} {
  global tie_low_cell tie_high_cell
  set net [[[block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in [list $tie_low_cell $tie_high_cell]} {
      return 1
    }
  }
  return 0
}

# An endpoint that check_setup lists is accepted only when a path delay bounds
# it, as on the reset synchronizers, whose inputs are unclocked ports, or when
# it is an output tied to a constant. After repair_timing, check_setup listed
# the 18 tied outputs (cfg_bresp, cfg_rresp, dec*_data[63:61], scan_out),
# which it had not listed after global placement.
proc check_endpoints {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set failures {}
  set bounded 0
  set constant 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq "unconstrained endpoints" || $section eq "unconstrained endpoint"} {
      set endpoint [get_pins -quiet $name]
      if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $name]
        if {[llength $endpoint] && [tied_output $name]} {
          incr constant
          continue
        }
      }
      set path_ends [find_timing_paths -to $endpoint -path_delay max]
      if {[llength $path_ends] && [[lindex $path_ends 0] is_path_delay]} {
        incr bounded
        continue
      }
    }
    lappend failures "$section: $name"
  }
  if {[llength $failures]} {
    puts [join $failures "\n"]
    utl::error FLW 702 "check_setup is not clean ([llength $failures] items)"
  }
  puts "check: every endpoint constrained ($bounded bounded by path delay only, $constant tied outputs)"
}

proc check_macros {} {
  global macro_orientations
  set core [[block] getCoreArea]
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 703 "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $macro_orientations} {
      utl::error FLW 704 "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 705 "macro $name lies outside the core"
    }
    foreach {other xl yl xh yh} $boxes {
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        utl::error FLW 706 "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "check: [llength [macros]] macros fixed, inside the core, oriented and apart"
}

# Before legalization the cells are off their rows, so only the grid itself
# and the logical supply connections are checked.
proc check_supplies {{legal 1}} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 707 "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "check: every supply pin on its net, grid connected"
}

# ----------------------------------------------------------------------------
# Scan chains and clock gates
# ----------------------------------------------------------------------------
# Index along a Hilbert curve of 2^order cells a side, for ordering by place
proc hilbert_index {order x y} {
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      set t $x
      set x $y
      set y $t
    }
  }
  return $index
}

# The clock net is followed back through gates and buffers to its port.
proc clock_port {net} {
  global clock_root_cache
  set start $net
  set seen {}
  while {1} {
    set key [$net getName]
    if {[info exists clock_root_cache($key)]} {
      set port $clock_root_cache($key)
      break
    }
    lappend seen $key
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      utl::error FLW 731 "clock net [$start getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::error FLW 732 "clock net [$start getName] ends at [$inst getName]"
    }
    set net [$input getNet]
  }
  foreach key $seen {
    set clock_root_cache($key) $port
  }
  return $port
}

# Group members are found by name: stage1 and stage2 of the two-flop
# synchronizers, chain[0] to chain[2] of the reset synchronizers.
proc group_key {name} {
  if {[regexp {^(.*)\.stage[12](.*)$} $name -> prefix suffix]} {
    return [list $prefix|$suffix [expr {[string match *.stage1* $name] ? 0 : 1}]]
  }
  if {[regexp {^(.*u_rst_[a-z_]+)\.chain\\?\[([0-2])\\?\](.*)$} $name -> prefix stage suffix]} {
    return [list $prefix|$suffix $stage]
  }
  return {}
}
