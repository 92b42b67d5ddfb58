# ============================================================================
# settings.tcl : tacora_trk flow settings by stage
# ============================================================================

set design_name   tacora_trk
set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
set macro_master  fakeregfile_128x64
set macro_lib     $lib_dir/$macro_master.lib
set cell_families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Synthesis maps in RVT alone. Repair may size critical cells into LVT and
# SLVT. Run P5 put 2.3% of the cells in SLVT, far inside the limit of 35%,
# and its leakage is measured against the idle-power target later.
set repair_vt_flavours {RVT LVT SLVT}
if {[info exists ::env(REPAIR_VT)]} {
  set repair_vt_flavours $::env(REPAIR_VT)
}
set vt_lefs {
  RVT  asap7sc7p5t_28_R_1x_220121a
  LVT  asap7sc7p5t_28_L_1x_220121a
  SLVT asap7sc7p5t_28_SL_1x_220121a
}
set lef_dir $platform_dir/lef

set corner_libs {}
foreach {corner process} {slow SS fast FF} {
  set files {}
  foreach flavour $repair_vt_flavours {
    foreach {family release} $cell_families {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${process}_nldm_${release}.lib*]
    }
  }
  dict set corner_libs $corner [concat $files $macro_lib]
}
set func_sdc      constraints/func.sdc
set shift_sdc     constraints/shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline followed the synthesized netlist at the starting utilization
# until RTL freeze (commit 8876bde), and is fixed since.
set core_utilization  0.53
set core_aspect       1.0
set core_aspect_range {1.0 1.3}
set core_margin       1.08
set core_size         {172.80 172.80}
set site_name         asap7sc7p5t

# Macro roles, found by instance name. Columns: name pattern, edge, centre x
# as a fraction of the core width, orientation. R0 faces the pins west, MY
# east.
set macro_roles {
  xt0a  {g_lane*0*.u_lane.u_xtable.u_xt_a.*  north  0.31 MY}
  xt0b  {g_lane*0*.u_lane.u_xtable.u_xt_b.*  north  0.55 R0}
  ct0   {g_lane*0*.u_lane.u_ct.*             north  0.73 R0}
  xt1a  {g_lane*1*.u_lane.u_xtable.u_xt_a.*  south  0.31 MY}
  xt1b  {g_lane*1*.u_lane.u_xtable.u_xt_b.*  south  0.55 R0}
  ct1   {g_lane*1*.u_lane.u_ct.*             south  0.73 R0}
  ctu   {u_credit.u_ctu.*                    centre 0.50 R0}
}
set macro_orientations {R0 MY}

# Keep-out beside the pin edge: five hold buffers for every input pin, at the
# placement density below, plus a pin-access strip. Other edges keep a narrow
# halo. Rows left beside a macro are at least 14 um wide, or are removed.
set hold_buffer_cell    BUFx2_ASAP7_75t_R
set hold_buffers_per_pin 5
set hold_zone_density   0.60
set pin_access_width    1.0
set macro_halo          1.08
set row_min_width       14.0
set hold_zone_fill_max  0.10
set placed_utilization_max 0.70

# Pins by edge: port pattern and share of the edge, counted from its south
# end (west and east) or its west end (south)
set pin_edges {
  west  {ing0_* {0.67 0.97}  crd_* {0.40 0.60}  ing1_* {0.03 0.33}}
  east  {dec0_* {0.55 0.95}  dec1_* {0.05 0.45}}
  south {cfg_*  {0.25 0.48}  clk_* {0.49 0.51}  rst_* {0.52 0.55}  scan_* {0.57 0.75}}
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Taps
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min  M4
set clock_layer_max  M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Columns: layer, width, spacing, pitch, offset (um)
# M8 runs at half the M9 pitch, so that every macro row is crossed by three
# M8 pairs. At 21.6 um one pair crossed the north row and none the top 17 um
# of the core, where run P7 had its worst static drop. The M5 to M8 stacks,
# held to eight cuts in pdn.tcl, keep the cut count of the coarser grid.
set pdn_rails  {M1 M2}
set pdn_straps {
  M5 0.12  0.072  5.40  0.300
  M6 0.288 0.096  5.40  0.513
  M8 1.20  1.00  10.80  1.850
  M9 1.20  1.00  21.60  3.000
}
set pdn_pin_layer M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Plain flop and its scan twin, by cell name ahead of the threshold suffix
set scan_swap   {DFFHQNx1 SDFHx1}
set scan_enable scan_en
set gate_master_pattern ICG*
set tie_low_cell  TIELOx1_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_R

# Chains, lockup latch (transparent while the clock is low) and port buffer
set scan_chains      8
set lockup_cell      DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}
set place_density     0.62
set place_density_margin 0.05
set setup_margin      0.0
set input_buffer_cell BUFx2_ASAP7_75t_R
set max_displacement  {50 20}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# SLVT tree buffers, for the insertion delay at SS. Small leaf clusters keep
# the clock-pin slew under 60 ps at TT.
set clock_wire_layer     M5
set macro_clock_pins     {wclk rclk}
set cts_buffers          {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer      BUFx12_ASAP7_75t_SL
set trunk_buffer         BUFx16f_ASAP7_75t_SL
set ungated_buffer       BUFx12f_ASAP7_75t_SL
set cts_cluster_size     20
set cts_cluster_diameter 40
set cts_buffer_distance  40
set cts_repair_tns       100

# Slew and capacitance margins of the repair after the tree. Enable nets of
# cloned gates ended 2 ps over the 320 ps slew limit on routed wires.
set repair_slew_margin 10
set repair_cap_margin  10

# Slew margin of the electrical repair after timing repair at the
# global-route stage. Routed wires of the nets with the most loads read 13
# to 20% more slew than their global-route estimate on run P13's layout.
set final_slew_margin 25

# Test-enable nets: most loads on one net, the span of a group of loads
# (um) and the buffer of each group
set scan_enable_fanout 24
set scan_enable_span   40.0
set scan_enable_buffer BUFx4f_ASAP7_75t_R

# Clock gates by the registers that they drive straight, and the gate that
# drives a tree
set direct_gate_cells {
  4 ICGx2_ASAP7_75t_L
  8 ICGx3_ASAP7_75t_L
}
set tree_gate_cell ICGx5_ASAP7_75t_L
set gate_clone_size 8
set gate_clone_span 30.0

# Root delay for balancing the trees, and its delay at SS
set balance_buffer       BUFx12_ASAP7_75t_SL
set balance_buffer_delay 20.0

# Each macro clock pin gets a buffer of its own beside it. Leaf nets are
# padded at their driver until their earliest register arrives within the
# window below the latest register of their clock.
set macro_clock_buffer   BUFx12_ASAP7_75t_SL
set pad_buffer           BUFx12_ASAP7_75t_SL
set leaf_window          45.0

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Margin in ps over the estimated hold slack. With 10 ps, the routed layout of
# trial T10 missed hold by 15.7 ps on 75 flop-to-SI paths that the
# global-route stage had met: routing moved them by up to about 25 ps. At
# 30 ps the hold stage stopped 21 ps short of its margin after adding about
# 16,700 cells (+5.9% area), so the margin covers most of the routing shift
# and leaves the tail to the listed misses.
set hold_margin 20.0

# Margin in ps added in scan shift, for the hold repair only, on capture
# clock pins of paths that start on another tree or at a scan input. Routing
# moved such paths by up to 22.9 ps against their global-route estimate on
# run P13's layout (hold_shift.tcl).
set cross_tree_hold_margin 25.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set routing_adjustment    0.25
set pin_access_clearance  3.0
set pin_strip_width       2.16
set congestion_iterations 100
set route_iterations      64
# Each threshold flavour has its own implant, so each needs its own fillers.
set filler_cells   {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $filler_cells]

# ----------------------------------------------------------------------------
# ECO on the routed layout
# ----------------------------------------------------------------------------
# The stage that it reads (its SPEF comes from flow/extract.tcl) and the
# buffer that takes a net's far loads
set eco_input  route
set eco_buffer BUFx4f_ASAP7_75t_SL

# Margin (um) around the guides of the rerouted nets within which other nets
# keep their wires during the detailed route
set eco_window_margin 5.0

# Reach (um) of the overlap check between rerouted and detached wires
set eco_check_reach 10.0

# Shift skew at the roots: the trees that may be delayed at their root
# chains, the skew (ps at SS) within which their earliest register is to
# come of the latest register of any tree, 4 ps inside the specification's
# 80 ps, and the ceiling (ps at SS) for their latest register, 4 ps inside
# the 350 ps insertion limit
set eco_root_delay_clocks {clk_cfg clk_port}
set eco_shift_skew_target 76.0
set eco_insertion_ceiling 346.0

# Clocks whose late branches get SLVT clock gates in the swap stage, down to
# the same ceiling
set swap_insertion_clocks {clk_core}

# Clocks whose trunk nets the clock trunk stage routes again
# (flow/clock_trunks.tcl), the clock layers that it gives them, and the wire
# (um) that any other layer may carry at their pins
set clock_trunk_clocks    {clk_core clk_port}
set clock_trunk_layer_min M6
set clock_trunk_layer_max M7
set clock_trunk_access    5.0

# Sites of placement padding beside each new buffer
set eco_padding 1

# Detailed-route iterations of the ECO. With few nets to route, the later
# iterations rip up more widely, and run P17's second attempt went from 2
# violations at the 18th iteration to 589 at the 57th.
set eco_route_iterations 12
