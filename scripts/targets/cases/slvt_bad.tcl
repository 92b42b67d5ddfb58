# ============================================================================
# slvt_bad.tcl : two cells in five swapped to SLVT
# ============================================================================

set index 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "cell" || [incr index] % 5 > 1} continue
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} continue
  set other [[ord::get_db] findMaster $twin]
  if {$other ne "NULL"} {
    $inst swapMaster $other
  }
}
