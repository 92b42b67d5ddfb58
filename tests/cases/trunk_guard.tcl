# ============================================================================
# trunk_guard.tcl : the clock trunk stage on a bad input
# ============================================================================
# Runs flow/clock_trunks.tcl unchanged on the ECO stage's database, with one
# step of it taken away, so that the stage must stop on its own guard. Run
# it from the project's root, with FLOW_BUILD set to a scratch folder that
# holds links to a build's eco.odb and eco.spef, as
#
#   TRUNK_GUARD_CASE=offlayer FLOW_BUILD=DIR openroad -exit tests/cases/trunk_guard.tcl
#
#   offlayer  the trunks keep the ECO stage's wires, mostly on M5, and the
#             route step is left out: the stage must stop with FLW-0780
#   unrouted  the trunks lose their wires and the route step is left out:
#             the stage must stop with FLW-0781
#
# The route step is the file flow/reroute.tcl, which the stage sources at
# global scope; this script answers that one source with nothing.

set guard_case $::env(TRUNK_GUARD_CASE)
if {$guard_case ni {offlayer unrouted}} {
  puts "trunk_guard: unknown case $guard_case"
  exit 2
}

rename source trunk_guard_source
proc source {args} {
  if {[lindex $args end] eq "flow/reroute.tcl"} {
    puts "trunk_guard: $::guard_case: route step left out"
    return
  }
  uplevel 1 [list trunk_guard_source {*}$args]
}

if {$guard_case eq "offlayer"} {
  rename odb::dbWire_destroy trunk_guard_wire_destroy
  proc odb::dbWire_destroy {wire} {
    puts "trunk_guard: offlayer: wire of [[$wire getNet] getName] kept"
  }
}

trunk_guard_source flow/clock_trunks.tcl
puts "trunk_guard: $guard_case: the stage ended without stopping on its guard"
exit 3
