# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 straps
# ============================================================================

source flow/load.tcl
read_stage floorplan
read_constraints $func_sdc

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 carry the cell rails up. M8 and M9 carry power only, and the block
# pins sit on M9. M8 straps land between M6 straps, since the stack down to M5
# passes M6 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
foreach layer $pdn_rails {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach {layer width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want cuts farther apart than the default via arrays on V6
# and V8. The M6 pad of an M5 to M8 stack is as tall as its cut array, and M6
# may be at most 0.64 um tall (M6.W.2), so the stacks under the 1.2 um M8
# straps keep eight rows (0.60 um).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The register files have their supply pins on M4, reached by the M5 straps
# that cross them.
define_pdn_grid -name macros -macro -cells $macro_master -orient $macro_orientations \
  -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies

write_stage pdn
