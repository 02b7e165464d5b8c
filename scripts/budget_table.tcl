# BUDGETS AS CONSTRAINED
# The SDC gives each port group's budget in port_budgets and the rest one budget for each
# direction. The first set (before the rebudget of run P12) gave 550 ps in and 600 ps out.
set budget_sdc [input_file BUDGET_SDC [file join $project_root constraints tag_bank_budget.sdc]]
set bank_sdc [input_file BANK_SDC [file join $project_root constraints tag_bank.sdc]]
set budget_text [read [open $budget_sdc]]
if {![regexp {set port_budgets \{([^\}]*)\}} $budget_text -> port_budgets]
    || ![regexp {eq "input" \? (\d+) : (\d+)\}} $budget_text -> input_budget output_budget]} {
  error "no port_budgets or default budgets in $budget_sdc"
}
set first_budgets {input 550 output 600}
if {![regexp -line {^set_clock_uncertainty -setup\s+([0-9.]+)} [read [open $bank_sdc]] -> bank_uncertainty]} {
  error "no setup uncertainty in $bank_sdc"
}
set period [expr {[[get_clocks clk] period] * 1e12}]

# OUTSIDE TIME
# An input's outside time is its latest arrival at the bank's loads, an output's is what
# the top leaves after its earliest required time at the loads outside; both count from
# the mean clock arrival at that bank's registers. Only paths launched by clk count,
# because the budgets are set against clk.
proc clk_path {pin} {
  set worst ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk [v^] } [$path tag]] || [regexp {FalsePath} [$path tag]] || [$path slack] > 1e-6} continue
      if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
      }
    }
    $paths finish
  }
  return $worst
}

set rows [dict create]
foreach instance $bank_instances {
  set mean [expr {[lindex [dict get $bank_clock $instance] 2]}]
  foreach port [get_pins $instance/*] {
    set name [string range [get_full_name $port] [string length $instance/] end]
    if {$name eq "clk"} continue
    set bus [regsub {\[\d+\]$} $name {}]
    set direction [get_property $port direction]
    if {![dict exists $rows $bus]} {
      dict set rows $bus [dict create direction $direction bits 0]
    }
    if {$instance eq [lindex $bank_instances 0]} {
      dict set rows $bus bits [expr {[dict get $rows $bus bits] + 1}]
    }
    if {[$port net] eq "NULL"} continue
    foreach pin [boundary_pins $port] {
      set path [clk_path $pin]
      if {$path eq ""} continue
      set slack [expr {[$path slack] * 1e12}]
      if {$direction eq "input"} {
        set used [expr {[$path arrival] * 1e12 - $mean}]
      } else {
        set used [expr {$period + $mean - $bank_uncertainty - [$path required] * 1e12}]
      }
      if {![dict exists $rows $bus slack $instance] || $slack < [dict get $rows $bus slack $instance]} {
        dict set rows $bus slack $instance $slack
      }
      if {![dict exists $rows $bus used $instance] || $used > [dict get $rows $bus used $instance]} {
        dict set rows $bus used $instance $used
      }
    }
  }
}

# TABLE
set columns [concat {port direction bits before budget} $bank_instances {{worst outside} held}]
set lines {}
set not_held 0
set untimed 0
foreach bus [lsort -dictionary [dict keys $rows]] {
  set row [dict get $rows $bus]
  set direction [dict get $row direction]
  set budget [expr {$direction eq "input" ? $input_budget : $output_budget}]
  if {[dict exists $port_budgets $bus]} {
    set budget [dict get $port_budgets $bus]
  }
  set cells [list $bus $direction [dict get $row bits] [dict get $first_budgets $direction] $budget]
  set worst ""
  set missed {}
  foreach instance $bank_instances {
    if {![dict exists $row slack $instance]} {
      lappend cells untimed
      continue
    }
    lappend cells [format %.1f [dict get $row slack $instance]]
    set used [dict get $row used $instance]
    if {$worst eq "" || $used > $worst} {
      set worst $used
    }
    if {$used > $budget} {
      lappend missed $instance
    }
  }
  if {$worst eq ""} {
    lappend cells untimed n/a
    incr untimed
  } else {
    lappend cells [format %.1f $worst] [expr {[llength $missed] ? "no ([join $missed {, }])" : "yes"}]
    if {[llength $missed]} {
      incr not_held
    }
  }
  lappend lines $cells
}
set widths {}
foreach column $columns {
  lappend widths [string length $column]
}
foreach cells $lines {
  set index 0
  foreach cell $cells {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
proc table_line {cells widths} {
  set text {}
  foreach cell $cells width $widths {
    lappend text [format %-*s $width $cell]
  }
  return [string trimright [join $text "  "]]
}
set rule {}
foreach width $widths {
  lappend rule [string repeat = $width]
}
set file [open [file join $report_dir budget_rows.tsv] w]
puts $file "port\tdirection\tbits\tbefore\tbudget\tworst_outside_ps\theld"
foreach cells $lines {
  puts $file [join [concat [lrange $cells 0 4] [lrange $cells end-1 end]] \t]
}
close $file
set file [open [file join $report_dir budget_table.rst] w]
puts $file "Partition budgets, mode $mode, corner $corner"
puts $file [string repeat = [string length "Partition budgets, mode $mode, corner $corner"]]
puts $file ""
puts $file "Budgets are the outside time in ps from the mean clock arrival at the bank's registers,"
puts $file "before the rebudget of run P12 and as constrained now. The bank columns give each port's worst flat"
puts $file "setup slack in ps, and worst outside gives the most outside time that the top takes in any placement."
puts $file ""
puts $file [join $rule "  "]
puts $file [table_line $columns $widths]
puts $file [join $rule "  "]
foreach cells $lines {
  puts $file [table_line $cells $widths]
}
puts $file [join $rule "  "]
close $file
result budget_ports [dict size $rows]
result budget_not_held $not_held
result budget_untimed $untimed
if {$untimed == [dict size $rows]} {
  error "no port of the bank has a timed path through it"
}
