# ============================================================================
# views_timing.tcl : Liberty timing model of the block at one corner
# ============================================================================
# With both corners in one session, write_timing_model gave the fast model
# the slow clock-to-output delays, so each mode and corner is written by a
# session of its own that reads only that corner's libraries.

source flow/load.tcl
set views_dir  $::env(VIEWS_DIR)
set parasitics $::env(VIEWS_PARASITICS)
set mode       $::env(VIEWS_MODE)
set corner     $::env(VIEWS_CORNER)
set model_name ${design_name}_${mode}_[string tolower $corner]

source $platform_dir/liberty_suppressions.tcl
foreach flavour $repair_vt_flavours {
  foreach {family release} $cell_families {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      utl::error FLW 723 "$family $flavour has [llength $files] libraries at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $macro_lib
read_db $::env(VIEWS_DB)

# ----------------------------------------------------------------------------
# Parasitics and clocks
# ----------------------------------------------------------------------------
# The final database has its clock trees, so the port budgets count from the
# propagated clock arrival. A placement trial keeps ideal clocks.
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $views_dir/${design_name}_[string tolower $corner].spef
  set ::clock_tree_built 1
}
read_constraints $::env(VIEWS_SDC)
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clock gates in shift
# ----------------------------------------------------------------------------
# OpenSTA passes no rising edge through a clock gate whose SE pin is held at
# 1, so with scan_en held at its port every register behind a gate is left
# unclocked in shift: run P18's shift models had no arc on any scan_in or
# scan_out pin, and the shift clock's mean arrival left out the gated
# registers. In shift the case value therefore moves from the port to the
# SE pins of the scan flops, the only other loads of scan_en, and the gates'
# SE pins follow the port, which leaves the gates open in timing as they are
# in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable]
  set scan_pins {}
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend scan_pins [sta::find_pin "[$inst getName]/SE"]
  }
  if {![llength $scan_pins]} {
    utl::error FLW 775 "shift: no scan flop SE pin found"
  }
  set_case_analysis 1 $scan_pins
  puts "views: shift case value on [llength $scan_pins] scan flop SE pins, clock gates open"
}

# ----------------------------------------------------------------------------
# Clock arrivals for the stand-alone SDC
# ----------------------------------------------------------------------------
# A session given VIEWS_LATENCY reads the mode's own SDC, drivers included, as
# sign-off does, and writes the mean register arrival of each clock in ps.
if {[info exists ::env(VIEWS_LATENCY)]} {
  set file [open $::env(VIEWS_LATENCY) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $file [format "%s %s %.1f" $corner $name [mean_clock_arrival $name]]
  }
  close $file
  exit
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name $model_name -cell_name $design_name $views_dir/$model_name.lib

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# write_timing_model lists the supply ports as plain inputs, which the top
# level would see as unconstrained signal pins. They are rewritten as pg_pin
# groups with the corner's voltage map, as in the cell libraries.
set model $views_dir/$model_name.lib
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 720 "$model has no nom_voltage"
}
set voltage_maps {}
foreach bterm [[block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name    [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set level   [expr {$type eq "POWER" ? $voltage : 0}]
  set pin_group "\n    pin\\(\"$name\"\\) \{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \}"
  set pg_group  "\n    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
  if {[regsub $pin_group $text $pg_group text] != 1} {
    utl::error FLW 721 "$model: supply pin $name not found as a plain input"
  }
  append voltage_maps "  voltage_map($name, $level);\n"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text

# ----------------------------------------------------------------------------
# Timing groups in a fixed order
# ----------------------------------------------------------------------------
# write_timing_model lists a pin's timing groups in an order that changed
# between two sessions on the same layout (run P19: the groups of rst_core_n
# for clk_core and clk_port swapped in the func models), so each pin's
# groups are sorted by their text, related pin first, and a model rebuilt
# from the same layout equals the committed one.
proc sort_timing_groups {text} {
  set out {}
  set groups {}
  set group {}
  set in_group 0
  set slot -1
  foreach line [split $text "\n"] {
    if {$in_group} {
      lappend group $line
      if {$line eq "      \}"} {
        lappend groups [join $group "\n"]
        set in_group 0
      }
      continue
    }
    if {$line eq "      timing() \{"} {
      set in_group 1
      set group [list $line]
      if {$slot < 0} {
        set slot [llength $out]
        lappend out ""
      }
      continue
    }
    if {$line eq "    \}" && $slot >= 0} {
      lset out $slot [join [lsort $groups] "\n"]
      set groups {}
      set slot -1
    }
    lappend out $line
  }
  if {$in_group || $slot >= 0} {
    utl::error FLW 776 "timing groups of a pin not closed in the model"
  }
  return [join $out "\n"]
}
set groups_before [regexp -all {\n      timing\(\) \{} $text]
set text [sort_timing_groups $text]
if {[regexp -all {\n      timing\(\) \{} $text] != $groups_before} {
  utl::error FLW 777 "sorting changed the number of timing groups"
}
set header "/* $model_name.lib : timing model of $design_name, $mode mode, $corner corner.\n"
append header "   Generated by flow/views_timing.tcl (make views) from the final layout. */\n"
set text $header$text
set file [open $model w]
puts -nonewline $file $text
close $file
