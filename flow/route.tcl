# ============================================================================
# route.tcl : detailed routing and fill
# ============================================================================

source flow/load.tcl
read_stage grt
set ::clock_tree_built 1
read_constraints $func_sdc
prepare_placement
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Pin access beside the macros
# ----------------------------------------------------------------------------
# The first detailed route (run P6) stopped with DRT-0255 on 13 nets into the
# ct and ctu macros: the M2 to M5 via stacks of the nearest M5 straps put M4
# pads on the rail tracks 2 to 3 um from the pin edge, and at ctu an M5 strap
# ran inside the halo beside the pins. The M2 to M5 supply vias and their M3
# and M4 pads are cleared from a strip beside each pin edge. The rails there
# stay joined to the straps farther out.
proc clear_pin_access {} {
  global macro_halo pin_access_clearance
  set cleared 0
  foreach inst [macros] {
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] eq "R0"}]
    set reach [dbu [expr {$macro_halo + $pin_access_clearance}]]
    if {$pins_west} {
      set x_low [expr {[$box xMin] - $reach}]
      set x_high [$box xMin]
    } else {
      set x_low [$box xMax]
      set x_high [expr {[$box xMax] + $reach}]
    }
    set y_low [expr {[$box yMin] - [dbu 0.5]}]
    set y_high [expr {[$box yMax] + [dbu 0.5]}]
    foreach net_name {VDD VSS} {
      foreach swire [[[block] findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape xMax] <= $x_low || [$shape xMin] >= $x_high} continue
          if {[$shape yMax] <= $y_low || [$shape yMin] >= $y_high} continue
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            set bottom [[$via getBottomLayer] getRoutingLevel]
            set top [[$via getTopLayer] getRoutingLevel]
            if {$bottom < 2 || $top > 5} continue
          } elseif {[[$shape getTechLayer] getRoutingLevel] ni {3 4}} {
            continue
          }
          odb::dbSBox_destroy $shape
          incr cleared
        }
      }
    }

    # An M5 strap inside the halo on the pin side leaves the pins no room to
    # climb, so it is cut beside the macro with the vias and pads on it.
    set halo_low [expr {$pins_west ? [$box xMin] - [dbu $macro_halo] : [$box xMax]}]
    set halo_high [expr {$pins_west ? [$box xMin] : [$box xMax] + [dbu $macro_halo]}]
    foreach net_name {VDD VSS} {
      foreach swire [[[block] findNet $net_name] getSWires] {
        set straps {}
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] != 5} continue
          if {[$shape xMin] < $halo_low || [$shape xMax] > $halo_high} continue
          if {[$shape yMax] <= $y_low || [$shape yMin] >= $y_high} continue
          lappend straps $shape
        }
        foreach strap $straps {
          lassign [list [$strap xMin] [$strap xMax] [$strap getTechLayer] [$strap getWireShapeType]] x_min x_max layer type
          foreach shape [$swire getWires] {
            if {$shape eq $strap} continue
            if {[$shape xMin] < $x_min || [$shape xMax] > $x_max} continue
            if {[$shape yMin] < $y_low || [$shape yMax] > $y_high} continue
            odb::dbSBox_destroy $shape
            incr cleared
          }
          # The cut ends are moved out past any via that straddles them.
          set cut_low $y_low
          set cut_high $y_high
          foreach shape [$swire getWires] {
            if {$shape eq $strap} continue
            if {[$shape xMin] < $x_min || [$shape xMax] > $x_max} continue
            if {[$shape yMin] < $cut_low && [$shape yMax] > $cut_low} { set cut_low [$shape yMax] }
            if {[$shape yMin] < $cut_high && [$shape yMax] > $cut_high} { set cut_high [$shape yMin] }
          }
          set pieces {}
          if {[$strap yMin] < $y_low} { lappend pieces [list [$strap yMin] $cut_low] }
          if {[$strap yMax] > $y_high} { lappend pieces [list $cut_high [$strap yMax]] }
          odb::dbSBox_destroy $strap
          foreach piece $pieces {
            odb::dbSBox_create $swire $layer $x_min [lindex $piece 0] $x_max [lindex $piece 1] $type
          }
          incr cleared
        }
      }
    }
  }
  puts "route: $cleared supply shapes cleared beside the macro pin edges"
}
# The floorplan puts every macro's M4 pins on the routing grid. A pin off it
# needs an off-track jog, for which the crowded ct edges had no room (DRT-0418
# and DRT-0255 in run P6), so the stage stops on one.
set m4_tracks [[[block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
foreach inst [macros] {
  set box [[$inst findITerm {wdata_in[0]}] getBBox]
  if {[expr {([$box yMin] + [$box yMax]) / 2}] ni $m4_tracks} {
    utl::error FLW 741 "[$inst getName] has its pins off the M4 grid"
  }
}
clear_pin_access
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The second detailed route stopped with DRT-0255 again at the ct macros,
# where ties, hold buffers and flops crowd the first rows beside the halo and
# leave the pins' M4 wires no room to turn. Cells are moved out of a strip
# beyond the endcap column on each pin edge, and the global route is made
# again for the moved cells.
set strips {}
set site_width [um [[[lindex [[block] getRows] 0] getSite] getWidth]]
set endcap_gap [expr {(ceil([um [[[ord::get_db] findMaster $tap_cell] getWidth]] / $site_width) + 1) * $site_width}]
foreach inst [macros] {
  set box [$inst getBBox]
  set edge_gap [dbu [expr {$macro_halo + $endcap_gap}]]
  set width [dbu $pin_strip_width]
  if {[$inst getOrient] eq "R0"} {
    set x_high [expr {[$box xMin] - $edge_gap}]
    set x_low [expr {$x_high - $width}]
  } else {
    set x_low [expr {[$box xMax] + $edge_gap}]
    set x_high [expr {$x_low + $width}]
  }
  lappend strips [odb::dbBlockage_create [block] $x_low [$box yMin] $x_high [$box yMax]]
}
detailed_placement -max_displacement $max_displacement
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}
check_placement -verbose
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/route_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/route_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter $route_iterations \
  -verbose 1

check_antennas -report_file $reports/route_antennas.rpt
write_db $build_dir/route_unfilled.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers only. Decaps have their own M1 shapes, which can break spacing to
# wires that are already routed.
filler_placement $filler_cells
connect_supplies
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 750 "nets are left unrouted"
}
report_design_area

write_stage route
