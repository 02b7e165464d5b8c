set project_root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc input_file {name default} {
  set path [file normalize [setting $name $default]]
  if {![file readable $path] || [file size $path] == 0} {
    error "missing $path ($name)"
  }
  return $path
}

# INPUTS
set mode [setting SIGNOFF_MODE func]
set corner [setting FLAT_CORNER SS]
if {$corner ni {SS TT FF}} {
  error "no corner $corner (SS, TT, FF)"
}
set bank_netlist [input_file BANK_NETLIST [file join $project_root build tag_bank 6_final.v]]
set top_netlist [input_file TOP_NETLIST [file join $project_root build slc_tag_engine 6_final.v]]
set bank_spef [input_file BANK_SPEF [file join $project_root build tag_bank 6_eco.spef]]
set top_spef [input_file TOP_SPEF [file join $project_root build slc_tag_engine 6_eco.spef]]
set top_sdc [input_file TOP_SDC [file join $project_root constraints slc_tag_engine.sdc]]
set bank_instances [setting BANK_INSTANCES {u_bank0 u_bank1 u_bank2 u_bank3}]
set unannotated_limit [setting UNANNOTATED_LIMIT 10]
set report_dir [file join [file normalize [setting FLAT_TIMING_DIR [file join $project_root build flat_timing]]] $mode $corner]
file mkdir $report_dir
set results [open [file join $report_dir results.txt] w]
proc result {key value} {
  global results
  puts $results "$key $value"
  flush $results
}
result mode $mode
result corner $corner

# LIBERTY
# Both levels' threshold flavours, from the flow's settings.
set vt_list {}
foreach level {tag_bank slc_tag_engine} {
  set config_text [read [open [file join $project_root flow $level config.mk]]]
  if {![regexp -line {^export ASAP7_USE_VT\s*=\s*(.*)$} $config_text -> flavours]} {
    error "no ASAP7_USE_VT in flow/$level/config.mk"
  }
  foreach vt $flavours {
    if {$vt ni $vt_list} {
      lappend vt_list $vt
    }
  }
}
set lib_dir [file join $platform_dir lib NLDM]
foreach vt $vt_list {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt $corner]]
  }
}
# The SRAMs have one typical view, read at every corner.
foreach macro {fakeram_256x128 fakeram_32x46 fakeram7_64x256} {
  read_liberty [file join $lib_dir $macro.lib]
}

# NETLISTS
# The bank's netlist stands in for the tag_bank macro of the top's netlist.
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes slc_tag_engine]} {
  error "link of slc_tag_engine failed"
}
foreach instance $bank_instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    error "no instance $instance in $top_netlist"
  }
  if {[get_property $cell ref_name] ne "tag_bank" || [$cell is_leaf]} {
    error "$instance is not linked to the tag_bank netlist ([get_property $cell ref_name])"
  }
}
set leaf_count [sta::network_leaf_instance_count]
result leaf_instances $leaf_count

# PARASITICS
read_spef $top_spef
foreach instance $bank_instances {
  read_spef -path $instance $bank_spef
}
report_parasitic_annotation -report_unannotated > [file join $report_dir unannotated.rpt]
set annotation [read [open [file join $report_dir unannotated.rpt]]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no annotation counts in [file join $report_dir unannotated.rpt]"
}
# Drivers of nets without loads (unused SRAM outputs and input ports) need no parasitics.
# Both the unannotated and the partially annotated drivers are listed.
proc is_loaded {net} {
  set loaded 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [[get_pins $name] net]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {$net ne "" && $net ne "NULL" && [is_loaded $net]} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {$unannotated + $unloaded != $listed + $partial} {
  error "read $unannotated + $unloaded of [expr {$listed + $partial}] drivers listed in [file join $report_dir unannotated.rpt]"
}
result unannotated_drivers $unannotated
result unannotated_unloaded_drivers $unloaded
if {$unannotated > $unannotated_limit} {
  error "$unannotated loaded drivers lack parasitics in full or in part, more than $unannotated_limit; see [file join $report_dir unannotated.rpt]"
}

# CONSTRAINTS
# The tree is built, so the SDC's budgets count from the mean clock arrival.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $top_sdc
set_propagated_clock [all_clocks]
# The bank's SDC is not read here, so the 10% derate of its typical-only SRAMs is set again.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# SLACK
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
foreach {check side} {setup max hold min} {
  result ${check}_wns_ps [picoseconds [expr {min(0.0, [sta::worst_slack_cmd $side])}]]
  result ${check}_worst_ps [picoseconds [sta::worst_slack_cmd $side]]
  result ${check}_tns_ps [picoseconds [sta::total_negative_slack_cmd $side]]
  result ${check}_failing_endpoints [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > [file join $report_dir $check.rpt]
}

# PATHS ACROSS THE BANK BOUNDARY
# Each failing endpoint is counted where it stands, and once more as a crossing when
# its worst path starts in another partition.
proc region {pin} {
  global bank_instances
  set name [get_full_name $pin]
  foreach instance $bank_instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}
foreach {check side} {setup max hold min} {
  set counts [dict create top 0]
  foreach instance $bank_instances {
    dict set counts $instance 0
  }
  set crossing 0
  set path_ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    if {[$path_end slack] >= 0} continue
    set end_region [region [$path_end pin]]
    dict incr counts $end_region
    if {[region [[[$path_end path] start_path] pin]] ne $end_region} {
      incr crossing
    }
  }
  dict for {name count} $counts {
    result ${check}_failing_in_$name $count
  }
  result ${check}_failing_crossing $crossing
}

# BANK BOUNDARY
# A port's slack is the worst over the leaf pins of its net on the far side of the
# boundary: the loads inside the bank for an input, the loads outside for an output.
proc boundary_pins {port} {
  set instance [get_full_name [$port instance]]
  set inside [expr {[get_property $port direction] eq "input"}]
  set found {}
  set pins [[$port net] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {!([$pin is_leaf] || [$pin is_top_level_port]) || ![$pin is_load]} continue
    if {[string match $instance/* [get_full_name $pin]] == $inside} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}
proc port_slack {port side} {
  set worst ""
  foreach pin [boundary_pins $port] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach {check side} {setup max hold min} {
  set worst ""
  foreach instance $bank_instances {
    foreach port [get_pins $instance/*] {
      if {[$port net] eq "NULL" || [get_full_name $port] eq "$instance/clk"} continue
      set slack [port_slack $port $side]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  result ${check}_boundary_worst_ps [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
}

# PORT SLACKS
# Each bank port's worst setup and hold slack in each placement, for the hand-over budget table
# (scripts/handover_budget_table.py).
set slack_file [open [file join $report_dir port_slacks.tsv] w]
puts $slack_file "port\tinstance\tsetup_ps\thold_ps"
foreach instance $bank_instances {
  set worst [dict create]
  foreach port [get_pins $instance/*] {
    if {[$port net] eq "NULL" || [get_full_name $port] eq "$instance/clk"} continue
    set bus [regsub {\[\d+\]$} [string range [get_full_name $port] [string length $instance/] end] {}]
    foreach side {max min} {
      set slack [port_slack $port $side]
      if {$slack eq ""} continue
      if {![dict exists $worst $bus $side] || $slack < [dict get $worst $bus $side]} {
        dict set worst $bus $side $slack
      }
    }
  }
  dict for {bus sides} $worst {
    set cells [list $bus $instance]
    foreach side {max min} {
      lappend cells [expr {[dict exists $sides $side] ? [format %.1f [dict get $sides $side]] : "untimed"}]
    }
    puts $slack_file [join $cells \t]
  }
}
close $slack_file

# BANK CLOCKS
# Clock arrival at each bank's registers, midway between early and late as for the budgets.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  error "no register is clocked by clk"
}
set bank_clock [dict create]
foreach instance [concat top $bank_instances] {
  set times {}
  dict for {pin scenes} [dict get $latencies clk] {
    if {[region $pin] ne $instance} continue
    dict for {scene seconds} $scenes {
      lappend times $seconds
    }
  }
  if {![llength $times]} {
    error "no clk register in $instance"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set bank_clock $instance [list [llength $times] [picoseconds [tcl::mathfunc::min {*}$times]] [picoseconds $mean] \
                                      [picoseconds [tcl::mathfunc::max {*}$times]]]
  result clock_$instance [dict get $bank_clock $instance]
}

# PARTITION BUDGETS
if {$corner eq "SS"} {
  source [file join $project_root scripts budget_table.tcl]
}

result complete 1
close $results
