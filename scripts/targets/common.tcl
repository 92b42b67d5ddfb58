# ============================================================================
# common.tcl : inputs, cases and verdicts of the target scripts
# ============================================================================

# An input that is not named or not on disk ends the target with FAIL.
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "$variable is not set"
    verdict 0
  }
  set path $::env($variable)
  if {![file readable $path]} {
    puts "missing input: $path ($variable)"
    verdict 0
  }
  return $path
}

proc limit {variable} {
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    puts "limit $variable is not set"
    verdict 0
  }
  return $::env($variable)
}

# A deliberately damaged input, sourced after the database is read
proc apply_case {} {
  if {[info exists ::env(TARGET_CASE)] && $::env(TARGET_CASE) ne ""} {
    puts "case: $::env(TARGET_CASE)"
    uplevel #0 [list source [input_file TARGET_CASE]]
  }
}

proc verdict {ok} {
  if {$ok} {
    puts PASS
    exit 0
  }
  puts FAIL
  exit 1
}

# Physical-only cells carry no logic and are left out of the cell figures.
proc cell_kind {master} {
  switch -glob -- [$master getType] {
    BLOCK*        { return macro }
    CORE_SPACER   { return fill }
    CORE_WELLTAP  { return tap }
    ENDCAP*       { return tap }
    default       { return cell }
  }
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc group {number} {
  set text [format %d $number]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}
