source [file join [file dirname [file normalize [info script]]] setup.tcl]

# THRESHOLD ECO
# The last hold misses of a routed level, mended without new wiring: a cell on each short path
# takes the slower threshold flavour of its own master (SLVT to LVT, LVT to RVT), whose LEF has
# the same outline and pins, so placement and wiring stay as routed. A cell is taken only where
# the setup slack through its output stays above a guard at SS once swapped. Run P18's routed
# bank read hold -2.0 ps at FF at two PLRU registers, and its ECO stage, which mends hold with
# buffers and reroutes, stalled at 79 router markers in run P17. The margin is the 4 to 6 ps
# that flat timing reads below a bank's own timing.
set source_stage 6_route
if {[info exists ::env(VT_SOURCE)]} {
  set source_stage $::env(VT_SOURCE)
}
read_db [file join $build_dir $source_stage.odb]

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
set block [ord::get_db_block]
read_spef -corner slow [file join $build_dir $source_stage.spef]
read_spef -corner fast [file join $build_dir $source_stage.spef]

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
file delete [file join $report_dir vt_before_summary.rpt] [file join $report_dir vt_summary.rpt]
report_stage vt_before

# SWAPS
set hold_margin 6.0
set setup_guard 25.0
set slower_flavour {SL L L R}
set fast_scene [sta::find_scene fast]
proc slower_master {master} {
  global slower_flavour dont_use_cells
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
    return ""
  }
  set name $stem[dict get $slower_flavour $flavour]
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}
# The worst setup slack through any data pin of the cell: through its outputs, and at its inputs,
# where a register's own setup time changes with its flavour.
proc setup_slack_at {sta_inst} {
  set worst ""
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
# A cell that drives a clock net belongs to the tree, which stays as built.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set swaps 0
set refused [dict create]
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  # The paths are read into names first: a swap frees the path objects.
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set names {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        lappend names [get_full_name [$pin instance]]
      }
    }
    lappend ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] $names]
  }
  if {![llength $ends]} break
  set round_swaps 0
  foreach end $ends {
    lassign $end end_pin slack names
    if {$round_swaps} {
      set now [get_property [sta::find_pin $end_pin] slack_min]
      if {[string is double -strict $now] && $now >= $hold_margin} continue
    }
    foreach inst_name $names {
      set sta_inst [sta::find_instance $inst_name]
      if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || [dict exists $refused $inst_name]} continue
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [on_clock_net $inst]} continue
      set new [slower_master $master]
      if {$new eq ""} continue
      set before [setup_slack_at $sta_inst]
      if {$before eq "" || $before < $setup_guard} {
        dict set refused $inst_name 1
        continue
      }
      replace_cell $sta_inst [lindex [get_lib_cells */$new] 0]
      set after [setup_slack_at $sta_inst]
      if {$after eq "" || $after < $setup_guard} {
        replace_cell $sta_inst [lindex [get_lib_cells */$master] 0]
        dict set refused $inst_name 1
        continue
      }
      set name [$inst getName]
      lappend swapped [list $name $master $new [format %.1f $slack] [format %.1f $before] [format %.1f $after]]
      incr swaps
      incr round_swaps
      break
    }
  }
  puts "vt: round $round, [llength $ends] endpoints under $hold_margin ps of hold, $round_swaps cells swapped"
  if {!$round_swaps} break
}
set file [open [file join $report_dir vt_swaps.rpt] w]
puts $file "instance old_master new_master endpoint_hold_ps setup_before_ps setup_after_ps"
foreach entry $swapped {
  puts $file [join $entry " "]
}
close $file
set left [llength [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]]
puts "vt: $swaps cells swapped, $left endpoints left under $hold_margin ps of hold at FF"
write_db [file join $build_dir 6_vt.odb]

# REPORTS
# The wiring is the routed stage's, so its parasitics stand; they are extracted again all the same.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 6_vt.spef]
read_spef -corner slow [file join $build_dir 6_vt.spef]
read_spef -corner fast [file join $build_dir 6_vt.spef]
report_stage vt
set file [open [file join $report_dir vt_summary.rpt] a]
puts $file "cells swapped $swaps"
puts $file "endpoints under $hold_margin ps of hold at FF $left"
close $file
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1 > [file join $report_dir vt_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > [file join $report_dir vt_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir vt_electrical.rpt]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$hold < 0 || $setup < 0} {
  error [format "vt: setup %.1f ps, hold %.1f ps after the swaps" $setup $hold]
}
