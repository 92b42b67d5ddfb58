# ============================================================================
# func_slew.sdc : functional constraints with a 20 ps clock slew limit
# ============================================================================

source constraints/func.sdc
set_max_transition 20 -clock_path [all_clocks]
