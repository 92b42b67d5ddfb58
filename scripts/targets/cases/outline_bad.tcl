# ============================================================================
# outline_bad.tcl : core stretched to an aspect of 1.5
# ============================================================================

set core [[block] getCoreArea]
set height [expr {int(1.5 * [$core dx])}]
[block] setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
