source [file join [file dirname [file normalize [info script]]] setup.tcl]

if {![info exists ::env(VIEW)] || $::env(VIEW) ni {spef lef lib sdc}} {
  error "VIEW must be spef, lef, lib or sdc"
}
set view $::env(VIEW)
if {![info exists ::env(HANDOFF_DIR)]} {
  error "HANDOFF_DIR must name the level's hand-off folder"
}
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
file mkdir $handoff_dir

# A dry run may name another database of the level (HANDOFF_ODB).
set odb_file [file join $build_dir 6_final.odb]
if {[info exists ::env(HANDOFF_ODB)]} {
  set odb_file [file normalize $::env(HANDOFF_ODB)]
}
if {![file exists $odb_file]} {
  error "handoff: no layout $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set spef_file [file join $handoff_dir $level.spef]

# PARASITICS
# The kit has one extraction rule set, so one extraction of the final layout serves
# every corner, and the timing views and constraints below read it.
if {$view eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  file delete $spef_file
  write_spef $spef_file
  # write_spef leaves no file, with only a message, when nothing was extracted.
  if {![file exists $spef_file] || [file size $spef_file] == 0} {
    error "handoff: no parasitics extracted from $odb_file"
  }
  puts "handoff: $spef_file from $odb_file"
  exit
}

# PHYSICAL VIEW
if {$view eq "lef"} {
  set lef_file [file join $handoff_dir $level.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Supply straps on the pin layer
  set supply_pins {}
  set straps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    lappend supply_pins [$bterm getName]
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $grid_pin_layer} {
          lappend straps [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $supply_pins]} {
    error "handoff: $level has no supply port"
  }

  # Keep-out
  # The chip's sensor and monitor stand in the keep-out and are wired below M8, so the
  # obstructions below M8 leave it open. A wire of this layout that reaches into it (as
  # in run P12) is blocked on its own layer, and a cell there on every layer below M8.
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set hole {}
  set intruders [dict create]
  set mesh_number [[$tech findLayer M8] getNumber]
  if {[info exists keepout_size]} {
    set hole [list [expr {round(($keepout_centre_x * $width - $keepout_size / 2) * 1000) / 1000.0}] \
                   [expr {round(($keepout_centre_y * $height - $keepout_size / 2) * 1000) / 1000.0}]]
    lappend hole [expr {[lindex $hole 0] + $keepout_size}] [expr {[lindex $hole 1] + $keepout_size}]
    lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
    set routing_blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"
          && [$box xMin] <= round($hole_x0 * $dbu) && [$box yMin] <= round($hole_y0 * $dbu)
          && [$box xMax] >= round($hole_x1 * $dbu) && [$box yMax] >= round($hole_y1 * $dbu)} {
        set routing_blocked 1
      }
    }
    if {!$routing_blocked} {
      error "handoff: the layout has no routing blockage over the keep-out $hole"
    }

    proc add_shape {box via} {
      if {$via eq "NULL"} {
        add_intruder [$box getTechLayer] $box
      } else {
        add_intruder [$via getBottomLayer] $box
        add_intruder [$via getTopLayer] $box
      }
    }

    proc add_intruder {layer box} {
      global intruders hole dbu mesh_number
      lassign $hole x0 y0 x1 y1
      if {$layer eq "NULL" || [$layer getNumber] >= $mesh_number} {
        return
      }
      set box_um [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      lassign $box_um bx0 by0 bx1 by1
      if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
        dict lappend intruders [$layer getName] $box_um
      }
    }
    # A cell in the keep-out blocks every layer below M8.
    foreach inst [$block getInsts] {
      foreach layer [$tech getLayers] {
        add_intruder $layer [$inst getBBox]
      }
    }
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
          while {[$path_iterator getNextShape $path_shape]} {
            set box [$path_shape cget -shape]
            set via NULL
            if {[$box isVia]} {
              set via [$box getTechVia]
              if {$via eq "NULL"} {
                set via [$box getVia]
              }
            }
            add_shape $box $via
          }
        }
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set via NULL
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
          }
          add_shape $box $via
        }
      }
    }
    set intruding 0
    dict for {layer boxes} $intruders {
      incr intruding [llength $boxes]
    }
    puts [format "handoff: keep-out %.3f %.3f %.3f %.3f um left open below M8, %d shapes of the layout in it" \
      {*}$hole $intruding]
  }

  proc um_text {value} {
    return [string trimright [string trimright [format %.3f $value] 0] .]
  }

  proc obstruction_rects {layer_name} {
    global width height hole intruders tech mesh_number
    set layer [$tech findLayer $layer_name]
    if {![llength $hole] || $layer eq "NULL" || [$layer getNumber] >= $mesh_number} {
      return [list [list 0 0 $width $height]]
    }
    lassign $hole x0 y0 x1 y1
    set rects [list [list 0 0 $width $y0] [list 0 $y1 $width $height] [list 0 $y0 $x0 $y1] [list $x1 $y0 $width $y1]]
    if {[dict exists $intruders $layer_name]} {
      lappend rects {*}[lsort -unique [dict get $intruders $layer_name]]
    }
    return $rects
  }

  # Obstructions and supply pins
  # Every occupied layer is blocked over the whole outline, as in the bank's abstract,
  # since the writer's obstructions end at the extent of the shapes. The supply pins keep
  # only their shapes on the grid's pin layer, where the chip connects.
  set file [open $lef_file r]
  set lines [split [read $file] \n]
  close $file
  set written {}
  set pin ""
  set in_obstructions 0
  set on_pin_layer 1
  set blocked {}
  set pin_shapes [dict create]
  foreach line $lines {
    set keep 1
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
      lappend written $line
      lappend blocked $layer
      foreach rect [obstruction_rects $layer] {
        set corners {}
        foreach value $rect {
          lappend corners [um_text $value]
        }
        lappend written "$indent RECT  [join $corners] ;"
      }
      set keep 0
    } elseif {$in_obstructions} {
      set keep 0
    } elseif {$pin in $supply_pins && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set on_pin_layer [expr {$layer eq $grid_pin_layer}]
      set keep $on_pin_layer
    } elseif {$pin in $supply_pins && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set keep $on_pin_layer
      if {$on_pin_layer} {
        set rect [list $pin]
        foreach value [list $x0 $y0 $x1 $y1] {
          lappend rect [expr {round($value * $dbu)}]
        }
        dict set pin_shapes $rect 1
      }
    } elseif {$pin in $supply_pins && [regexp {^\s*POLYGON\s} $line]} {
      set keep $on_pin_layer
    }
    if {$keep} {
      lappend written $line
    }
  }
  if {![llength $blocked]} {
    error "handoff: no obstruction in $lef_file"
  }
  set missing 0
  foreach strap $straps {
    if {![dict exists $pin_shapes $strap]} {
      incr missing
    }
  }
  if {![llength $straps] || $missing} {
    error "handoff: $missing of the grid's [llength $straps] straps on $grid_pin_layer are not supply pin shapes in $lef_file"
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $written \n]
  close $file
  puts "handoff: $lef_file, obstructions on [join $blocked {, }], supply pins [join $supply_pins {, }]\
    with [dict size $pin_shapes] shapes on $grid_pin_layer, [llength $straps] of them the grid's straps"
  exit
}

# TIMING SESSIONS
if {![file exists $spef_file]} {
  error "handoff: no $spef_file (VIEW=spef first)"
}
set ::clock_tree_built 1

# TIMING VIEW
# One corner a session, in the functional mode. write_timing_model folds a port's driving
# cell into every arc from that port, and constraints/slc_tag_engine.sdc sets its drivers
# in every session, so set_driving_cell is a no-op here and the chip adds its own.
if {$view eq "lib"} {
  if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS TT FF}} {
    error "CORNER must be SS, TT or FF"
  }
  set corner $::env(CORNER)
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "func"} {
    error "handoff: timing views are written in the functional mode"
  }
  read_corner_liberty $corner
  read_spef $spef_file
  rename ::set_driving_cell {}
  proc ::set_driving_cell {args} {}
  read_constraints 0
  set_propagated_clock [all_clocks]
  set role [dict get {SS slow TT typical FF fast} $corner]
  set lib_file [file join $handoff_dir ${level}_$corner.lib]
  write_timing_model -library_name ${level}_$role -cell_name $level $lib_file
  limit_view_input_slew $lib_file
  puts "handoff: $lib_file, mean clk arrival [format %.1f [mean_clock_arrival clk]] ps"
  exit
}

# CONSTRAINTS
# Each mode as sign-off reads it, written out against this layout at the slow corner.
# at_mean_arrival's reference pins then name the register nearest the mean there.
if {![info exists ::env(SIGNOFF_MODE)]} {
  error "SIGNOFF_MODE must name the mode"
}
read_corner_liberty SS
read_spef $spef_file
read_constraints 0
set_propagated_clock [all_clocks]
set sdc_file [file join $handoff_dir ${level}_$::env(SIGNOFF_MODE).sdc]
write_sdc -no_timestamp $sdc_file

# write_sdc lists the library cells' derates in an order that changes from one session to
# the next, and the committed copy must be equal, so each run of derates is sorted. A
# command continues on the next line after a backslash.
set file [open $sdc_file r]
set commands {}
set command ""
foreach line [split [read $file] \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}
close $file
set written {}
set derates {}
foreach command $commands {
  if {[string match "set_timing_derate *" $command]} {
    lappend derates $command
    continue
  }
  lappend written {*}[lsort $derates] $command
  set derates {}
}
lappend written {*}[lsort $derates]
set file [open $sdc_file w]
puts -nonewline $file [join $written \n]
close $file
puts "handoff: $sdc_file"
