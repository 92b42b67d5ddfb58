# ============================================================================
# hold_bad.tcl : hold buffers worth 9% of the cell area added
# ============================================================================

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cell_area 0.0
foreach inst [[block] getInsts] {
  if {[cell_kind [$inst getMaster]] eq "cell"} {
    set cell_area [expr {$cell_area + [area_um2 [$inst getMaster]]}]
  }
}

# Half under the repair_timing name, half under the flow's ECO name
set added [expr {int(ceil(0.09 * $cell_area / [area_um2 $buffer]))}]
for {set index 0} {$index < $added} {incr index} {
  set name [expr {$index % 2 ? "hold_eco_case$index" : "hold[expr {900000 + $index}]"}]
  odb::dbInst_create [block] $buffer $name
}
puts "added $added BUFx2 hold cells"
