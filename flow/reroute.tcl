# ============================================================================
# reroute.tcl : route a set of nets again on a routed layout
# ============================================================================
# Sourced at the top level of the ECO and clock trunk stages once the nets
# in the dict changed have lost their wires, with reports, reroute_file and
# route_tag set. It runs in the caller's global scope and sets variables of
# its own there (lines, windows, detached and others), so a caller keeps
# nothing under those names across it. A net that the detailed router cannot
# serve goes on the reroute file, and the stage stops with FLW-0767 for its
# make recipe to start it again.

# The global router routes only the nets without wires. Every other net
# loses the guides kept from the route stage, so that the detailed router
# keeps its wire as it is (run P10E).
proc guide_rerouted_nets {} {
  global changed reports route_tag signal_layer_min signal_layer_max routing_adjustment congestion_iterations
  set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment
  global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/${route_tag}_congestion.rpt
}
proc clear_other_guides {} {
  global changed route_tag
  set guided 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed $net]} {
      incr guided
      continue
    }
    $net clearGuides
  }
  puts "$route_tag: $guided nets keep their guides"
}

# With every other wire in place, the detailed router's first pass grew as a
# full route does and passed 39 GB at 30% (trial E1), since each region's
# worker loads the wires in it. Only the wires near the rerouted nets matter
# to them, so the wires of nets that stay clear of every rerouted net's
# window (the box of its guides, widened by the window margin) are detached
# from their nets for the detailed route and attached again after it. A net
# counts as near when the box of its pins or of its own guides from this
# global route meets a window. Their shapes and their place in the database
# are unchanged.
proc box_of {boxes} {
  set x0 ""
  foreach box $boxes {
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      continue
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x0 eq ""} { return {} }
  return [list $x0 $y0 $x1 $y1]
}
proc guide_boxes {net} {
  return [lmap guide [$net getGuides] {$guide getBox}]
}
proc window_of {net} {
  global eco_window_margin
  set margin [dbu $eco_window_margin]
  set box [box_of [guide_boxes $net]]
  if {$box eq {}} {
    utl::error FLW 766 "[$net getName] has no guides after the global route"
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc near {box windows} {
  lassign $box x0 y0 x1 y1
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} { return 1 }
  }
  return 0
}

guide_rerouted_nets
set windows [lmap net [dict keys $changed] {window_of $net}]
set detached {}
set kept 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $changed $net]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [box_of [concat [list [$net getTermBBox]] [guide_boxes $net]]]
  if {$box eq {} || [near $box $windows]} {
    incr kept
    continue
  }
  $wire detach
  dict set detached $net [list $wire $box]
}
clear_other_guides
puts "$route_tag: [llength $windows] windows; $kept nearby nets keep their wires, [dict size $detached] are detached for the detailed route"

# The router can stop with DRT-1231 on a pin of an untouched nearby net that
# has no access point in this session (trials E2 and E3). The stage then
# adds that net to the reroute file and stops; the make recipe starts it
# again, and the net loses its wire and is routed with the others. A second
# route in the same session started from the first one's 24 GB (trial E3),
# where a session of its own starts from 6 GB.
# The routed clock nets keep their non-default rule, and against the wires
# that they already have the detailed router read 39 spacing violations with
# the rails and neighbours at double spacing (trial E4), which it could not
# mend on nets without guides. The rule is lifted from every net that keeps
# its wire for the detailed route and set again after it; the wires stay as
# the route stage drew them to the rule.
set lifted {}
foreach net [[block] getNets] {
  if {[dict exists $changed $net]} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend lifted [list $net $rule]
  }
}
puts "$route_tag: non-default rule lifted from [llength $lifted] nets for the detailed route"

utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $reports/${route_tag}_drc.rpt \
    -output_maze $reports/${route_tag}_maze.log \
    -droute_end_iter $eco_route_iterations \
    -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
    error $message
  }
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set net [[[[block] findInst $inst_name] findITerm $term_name] getNet]
  if {[dict exists $detached $net]} {
    utl::error FLW 768 "DRT-1231 on $pin_name, whose net was detached"
  }
  set file [open $reroute_file a]
  puts $file [$net getName]
  close $file
  utl::error FLW 767 "DRT-1231 on $pin_name: net [$net getName] is added to the reroute file for the next attempt"
}

foreach pair $lifted {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}

# A violation that the router leaves on a net without guides cannot be
# mended in this session (run P17, attempt 2: two violations that stayed
# from the 6th to the 18th iteration). Each such signal net goes on the reroute
# list and the stage starts again. Violations only on rerouted and supply
# nets are left for the sign-off's routing and DRC checks to judge.
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {![llength $counts]} {
  utl::error FLW 774 "the detailed route log gives no violation count"
}
set violations [lindex $counts end]
set drc_nets {}
set lines {}
if {$violations > 0} {
  set file [open $reports/${route_tag}_drc.rpt]
  set lines [split [read $file] \n]
  close $file
}
foreach line $lines {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 773 "router report names a net that the design does not have: $name"
    }
    if {[$net isSpecial] || [dict exists $changed $net]} continue
    dict set drc_nets $name 1
  }
}
puts "$route_tag: $violations violations left by the router, [dict size $drc_nets] on nets without guides"
if {[dict size $drc_nets]} {
  set file [open $reroute_file a]
  foreach name [dict keys $drc_nets] { puts $file $name }
  close $file
  utl::error FLW 767 "violations on [join [dict keys $drc_nets] {, }]: added to the reroute file for the next attempt"
}

# The detached wires go back to their nets. A net must come back without a
# wire of the router's own, or the stage stops.
set refused {}
dict for {net entry} $detached {
  set wire [lindex $entry 0]
  if {[$net getWire] ne "NULL"} {
    lappend refused [$net getName]
    continue
  }
  $wire attach $net
}
if {[llength $refused]} {
  utl::error FLW 765 "[llength $refused] detached nets were given wires by the router: [join [lrange $refused 0 4] {, }]"
}
puts "$route_tag: [dict size $detached] wires attached again"

# The router never saw the detached wires, so each rerouted wire is held
# against the detached nets whose pins and guides come within the check
# reach of it, shape by shape on each layer. A shape of one that overlaps a
# shape of the other stops the stage.
proc wire_rects {wire} {
  set rects {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $rects
}
proc rects_box {rects} {
  set x0 ""
  foreach rect $rects {
    lassign $rect layer a0 b0 a1 b1
    if {$x0 eq ""} {
      lassign [list $a0 $b0 $a1 $b1] x0 y0 x1 y1
      continue
    }
    set x0 [expr {min($x0, $a0)}]
    set y0 [expr {min($y0, $b0)}]
    set x1 [expr {max($x1, $a1)}]
    set y1 [expr {max($y1, $b1)}]
  }
  return [expr {$x0 eq "" ? {} : [list $x0 $y0 $x1 $y1]}]
}
set reach [dbu $eco_check_reach]
set rerouted {}
foreach net [dict keys $changed] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 771 "[$net getName] has no wire after the detailed route"
  }
  set rects [wire_rects $wire]
  lassign [rects_box $rects] x0 y0 x1 y1
  lappend rerouted [list $net $rects [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] \
                         [list $x0 $y0 $x1 $y1]]
}
set checked 0
set clashes {}
dict for {other entry} $detached {
  lassign $entry wire box
  set near_nets [lmap item $rerouted {expr {[near $box [list [lindex $item 2]]] ? $item : [continue]}}]
  if {![llength $near_nets]} continue
  incr checked
  set other_rects [wire_rects $wire]
  foreach item $near_nets {
    lassign [lindex $item 3] x0 y0 x1 y1
    set close {}
    foreach other_rect $other_rects {
      lassign $other_rect other_layer c0 d0 c1 d1
      if {$x1 > $c0 && $c1 > $x0 && $y1 > $d0 && $d1 > $y0} { lappend close $other_rect }
    }
    foreach other_rect $close {
      lassign $other_rect other_layer c0 d0 c1 d1
      foreach rect [lindex $item 1] {
        lassign $rect layer a0 b0 a1 b1
        if {$layer eq $other_layer && $a1 > $c0 && $c1 > $a0 && $b1 > $d0 && $d1 > $b0} {
          lappend clashes "[[lindex $item 0] getName] and [$other getName] on $layer"
        }
      }
    }
  }
}
puts "$route_tag: $checked detached nets within [format %.1f $eco_check_reach] um of a rerouted wire held against it shape by shape, [llength $clashes] overlaps"
if {[llength $clashes]} {
  utl::error FLW 772 "rerouted wires overlap detached ones: [join [lrange [lsort -unique $clashes] 0 4] {, }]"
}
check_antennas -report_file $reports/${route_tag}_antennas.rpt
