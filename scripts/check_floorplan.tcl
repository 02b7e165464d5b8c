set project_root [file dirname [file dirname [file normalize [info script]]]]
set faults {}
set passed {}
proc expect {condition text} {
  global faults passed
  if {[uplevel 1 [list expr $condition]]} {
    lappend passed $text
  } else {
    lappend faults $text
  }
}
proc finish {} {
  global faults passed
  foreach line $passed {
    puts "check_floorplan: pass  $line"
  }
  foreach line $faults {
    puts "check_floorplan: FAIL  $line"
  }
  if {[llength $faults] || ![llength $passed]} {
    puts "check_floorplan: FAIL ([llength $faults] of [expr {[llength $faults] + [llength $passed]}])"
    exit 1
  }
  puts "check_floorplan: PASS ([llength $passed] checks)"
  exit 0
}

# INPUTS
# A missing level, database or settings file is a failure, never a skip.
if {[catch {
  set level $::env(LEVEL)
  set odb [file join $project_root build $level 4_place.odb]
  if {[info exists ::env(ODB)]} {
    set odb $::env(ODB)
  }
  if {![file exists $odb]} {
    error "no database $odb"
  }
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
  set settings [file join $project_root flow $level settings.tcl]
  if {[info exists ::env(SETTINGS)]} {
    set settings $::env(SETTINGS)
  }
  source $settings
  read_db $odb
} message]} {
  puts "check_floorplan: FAIL  cannot run: $message"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
expect {[llength $macros] > 0} "macros are present ([llength $macros])"
foreach inst $macros {
  expect {[$inst getOrient] in {R0 MX MY R180}} "[$inst getName] is unrotated ([$inst getOrient])"
}

# SIGNAL PINS
proc pin_boxes {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} continue
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend found [list [$bterm getName] [[$box getTechLayer] getName] [box_um $box]]
      }
    }
  }
  return $found
}
proc edge_of {box} {
  global die
  lassign $box x0 y0 x1 y1
  set tolerance 0.001
  if {$y0 <= [um [$die yMin]] + $tolerance} { return south }
  if {$y1 >= [um [$die yMax]] - $tolerance} { return north }
  if {$x0 <= [um [$die xMin]] + $tolerance} { return west }
  if {$x1 >= [um [$die xMax]] - $tolerance} { return east }
  return inside
}

# ROUTING LAYERS
# The flow's setting must match the specification's top layer.
set limits_text [read [open [file join $project_root signoff $level.limits.toml]]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> limit_layer
set expected_layer [dict get {tag_bank M6 slc_tag_engine M7} $level]
expect {$max_routing_layer eq $expected_layer && $limit_layer eq $expected_layer} \
  "routing layer setting $max_routing_layer (specification $limit_layer)"
set layer_number [string range $max_routing_layer 1 end]
set high_pins 0
foreach pin [pin_boxes *] {
  if {[string range [lindex $pin 1] 1 end] > $layer_number} {
    incr high_pins
  }
}
expect {$high_pins == 0} "no signal pin above $max_routing_layer ($high_pins)"

# LEVEL TARGETS
if {$level eq "tag_bank"} {
  # OUTLINE AND UTILIZATION
  # Cells, taps and macros over the core, as the specification counts it; the final
  # layout's fill and decap cells are not (run P25's final bank read 92.4% with them,
  # 56.0% without). The figure may sit up to 2 points from the target: flops are counted
  # at their scan twin's size when the outline is derived, and repair adds cells later.
  set tolerance 2.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set utilization [expr {100 * $used / ([$core dx] * [$core dy] / 1e6)}]
  expect {abs($utilization - 100 * $target_utilization) <= $tolerance} \
    [format "utilization %.1f%% within %.1f of %.0f%%" $utilization $tolerance [expr {100 * $target_utilization}]]
  expect {abs([um [$die dy]] - $bank_height) < 0.001} [format "bank height %.3f um" [um [$die dy]]]

  # SRAM ROW
  # Four 256x128 in one row: the directory pair west, the store pair east, each pair facing.
  set row {}
  set ways {}
  foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq $row_macro} {
      lappend row [list [um [[$inst getBBox] xMin]] $inst]
    } elseif {$name eq $way_macro} {
      lappend ways $inst
    }
  }
  set row [lsort -real -index 0 $row]
  expect {[llength $row] == 4 && [llength $ways] == 4} "four $row_macro and four $way_macro ([llength $row], [llength $ways])"
  set orders {}
  set rows_y {}
  set names {}
  foreach item $row {
    set inst [lindex $item 1]
    lappend orders [$inst getOrient]
    lappend rows_y [[$inst getBBox] yMin]
    lappend names [$inst getName]
  }
  expect {[llength [lsort -unique $rows_y]] == 1} "the 256x128 stand in one row"
  expect {$orders eq {MY R0 MY R0}} "the 256x128 pairs face their logic ($orders)"
  expect {[string match $directory_macros [lindex $names 0]] && [string match $directory_macros [lindex $names 1]]
          && [string match $store_macros [lindex $names 2]] && [string match $store_macros [lindex $names 3]]} \
    "directory halves west, store halves east"
  if {[llength $row] == 4} {
    set middle_west [[lindex $row 1 1] getBBox]
    set middle_east [[lindex $row 2 1] getBBox]
    set inside 0
    foreach inst $ways {
      set box [$inst getBBox]
      if {[$box xMin] >= [$middle_west xMax] && [$box xMax] <= [$middle_east xMin]} {
        incr inside
      }
    }
    expect {$inside == [llength $ways]} "the 32x46 stand between the pairs ($inside)"
  }

  # PARTITION PINS
  # On M5, on the south edge, inside the middle half of it.
  set pins [pin_boxes *]
  set misplaced {}
  foreach pin $pins {
    lassign $pin name layer box
    set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {$layer ne $pin_layer || [edge_of $box] ne "south" || abs($centre - [um [$die dx]] / 2) > [um [$die dx]] / 4} {
      lappend misplaced $name
    }
  }
  expect {[llength $pins] > 0 && ![llength $misplaced]} \
    "[llength $pins] pins on $pin_layer in the middle of the south edge (misplaced: [lrange $misplaced 0 4])"
}

if {$level eq "slc_tag_engine"} {
  # OUTLINE
  set width [um [$die dx]]
  set height [um [$die dy]]
  expect {abs($width / $height - 2.0) <= 0.001} [format "aspect %.4f (%.3f x %.3f um)" [expr {$width / $height}] $width $height]

  # BANKS
  # Two rows of two: the north row in R0, the south row mirrored, columns at most 12 um apart.
  set banks [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "tag_bank"} {
      dict set banks [$inst getName] $inst
    }
  }
  expect {[lsort [dict keys $banks]] eq {u_bank0 u_bank1 u_bank2 u_bank3}} "four banks ([dict keys $banks])"
  if {[dict size $banks] == 4} {
    foreach name {u_bank0 u_bank1 u_bank2 u_bank3} orient {R0 R0 MX MX} {
      set box_$name [[dict get $banks $name] getBBox]
      expect {[[dict get $banks $name] getOrient] eq $orient} "$name in $orient"
    }
    expect {[$box_u_bank0 yMin] == [$box_u_bank1 yMin] && [$box_u_bank2 yMin] == [$box_u_bank3 yMin]
            && [$box_u_bank0 yMin] > [$box_u_bank2 yMax]} "north row u_bank0, u_bank1 and south row u_bank2, u_bank3"
    expect {[$box_u_bank0 xMax] < [$box_u_bank1 xMin] && [$box_u_bank2 xMax] < [$box_u_bank3 xMin]} "u_bank0 and u_bank2 west"
    foreach pair {{u_bank0 u_bank1} {u_bank2 u_bank3}} {
      lassign $pair west east
      set channel [um [expr {[[set box_$east] xMin] - [[set box_$west] xMax]}]]
      expect {$channel <= 12.0} [format "channel %s to %s %.2f um" $west $east $channel]
    }
    set west_column [um [expr {min([$box_u_bank0 xMin], [$box_u_bank2 xMin]) - [$die xMin]}]]
    set spine_low [um [$box_u_bank2 yMax]]
    set spine_high [um [$box_u_bank0 yMin]]
  }

  # KEEP-OUT
  # No cell or macro in it, a hard placement blockage over it and routing blockages on M1 to M7.
  set keep_x0 [expr {$keepout_centre_x * $width - $keepout_size / 2}]
  set keep_y0 [expr {$keepout_centre_y * $height - $keepout_size / 2}]
  set keep_x1 [expr {$keep_x0 + $keepout_size}]
  set keep_y1 [expr {$keep_y0 + $keepout_size}]
  set intruders {}
  foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $keep_x0 && $x0 < $keep_x1 && $y1 > $keep_y0 && $y0 < $keep_y1} {
      lappend intruders [$inst getName]
    }
  }
  expect {![llength $intruders]} "keep-out empty of cells and macros ([lrange $intruders 0 4])"
  # Blockages are drawn on the 1 nm grid, so they may miss the exact box by that much.
  set grid 0.001
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= $keep_x0 + $grid && $y0 <= $keep_y0 + $grid && $x1 >= $keep_x1 - $grid && $y1 >= $keep_y1 - $grid} {
      set placement_blocked 1
    }
  }
  expect {$placement_blocked} "hard placement blockage over the keep-out"
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    if {[$box getTechLayer] ne "NULL" && $x0 <= $keep_x0 + $grid && $y0 <= $keep_y0 + $grid && $x1 >= $keep_x1 - $grid && $y1 >= $keep_y1 - $grid} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked_layers} {
      lappend missing $layer
    }
  }
  expect {![llength $missing]} "routing blockages over the keep-out on M1 to M7 (missing: $missing)"
  # A routed net's wire is read shape by shape along its paths (dbWire has no geometry list).
  set wired 0
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set box [$path_shape cget -shape]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] >= 8} continue
        lassign [box_um $box] x0 y0 x1 y1
        if {$x1 > $keep_x0 && $x0 < $keep_x1 && $y1 > $keep_y0 && $y0 < $keep_y1} {
          incr wired
        }
      }
    }
  }
  expect {$wired == 0} "no signal wire below M8 in the keep-out ($wired)"
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getBottomLayer]
        }
        if {$layer eq "NULL" || [$layer getRoutingLevel] >= 8} continue
        lassign [box_um $box] x0 y0 x1 y1
        if {$x1 > $keep_x0 && $x0 < $keep_x1 && $y1 > $keep_y0 && $y0 < $keep_y1} {
          incr straps
        }
      }
    }
  }
  expect {$straps == 0} "no supply wire or via below M8 in the keep-out ($straps)"

  # PORT SIDES
  if {[info exists west_column]} {
    set sides [list \
      {req*} west spine {rsp*} west spine {cln_*} east spine \
      {axi_*} south column {ahb_*} north column {clk} north column {hclk} north column \
      {rst_n} north column {hresetn} north column {scan_*} north column {test_mode} north column]
    foreach {pattern side span} $sides {
      set pins [pin_boxes $pattern]
      set misplaced {}
      foreach pin $pins {
        lassign $pin name layer box
        lassign $box x0 y0 x1 y1
        set inside [expr {$span eq "spine" ? ($y0 >= $spine_low && $y1 <= $spine_high) : ($x1 <= $west_column)}]
        if {[edge_of $box] ne $side || !$inside} {
          lappend misplaced $name
        }
      }
      expect {[llength $pins] > 0 && ![llength $misplaced]} \
        "$pattern on the $side edge, [expr {$span eq "spine" ? "level with the spine" : "in the west column"}] ([llength $pins] pins, misplaced: [lrange $misplaced 0 3])"
    }
  }

  # WRITE-BACK SRAMS
  # A facing pair in the south of the west column.
  set buffers {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $buffer_macro} {
      lappend buffers [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set buffers [lsort -real -index 0 $buffers]
  set orients {}
  set placed_in 1
  foreach item $buffers {
    set inst [lindex $item 1]
    lappend orients [$inst getOrient]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[info exists west_column] && ($x1 > $west_column || $y1 > $height / 2)} {
      set placed_in 0
    }
  }
  expect {[llength $buffers] == 2 && $orients eq {MY R0} && $placed_in} "write-back SRAMs face each other in the south-west ($orients)"
}

# SCAN CHAINS
# A chain is traced from its scan_in port through scan flops (SI to QN or Q) to scan_out.
# Chains are stitched at placement, so a floorplan database is held to the scan swap alone
# and the chain lines say that they were not judged.
set stitched 1
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "floorplan"} {
  set stitched 0
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
expect {[llength $scan_flops] > 0 && $plain_flops == 0} \
  "every flop is a scan flop ([llength $scan_flops] scan, $plain_flops plain)"
if {$stitched} {
  # The next flop reads the net at SI, directly or through repair buffers and inverters.
  proc next_flop {net {depth 0}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
    if {$depth > 8} {
      return ""
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          set found [next_flop [$out getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
    return ""
  }
  set longest 0
  set chained 0
  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set length 0
    set inst [next_flop [$bterm getNet]]
    while {$inst ne "" && $length <= 10000} {
      incr length
      set out [$inst findITerm QN]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} break
      set inst [next_flop [$out getNet]]
    }
    if {$length} {
      incr chain_count
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
  }
  expect {$chain_count > 0 && $longest <= 500} "scan chains of at most 500 flops ($chain_count chains, longest $longest)"
  expect {$chained == [llength $scan_flops] && $chained > 0} "every scan flop is on a chain ($chained of [llength $scan_flops])"
} else {
  puts "check_floorplan: not judged  scan chains (stitched at placement; this is a floorplan database)"
}

finish
