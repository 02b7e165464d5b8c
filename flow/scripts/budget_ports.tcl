# PARTITION BUDGETS AT THE TOP
# Each bank port's budget is the outside time in ps from the mean clock arrival at that bank's
# registers (the partition constraint set). The top's own timing reads the bank's timing views,
# whose arcs carry the bank's real inside time, so a path outside that takes more than its budget
# still meets timing where the bank's side is faster than its share: run P16's flat budget table
# found fill_data at u_bank1 (644.1 ps against 630), rsp_src at u_bank3 (705.2 against 700) and
# rsp_valid at u_bank1 and u_bank3 (692.3 against 660) so. budget_ports measures each port's
# outside time in the top's session as the budget table does in flat timing, and with apply set,
# gives the views' arcs of each bank instance the time that the budget leaves the bank (a setup
# check at an input, a clock-to-output delay at an output), only where that is longer than the
# view's own, so that the top's repair holds each budget. The slow corner of the functional mode
# only, as the budget table. Annotations go with sta::remove_delay_slew_annotations.
# Sourced by a flow script after setup.tcl and route_settings.tcl (bank_latency).

proc budget_sdc_value {file pattern what} {
  set text [read [open $file]]
  if {![regexp -line $pattern $text -> value]} {
    error "budget_ports: no $what in $file"
  }
  return $value
}

proc budget_setup {} {
  global project_root budget_ports_budgets budget_ports_defaults budget_ports_unc_bank budget_ports_unc_top
  set budget_sdc [file join $project_root constraints tag_bank_budget.sdc]
  set text [read [open $budget_sdc]]
  if {![regexp {set port_budgets \{([^\}]*)\}} $text -> budget_ports_budgets]
      || ![regexp {eq "input" \? (\d+) : (\d+)\}} $text -> input_budget output_budget]} {
    error "budget_ports: no port_budgets or default budgets in $budget_sdc"
  }
  set budget_ports_defaults [dict create input $input_budget output $output_budget]
  set budget_ports_unc_bank [budget_sdc_value [file join $project_root constraints tag_bank.sdc] \
    {^set_clock_uncertainty -setup\s+([0-9.]+) \[get_clocks clk\]} "setup uncertainty of clk"]
  set budget_ports_unc_top [budget_sdc_value [file join $project_root constraints slc_tag_engine.sdc] \
    {^set_clock_uncertainty -setup\s+([0-9.]+) \[get_clocks clk\]} "setup uncertainty of clk"]
}

# The worst path through a pin at the slow corner launched by clk: {arrival required} in ps, or
# empty where none is timed.
proc budget_path {pin} {
  set worst ""
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return {}
  }
  # Required times are found only on demand: asking the pin's slack finds them.
  get_property $pin slack_max
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ clk [v^] } [$path tag]] || [regexp {FalsePath} [$path tag]]} continue
      if {[$path slack] > 1e-6} continue
      if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
      }
    }
    $paths finish
  }
  if {$worst eq ""} {
    return {}
  }
  return [list [expr {[$worst arrival] * 1e12}] [expr {[$worst required] * 1e12}]]
}

# Measures every bank port at each bank instance; with apply, annotates the arcs that need it,
# each to leave the top margin ps inside the budget. Returns {bus {instance {used budget annotated}}}.
# An annotated arc's delay in a path differs from the value given (22 to 28 ps more on a bank
# output of run P16), so each annotation is set, measured in the path and set once more.
proc budget_ports {apply margin} {
  global bank_latency budget_ports_budgets budget_ports_defaults budget_ports_unc_bank budget_ports_unc_top
  set period [expr {[[sta::find_clock clk] period] * 1e12}]
  set block [ord::get_db_block]
  set found [dict create]
  set targets {}
  # Paths are kept only once timing has been updated.
  sta::worst_slack_cmd max
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tag_bank"} continue
    set instance [$inst getName]
    set clock_pin [get_pins $instance/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk slow]} {
      error "budget_ports: no clock arrival at $instance/clk"
    }
    set clock_arrival [expr {[dict get $arrivals clk slow] * 1e12}]
    set mean [expr {$clock_arrival + $bank_latency}]
    foreach pin [get_pins $instance/*] {
      set name [string range [get_full_name $pin] [string length $instance/] end]
      if {$name eq "clk" || [$pin net] eq "NULL"} continue
      set bus [regsub {\[\d+\]$} $name {}]
      set direction [get_property $pin direction]
      set budget [dict get $budget_ports_defaults $direction]
      if {[dict exists $budget_ports_budgets $bus]} {
        set budget [dict get $budget_ports_budgets $bus]
      }
      set annotated 0
      if {$direction eq "input"} {
        # The latest arrival at the pin; the check's required time is to come down to the budget.
        set path [budget_path $pin]
        if {![llength $path]} continue
        lassign $path arrival required
        set used [expr {$arrival - $mean}]
        set target [expr {$mean + $budget - $margin}]
        if {$apply && $required > $target} {
          set value [expr {$period + $clock_arrival - $budget_ports_unc_top - $target}]
          sta::set_assigned_check -setup -from $clock_pin -to $pin -scene slow -max [format %.2f $value]
          lappend targets [list $clock_pin $pin input $target $value]
          set annotated 1
        }
      } else {
        # The earliest required time at the loads outside; the data is to leave the pin as late
        # as the budget lets the bank's side be.
        set required ""
        foreach load [get_pins -of_objects [$pin net]] {
          if {$load eq $pin || [get_property $load direction] ne "input"} continue
          set path [budget_path $load]
          if {![llength $path]} continue
          if {$required eq "" || [lindex $path 1] < $required} {
            set required [lindex $path 1]
          }
        }
        set own [budget_path $pin]
        if {$required eq "" || ![llength $own]} continue
        set used [expr {$period + $mean - $budget_ports_unc_bank - $required}]
        set arrival [lindex $own 0]
        set target [expr {$period + $mean - $budget_ports_unc_bank - $budget + $margin}]
        if {$apply && $target > $arrival} {
          set value [expr {$target - $clock_arrival}]
          sta::set_assigned_delay -cell -from $clock_pin -to $pin -scene slow -max [format %.2f $value]
          lappend targets [list $clock_pin $pin output $target $value]
          set annotated 1
        }
      }
      if {![dict exists $found $bus $instance]} {
        dict set found $bus $instance [list $used $budget $annotated]
      } else {
        lassign [dict get $found $bus $instance] worst_used - marked
        dict set found $bus $instance [list [expr {max($used, $worst_used)}] $budget [expr {$marked || $annotated}]]
      }
    }
  }
  # Second setting: each annotation corrected by what the path reads.
  set worst_error 0.0
  foreach entry $targets {
    lassign $entry clock_pin pin direction target value
    set path [budget_path $pin]
    if {![llength $path]} continue
    lassign $path arrival required
    if {$direction eq "input"} {
      set error [expr {$required - $target}]
      set value [expr {$value + $error}]
      sta::set_assigned_check -setup -from $clock_pin -to $pin -scene slow -max [format %.2f $value]
    } else {
      set error [expr {$target - $arrival}]
      set value [expr {$value + $error}]
      sta::set_assigned_delay -cell -from $clock_pin -to $pin -scene slow -max [format %.2f $value]
    }
    set worst_error [expr {max($worst_error, abs($error))}]
  }
  if {[llength $targets]} {
    puts [format "budget_ports: %d arcs annotated, corrected by up to %.1f ps" [llength $targets] $worst_error]
  }
  return $found
}

# Writes the ports over their budget; returns how many bus and instance pairs are.
proc budget_report {found file_name title} {
  set file [open $file_name a]
  puts $file $title
  set over 0
  set annotated 0
  dict for {bus instances} $found {
    dict for {instance entry} $instances {
      lassign $entry used budget marked
      if {$marked} {
        incr annotated
      }
      if {$used > $budget} {
        incr over
        puts $file [format "  %-14s %-8s outside %6.1f ps against %d" $bus $instance $used $budget]
      }
    }
  }
  puts $file "  $over port and bank pairs over budget, $annotated with annotated arcs"
  close $file
  return $over
}
