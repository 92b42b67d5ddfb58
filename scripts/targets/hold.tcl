# ============================================================================
# hold.tcl : hold-repair cells as a share of cell area
# ============================================================================

source flow/load.tcl
source scripts/targets/common.tcl

set db    [input_file TARGET_DB]
set limit [limit HOLD_AREA_MAX_PCT]
read_db $db
apply_case

# Origin by instance name
# repair_timing -hold names its buffers hold<N>, and the flow's own hold ECO
# uses hold_eco*. The other patterns are the names of clock-tree, setup,
# electrical and placement repair in the same OpenROAD build, listed so that
# no inserted cell is taken for a hold cell.
set origins {
  hold          {^hold\d+$}
  hold_eco      {^hold_eco}
  clock_tree    {^(clkbuf_|clkload|delaybuf)|_balance_\d+$}
  setup_repair  {^(rebuffer|split|clone|gate_clone|sizeup)\d*}
  electrical    {^(wire|load_slew|max_length|max_cap|fanout|input|output)\d+$}
  placement     {^place\d+$}
  scan_enable   {^scan_enable_split_\d+$}
}

set cell_area 0.0
set cell_count 0
set excluded {}
set count {}
set area_of {}
set hold_masters {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  set area [area_um2 $master]
  if {$kind ne "cell"} {
    dict incr excluded $kind
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$inst getName]
  foreach {origin pattern} $origins {
    if {[regexp $pattern $name]} {
      dict incr count $origin
      dict set area_of $origin [expr {[dict exists $area_of $origin] ? [dict get $area_of $origin] + $area : $area}]
      if {$origin in {hold hold_eco}} {
        dict incr hold_masters [$master getName]
      }
      break
    }
  }
}

if {$cell_count == 0} {
  puts "no standard cells in $db"
  verdict 0
}

# Report
puts [format "standard cells %s, %.1f um2, macros, fill, taps and endcaps left out" [group $cell_count] $cell_area]
dict for {kind number} $excluded {
  puts "  left out: $kind [group $number]"
}
puts [format "%-14s %8s %10s %8s" origin cells "area um2" "share"]
set hold_area 0.0
foreach {origin pattern} $origins {
  set number [expr {[dict exists $count $origin] ? [dict get $count $origin] : 0}]
  set area [expr {[dict exists $area_of $origin] ? [dict get $area_of $origin] : 0.0}]
  puts [format "%-14s %8s %10.1f %7.2f%%" $origin [group $number] $area [expr {100.0 * $area / $cell_area}]]
  if {$origin in {hold hold_eco}} {
    set hold_area [expr {$hold_area + $area}]
  }
}
if {[dict size $hold_masters]} {
  puts "hold cell masters: [join [lmap {master number} $hold_masters {format "%s %s" $master [group $number]}] ", "]"
}

# The count is structural, so it covers the repair of every mode and corner.
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "target-hold: hold-repair cells %.1f um2, %.2f%% of standard-cell area (limit %s%%, all modes and corners)" \
  $hold_area $share $limit]
verdict [expr {$share <= $limit}]
