# ============================================================================
# slvt.tcl : share of SLVT standard cells
# ============================================================================

source flow/load.tcl
source scripts/targets/common.tcl

set db    [input_file TARGET_DB]
set limit [limit SLVT_MAX_PCT]
read_db $db
apply_case

# Flavour by master suffix
set flavours {SLVT _SL LVT _L RVT _R}
set count {}
set area_of {}
set cells 0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "cell"} continue
  set flavour other
  foreach {name suffix} $flavours {
    if {[string match *_ASAP7_75t$suffix [$master getName]]} {
      set flavour $name
      break
    }
  }
  set area [area_um2 $master]
  dict incr count $flavour
  dict set area_of $flavour [expr {[dict exists $area_of $flavour] ? [dict get $area_of $flavour] + $area : $area}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
}

if {$cells == 0} {
  puts "no standard cells in $db"
  verdict 0
}

# Report
puts "standard cells without macros, fill, taps and endcaps"
puts [format "%-8s %9s %7s %10s %7s" flavour cells share "area um2" share]
foreach flavour {SLVT LVT RVT other} {
  set number [expr {[dict exists $count $flavour] ? [dict get $count $flavour] : 0}]
  set area [expr {[dict exists $area_of $flavour] ? [dict get $area_of $flavour] : 0.0}]
  puts [format "%-8s %9s %6.2f%% %10.1f %6.2f%%" $flavour [group $number] \
    [expr {100.0 * $number / $cells}] $area [expr {100.0 * $area / $cell_area}]]
}

set slvt [expr {[dict exists $count SLVT] ? [dict get $count SLVT] : 0}]
set slvt_area [expr {[dict exists $area_of SLVT] ? [dict get $area_of SLVT] : 0.0}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "target-slvt: SLVT %s of %s cells, %.2f%% by count (limit %s%%), %.2f%% by area" \
  [group $slvt] [group $cells] $share $limit [expr {100.0 * $slvt_area / $cell_area}]]
verdict [expr {$share <= $limit}]
