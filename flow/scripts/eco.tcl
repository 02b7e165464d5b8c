source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $project_root flow $level route_settings.tcl]

read_db [file join $build_dir 6_route.odb]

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

# EXTRACTION
# The platform's wire and via values also give the resizer its estimates on the nets it changes.
set_estimate_rc
define_process_corner -ext_model_index 0 X
# The constraints are read again once the parasitics are in: each port budget counts from the
# register nearest the mean clock arrival, which the SDC picks when it is read, so a reading before the
# routed parasitics kept the wrong register. In run P20 the drive stage read +10.9 ps at
# axi_rvalid -> u_axi_manager/r_data[4] with its pick and -1.1 ps with the SDC read again on the same
# parasitics; flat timing read -1.2 ps and sign-off -5.8 ps.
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

file delete [file join $report_dir eco_before_summary.rpt] [file join $report_dir eco_summary.rpt]
# Extraction drops the router's patches from the database, so the routed stage's own
# parasitics are read here and the new ones are extracted only after the database is written.
read_parasitics [file join $build_dir 6_route.spef]
report_stage eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir eco_before_electrical.rpt]

# SNAPSHOT
# Each net's connections and each instance's master and place, to find the nets to reroute.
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

# REPAIR
# A few picoseconds of margin for setup. Hold inside the bank gets the 5 ps that flat
# timing reads worse there than alone (run P14's routed bank: +2.1 ps at FF); the top's
# hold margin was spent before routing. Slew gets a 5% margin, since rerouting the
# changed nets moves it again.
set eco_setup_margin 5
set eco_hold_margin [dict get {tag_bank 5 slc_tag_engine 0} $level]
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5

# LOAD SPLIT
# The resizer judges slew on its own wire estimates, which read run P14's scan-enable net of
# the PLRU groups 11 and 12 under the limit, while its routed parasitics gave 326 ps at FF
# against 320 at 12 loads of a BUFx24 already. A net whose loads read within the slew margin
# of the limit on the routed parasitics gets a second buffer of its driver's size, at the
# middle of its farther half of loads, which then drives that half. The limit is the
# library's default max_transition.
set slew_limit 320.0
set slew_threshold [expr {$slew_limit * 0.95}]
set split_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $slew_threshold && [llength $loads] >= 4} {
    lappend split_nets [list $net $driver $loads $worst]
  }
}
set split_index 0
foreach entry $split_nets {
  lassign $entry net driver loads worst
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set keyed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set far [lrange [lsort -integer -index 0 $keyed] [expr {[llength $keyed] / 2}] end]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach item $far {
    lassign $item -> iterm x y
    lappend pins [get_pins [$iterm getName]]
    incr sum_x $x
    incr sum_y $y
  }
  set master [[[$driver getInst] getMaster] getName]
  set cell [expr {[string match BUF* $master] ? $master : "BUFx12f_ASAP7_75t_SL"}]
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
    -buffer_name eco_split_$split_index -net_name eco_split_net_$split_index \
    -location [list [expr {$sum_x / [llength $far] / 1000.0}] [expr {$sum_y / [llength $far] / 1000.0}]]
  puts [format "eco: %s at %.1f ps of slew, %d of its %d loads moved to eco_split_%d (%s)" [$net getName] \
    $worst [llength $far] [llength $loads] $split_index $cell]
  incr split_index
}
puts "eco: $split_index nets split"
# The bank's setup repair here worked on wire-load estimates for the nets it made, and its
# clones and rebuffers read -11.1 ps after rerouting against the routed bank's -3.8 ps (run
# P14), so the bank's ECO leaves setup to the route stage.
if {[dict get {tag_bank 0 slc_tag_engine 1} $level]} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -verbose
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# PORT BUFFERS
# Every switching input meets a buffer first. Chains stitched after the port buffers
# reached some scan inputs directly. An input whose loads are all buffers already (run
# P24's bank: scan_en into its input buffer and a clone of it) keeps its tree, since a
# small buffer in front of both cost 50 ps of setup there.
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set index 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [get_clocks -quiet [$bterm getName]]]} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set unbuffered 0
  foreach load $loads {
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer_$index \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  puts "eco: port buffer on [$bterm getName]"
  incr index
}

# LEGALIZATION
# Only new and resized cells move. An old cell is held in place unless the repair changed its
# master: a larger master held in place overlapped its neighbour in run P15's top (DPL-0033).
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
puts "eco: $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]
set violations 0
if {$rerouted} {
  set violations [eco_detailed_route $block [file join $report_dir eco_drc.rpt] eco]
}
puts "eco: router DRC count $violations"
write_db [file join $build_dir 6_eco.odb]

# REPORTS
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 6_eco.spef]
read_parasitics [file join $build_dir 6_eco.spef]
report_stage eco
set file [open [file join $report_dir eco_summary.rpt] a]
puts $file "router DRC count $violations"
puts $file "nets rerouted $rerouted"
close $file
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > [file join $report_dir eco_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > [file join $report_dir eco_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir eco_electrical.rpt]
if {$violations > 0} {
  error "eco: $violations routing violations left, see [file join $report_dir eco_drc.rpt]"
}
