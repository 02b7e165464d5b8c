source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $project_root flow $level route_settings.tcl]

# BUDGET ECO
# The last repair of the top, on the drive stage's routed database: repeaters on the long wires of
# the paths through bank ports whose outside time is still over, or near, its budget. Run P25's
# drive stage ended with rsp_valid at u_bank3 at 667.3 ps against its 660 ps budget after its third
# round, and flat timing read 671.4 ps there. The drive stage's setup repairs size and swap cells
# only, since its clones and rebuffering, placed on global-route estimates, made that path worse
# after rerouting. The path's worst wire was 58.3 ps from a BUFx10 beside the spine's AND3 to the
# sixteen loads of response FIFO 1's write logic about 90 um away, with 177 ps of slew at the far
# end. Here each such wire gets one buffer halfway between its driver and the loads on the far
# side, placed by hand on the routed design, and only the nets changed are rerouted.
read_db [file join $build_dir 6_drive.odb]

# CORNERS
define_corners slow fast
rename read_liberty read_liberty_all_corners
foreach {sta_corner lib_corner} {slow SS fast FF} {
  proc read_liberty {file} "read_liberty_all_corners -corner $sta_corner \$file"
  read_corner_liberty $lib_corner
}
rename read_liberty {}
rename read_liberty_all_corners read_liberty

set ::clock_tree_built 1
read_constraints
check_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set_estimate_rc
define_process_corner -ext_model_index 0 X
# As in the drive stage: the constraints are read again once the parasitics are in, since each
# port budget counts from the register nearest the mean clock arrival on those parasitics.
proc read_parasitics {spef_file} {
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
  read_constraints
  set_propagated_clock [all_clocks]
}

proc report_stage {stage} {
  global report_dir
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set lines [list \
    [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
    [format "hold WNS %.1f ps, TNS %.1f ps (fast)" [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] \
    [format "setup WNS %.1f ps (fast), hold WNS %.1f ps (slow)" [sta::time_sta_ui [sta::worst_slack_scene $fast max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]]
  set file [open [file join $report_dir ${stage}_summary.rpt] a]
  foreach line $lines {
    puts "$stage: $line"
    puts $file $line
  }
  close $file
}

file delete [file join $report_dir budget_before_summary.rpt] [file join $report_dir budget_summary.rpt]
read_parasitics [file join $build_dir 6_drive.spef]
report_stage budget_before

# PORTS NEAR THEIR BUDGET
# Flat timing reads a port's outside time up to a few ps worse than this session (run P25:
# rsp_valid at u_bank3, 671.4 ps there against 667.3 ps here), so ports within budget_margin of their
# budget are taken too.
source [file join $flow_scripts budget_ports.tcl]
budget_setup
set budget_margin 10.0
set budget_file [file join $report_dir budget_ports.rpt]
file delete $budget_file
set found [budget_ports 0 0]
budget_report $found $budget_file "Before: bank ports over their budget (outside time in ps, func at SS, no annotation)"
set near {}
dict for {bus instances} $found {
  dict for {instance entry} $instances {
    lassign $entry used budget
    if {$used > $budget - $budget_margin} {
      lappend near [list $bus $instance $used $budget]
      puts [format "budget: %s at %s, outside %.1f ps against %d" $bus $instance $used $budget]
    }
  }
}

# LONG WIRES ON THOSE PATHS
# Every path through such a port whose outside time is within the margin of its budget is walked
# pin by pin; a wire (the time from a driver's output to the path's next pin) of more than
# wire_threshold ps is split. Run P25's path had wires of 31.0, 40.3 and 58.3 ps: a buffer (some
# 20 ps at these loads) halfway gains back about half a wire's delay and most of the slew that the
# far loads see, which pays for the 58.3 ps wire and not for the repeater chain's 31 to 40 ps ones.
set wire_threshold 45.0
set period [expr {[[sta::find_clock clk] period] * 1e12}]
set wires [dict create]
foreach entry $near {
  lassign $entry bus instance used budget
  foreach pin [get_pins -quiet [list $instance/$bus $instance/$bus\[*\]]] {
    if {[$pin net] eq "NULL"} continue
    if {[get_property $pin direction] eq "input"} {
      set path_ends [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1 -endpoint_path_count 1]
      set window 0.0
    } else {
      # Every path leaves the pin at the same time, so outside time follows slack: the paths within
      # the margin of the budget are those within used - budget + margin of the worst one.
      set path_ends [find_timing_paths -path_delay max -scenes slow -through $pin -group_path_count 200 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
      set window [expr {$used - $budget + $budget_margin}]
    }
    set worst ""
    foreach path_end $path_ends {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    foreach path_end $path_ends {
      if {[get_property $path_end slack] > $worst + $window} continue
      set points {}
      foreach point [get_property $path_end points] {
        lappend points [list [get_property $point pin] [get_property $point arrival]]
      }
      for {set i 0} {$i + 1 < [llength $points]} {incr i} {
        lassign [lindex $points $i] from from_arrival
        lassign [lindex $points [expr {$i + 1}]] to to_arrival
        if {[get_property $from direction] ne "output" || [$from is_top_level_port] || [$to is_top_level_port]} continue
        set wire [expr {$to_arrival - $from_arrival}]
        if {$wire <= $wire_threshold} continue
        set from_inst [sta::sta_to_db_inst [get_cells -of_objects $from]]
        if {[[$from_inst getMaster] isBlock]} continue
        set to_inst [sta::sta_to_db_inst [get_cells -of_objects $to]]
        set from_iterm [$from_inst findITerm [get_property $from lib_pin_name]]
        set to_iterm [$to_inst findITerm [get_property $to lib_pin_name]]
        if {$from_iterm eq "NULL" || $to_iterm eq "NULL" || [$from_iterm getNet] eq "NULL"} {
          error "budget: no database pin for [get_full_name $from] or [get_full_name $to]"
        }
        set net_name [[$from_iterm getNet] getName]
        if {![dict exists $wires $net_name] || [dict get $wires $net_name wire] < $wire} {
          dict set wires $net_name [dict create wire $wire load $to_iterm driver [get_full_name $from] load_name [get_full_name $to]]
        }
      }
    }
  }
}

# SNAPSHOT
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_state $net]
}
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

# REPEATERS
# The loads nearer the path's load than the driver go behind the buffer, which stands halfway
# between the driver and their centroid.
global_route -start_incremental
set inserted 0
dict for {net_name entry} $wires {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "budget: net $net_name is not in the database"
  }
  set driver [$net getFirstOutput]
  set path_load [dict get $entry load]
  if {$driver eq "NULL" || [$path_load getNet] ne $net} {
    error "budget: no driver on $net_name, or [dict get $entry load_name] is not its load"
  }
  lassign [$driver getAvgXY] - dx dy
  lassign [$path_load getAvgXY] - px py
  set loads {}
  set all_loads 0
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr all_loads
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $px) + abs($y - $py) < abs($x - $dx) + abs($y - $dy)} {
      lappend loads [get_pins [$iterm getName]]
      incr sx $x
      incr sy $y
    }
  }
  set mx [expr {($dx + $sx / [llength $loads]) / 2000.0}]
  set my [expr {($dy + $sy / [llength $loads]) / 2000.0}]
  insert_buffer -net $net_name -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_SL \
    -buffer_name budget_buffer_$inserted -net_name budget_net_$inserted -location [list $mx $my]
  puts [format "budget: %s, %.1f ps of wire from %s to %s; budget_buffer_%d at (%.1f, %.1f) before %d of %d loads" \
    $net_name [dict get $entry wire] [dict get $entry driver] [dict get $entry load_name] $inserted $mx $my \
    [llength $loads] $all_loads]
  incr inserted
}
puts "budget: [llength $near] port and bank pairs within $budget_margin ps of their budget, $inserted wires split"

# LEGALIZATION
# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_insts [$inst getName]]
      && [dict get $old_insts [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
source [file join $flow_scripts eco_route.tcl]
incr rerouted [eco_destroy_extra_nets $block]
puts "budget: $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file [file join $report_dir budget_congestion.rpt]
set violations 0
if {$rerouted} {
  set violations [eco_detailed_route $block [file join $report_dir budget_drc.rpt] budget]
}
puts "budget: router DRC count $violations"
if {$violations > 0} {
  error "budget: $violations routing violations left, see [file join $report_dir budget_drc.rpt]"
}
write_db [file join $build_dir 6_budget.odb]

# REPORTS
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 6_budget.spef]
read_parasitics [file join $build_dir 6_budget.spef]
set over [budget_report [budget_ports 0 0] $budget_file "After: bank ports over their budget (outside time in ps, func at SS, no annotation)"]
report_stage budget
set file [open [file join $report_dir budget_summary.rpt] a]
puts $file "port and bank pairs within $budget_margin ps of their budget before: [llength $near]"
puts $file "wires split: $inserted"
puts $file "nets rerouted: $rerouted"
puts $file "router DRC count: $violations"
puts $file "port and bank pairs over budget after: $over"
close $file
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > [file join $report_dir budget_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > [file join $report_dir budget_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir budget_electrical.rpt]
