# ============================================================================
# scan.tcl : scan flop swap and test enables
# ============================================================================
# scan_replace crashes on ASAP7, so the swap is done on the database.

source flow/load.tcl
read_stage pdn
read_constraints $func_sdc

set scan_enable_net [[[block] findBTerm $scan_enable] getNet]

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# SE goes to scan_en. Until the chains are stitched after global placement,
# SI is tied to the flop's own QN. That loads QN as the chain will, and needs
# no tie cell for each of the flops.
lassign $scan_swap plain_cell scan_cell

set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ${plain_cell}_* $master_name]} continue
  set scan_master [[ord::get_db] findMaster [string map [list $plain_cell $scan_cell] $master_name]]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create [block] $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] ${name}_$pin]
    }
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_cell"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# Gates inserted by synthesis had SE tied low. Every gate now opens on scan_en.
set gates 0
foreach inst [[block] getInsts] {
  if {![string match $gate_master_pattern [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable_net} {
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr gates
  }
}
puts "scan: $gates clock gates moved to $scan_enable"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set plain 0
set scan 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isSequential] && ![string match $gate_master_pattern [$master getName]]} {
    if {[string match ${scan_cell}_* [$master getName]]} {
      incr scan
    } else {
      incr plain
      puts "  not a scan flop: [$inst getName] ([$master getName])"
    }
  }
}
if {$plain} {
  utl::error FLW 720 "$plain flops have no scan twin"
}
puts "scan: $scan scan flops, none without scan"

# ----------------------------------------------------------------------------
# Ties and supplies
# ----------------------------------------------------------------------------
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

connect_supplies

write_stage scan
