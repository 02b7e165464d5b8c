set project_root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "vt_share: FAIL  $message"
  exit 1
}

# INPUTS
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  fail "cannot run: no readable database in ODB ([expr {[info exists ::env(ODB)] ? $::env(ODB) : "unset"}])"
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot run: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "cannot run: $::env(ODB) holds no block"
}
set level [$block getName]

# BARS
# SLVT is the specification's at most 25% of cells. The bank's outline is fixed at 54%
# utilization, and a placed bank may lie 2 points above it, as the floorplan check allows.
# The top has no utilization target, so its figure is only reported.
set slvt_limit 25.0
if {[info exists ::env(SLVT_MAX_PCT)]} {
  set slvt_limit $::env(SLVT_MAX_PCT)
}
set utilization_limit [dict get {tag_bank 56.0 slc_tag_engine ""} $level]
if {[info exists ::env(UTILIZATION_MAX_PCT)]} {
  set utilization_limit $::env(UTILIZATION_MAX_PCT)
}

# CELLS BY FLAVOUR
# Fill and decap cells are left out, taps count as cells, macros only towards utilization.
set counts [dict create L 0 R 0 SL 0]
set other {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend other $name
  }
}
if {[llength $other]} {
  fail "[llength $other] cells of no known flavour ([lrange [lsort -unique $other] 0 4])"
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  fail "no standard cells in $::env(ODB)"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]

# REPORT
set lines [list \
  "database $::env(ODB)" \
  "level $level" \
  "cells $cells" \
  [format "lvt %d %.1f%%" [dict get $counts L] [expr {100.0 * [dict get $counts L] / $cells}]] \
  [format "rvt %d %.1f%%" [dict get $counts R] [expr {100.0 * [dict get $counts R] / $cells}]] \
  [format "slvt %d %.1f%% (at most %s%%)" [dict get $counts SL] $slvt_share $slvt_limit] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, at most %s)" $utilization \
     $cell_area $macro_area $core_area [expr {$utilization_limit eq "" ? "not judged" : "$utilization_limit%"}]]]
set report_dir [file join $project_root build vt_share]
if {[info exists ::env(VT_SHARE_DIR)]} {
  set report_dir $::env(VT_SHARE_DIR)
}
file mkdir $report_dir
set file [open [file join $report_dir $level.txt] w]
foreach line $lines {
  puts "vt_share: $line"
  puts $file $line
}
close $file

# VERDICT
set faults {}
if {$slvt_share > $slvt_limit} {
  lappend faults [format "SLVT share %.1f%% is over %s%%" $slvt_share $slvt_limit]
}
if {$utilization_limit ne "" && $utilization > $utilization_limit} {
  lappend faults [format "utilization %.1f%% is over %s%%" $utilization $utilization_limit]
}
if {[llength $faults]} {
  fail [join $faults "; "]
}
puts "vt_share: PASS  $level"
exit 0
