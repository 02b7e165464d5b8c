source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db [file join $build_dir 2_floorplan.odb]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LEVEL GRID
source [file join $project_root flow $level pdn.tcl]
pdngen

# CONNECTIVITY
# Every supply pin must be on its net and every net must reach its grid pins,
# so an unconnected instance or island stops the stage.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $report_dir grid_$net.rpt]
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins are unconnected"
}

# BUMPS
# Each rail's bumps stand on a square of bump_pitch, VDD and VSS offset by half of it
# in both directions, over that rail's M9 straps. A bump is listed as points along the
# strap under its pad, for the static IR analysis.
if {[info exists bump_pitch]} {
  set die [[ord::get_db_block] getDieArea]
  set file [open [file join $report_dir bumps.toml] w]
  foreach net {VDD VSS} phase {0.0 0.5} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        }
      }
    }
    set points {}
    set straps [lsort -real -unique $straps]
    for {set y [expr {(0.25 + $phase / 2) * $bump_pitch}]} {$y < [$die yMax] / 1000.0} {set y [expr {$y + $bump_pitch}]} {
      set next [expr {[lindex $straps 0] + $phase * $bump_pitch}]
      foreach x $straps {
        if {$x + 0.001 < $next} continue
        foreach offset {-6 -2 2 6} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
        set next [expr {$x + $bump_pitch}]
      }
    }
    puts $file "sources.$net = \[[join $points {, }]\]"
    puts "pdn: [expr {[llength $points] / 4}] $net bumps"
  }
  close $file
}

write_db [file join $build_dir 3_pdn.odb]
