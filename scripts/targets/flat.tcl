# ============================================================================
# flat.tcl : final netlist holds one level only
# ============================================================================

source flow/load.tcl
source scripts/targets/common.tcl

set netlist [input_file TARGET_NETLIST]
set macro_count [limit MACRO_COUNT]

# Libraries: every threshold flavour and the register file. Linking needs
# the LEF views alone.
suppress_message ORD 2011
read_lef $lef_dir/asap7_tech_1x_201209.lef
dict for {flavour lef} $vt_lefs {
  read_lef -library $lef_dir/$lef.lef
}
read_lef -library $lef_dir/$macro_master.lef

# Linking with -hier keeps any module of the netlist as a module instance.
read_verilog $netlist
link_design -hier $design_name
apply_case

set modules [lmap module [[block] getModules] {$module getName}]
set module_insts [lmap inst [[block] getModInsts] {$inst getName}]
set macros {}
set others {}
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $macro_master} {
      lappend macros [$inst getName]
    } else {
      lappend others "[$inst getName] ([$master getName])"
    }
  } else {
    incr cells
  }
}

# Report
puts "netlist $netlist: modules [join $modules {, }]"
puts "library cells [group $cells], $macro_master [llength $macros] (expected $macro_count)"
set ok 1
if {[llength $modules] != 1 || [lindex $modules 0] ne $design_name} {
  puts "modules other than $design_name: [join [lsearch -all -inline -exact -not $modules $design_name] {, }]"
  set ok 0
}
if {[llength $module_insts]} {
  puts "hierarchical instances [llength $module_insts]: [join [lrange $module_insts 0 9] {, }]"
  set ok 0
}
if {[llength [[block] getChildren]]} {
  puts "child blocks: [join [lmap child [[block] getChildren] {$child getName}] {, }]"
  set ok 0
}
if {[llength $others]} {
  puts "blocks that are not $macro_master: [join [lrange $others 0 9] {, }]"
  set ok 0
}
if {[llength $macros] != $macro_count} {
  puts "macro count [llength $macros], expected $macro_count"
  set ok 0
}
if {$ok} {
  puts "flat: one level, flat timing is the sign-off timing"
} else {
  puts "target-flat: the netlist is not flat"
}
verdict $ok
