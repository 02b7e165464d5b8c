set flow_scripts [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $flow_scripts]]
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {tag_bank slc_tag_engine}} {
  error "LEVEL must be tag_bank or slc_tag_engine"
}
set level $::env(LEVEL)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

# BUILD FOLDERS
set build_dir [file join $project_root build $level]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set synth_odb [file join $build_dir orfs results asap7 $level base 1_synth.odb]
if {[info exists ::env(SYNTH_ODB)]} {
  set synth_odb [file normalize $::env(SYNTH_ODB)]
}

# THREADS
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# LEVEL SETTINGS
set config_text [read [open [file join $project_root flow $level config.mk]]]
if {![regexp -line {^export ASAP7_USE_VT\s*=\s*(.*)$} $config_text -> vt_list]} {
  error "no ASAP7_USE_VT in flow/$level/config.mk"
}
set vt_list [string trim $vt_list]
if {![regexp -line {^override export DONT_USE_CELLS\s*=\s*(.*)$} $config_text -> dont_use_cells]} {
  error "no DONT_USE_CELLS in flow/$level/config.mk"
}
source [file join $project_root flow $level settings.tcl]
# A trial or the CI run overrides some settings from a file of its own.
if {[info exists ::env(SETTINGS_OVERRIDE)]} {
  source $::env(SETTINGS_OVERRIDE)
}

# LIBERTY
# The kit's libraries carry timing groups on output pins, which OpenSTA reports on
# every read and otherwise ignores.
suppress_message STA 1212
proc read_corner_liberty {corner} {
  global platform_dir vt_list macro_libs
  set lib_dir [file join $platform_dir lib NLDM]
  foreach vt $vt_list {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt $corner]]
    }
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty $lib
  }
}

# CONSTRAINTS
# A warning while the SDC is read (an object that matches nothing) stops the stage.
# The flow leaves the test controls and the chain inputs free, so that repair buffers
# the scan enable's fanout and mends hold on the shift paths; sign-off's modes hold
# them by case analysis. A session that writes timing views keeps the SDC's mode as read.
set test_controls {scan_en test_mode scan_in[*]}
proc read_constraints {{free_test_controls 1}} {
  global level_sdc test_controls
  utl::teeStringBegin
  foreach file $level_sdc {
    read_sdc $file
  }
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages found]} {
    error "constraints: $found"
  }
  if {$free_test_controls} {
    foreach name $test_controls {
      unset_case_analysis [get_ports $name]
    }
  }
}

# Unconstrained endpoints, unclocked registers, loops and clock faults stop the stage.
# Endpoints that the SDC leaves untimed on purpose (untimed_endpoints) are not counted.
proc check_constraints {} {
  global report_dir untimed_endpoints
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  set file [open [file join $report_dir check_setup.rpt] w]
  puts $file $messages
  close $file
  set faults {}
  foreach line [split $messages \n] {
    set name [string trim $line]
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $name]} continue
    set expected 0
    foreach pattern $untimed_endpoints {
      if {[string match $pattern $name]} {
        set expected 1
      }
    }
    if {!$expected} {
      lappend faults $name
    }
  }
  if {[llength $faults]} {
    error "constraints: check_setup found faults, see [file join $report_dir check_setup.rpt]"
  }
}

# PARASITIC ESTIMATES
proc set_estimate_rc {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]
  # The platform's clock wire (51 ohm/um) is far above M5, on which the trees are built.
  set_wire_rc -clock -layer M5
}

# INPUT SLEW LIMIT OF A TIMING VIEW
# write_timing_model gives a level's pins no max_transition, so the level above judges no slew at
# them: run P18's top reached 329 bank inputs over 288 ps at SS, up to 1,396 ps at a bank's
# scan_in 424 um from its driver, and flat timing missed setup by 8.5 ps behind
# u_bank1/fill_data[42], reached at 909 ps. Every input pin of a written view gets the limit that the
# cell library puts on each cell input (max_transition 320 ps at every corner), so that the
# level above repairs and sign-off's electrical check judges the slew at them.
set view_input_slew_limit 320
proc limit_view_input_slew {lib_file} {
  global view_input_slew_limit
  set file [open $lib_file r]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "limit_view_input_slew: $lib_file is not in ps"
  }
  set written {}
  set group ""
  set limited 0
  foreach line [split $text \n] {
    if {[regexp {^\s*([a-z_]+)\s*\(.*\)\s*\{\s*$} $line -> group]} {
    }
    lappend written $line
    if {$group eq "pin" && [regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]} {
      lappend written "${indent}max_transition : $view_input_slew_limit;"
      incr limited
    }
  }
  if {!$limited} {
    error "limit_view_input_slew: no input pin in $lib_file"
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $written \n]
  close $file
  puts "view: $lib_file, max_transition $view_input_slew_limit ps on $limited input pins"
  return $limited
}
