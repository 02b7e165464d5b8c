# Writes the die, macros, blockages, pins and a cell-density grid of a database as plain rectangles for layout_picture.py.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc box {kind rect} {
  global out
  puts $out "$kind [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

# OUTLINE AND MACROS
box die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box "macro:[$master getName]" [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  box blockage [$blockage getBBox]
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      box pin $pin_box
    }
  }
}

# CELL DENSITY
set bin 4.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set rect [$inst getBBox]
  set x [expr {int(([$rect xMin] + [$rect xMax]) / 2.0 / $dbu / $bin)}]
  set y [expr {int(([$rect yMin] + [$rect yMax]) / 2.0 / $dbu / $bin)}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[info exists density($x,$y)]} {
    set density($x,$y) [expr {$density($x,$y) + $area}]
  } else {
    set density($x,$y) $area
  }
}
foreach key [array names density] {
  lassign [split $key ,] x y
  set fill [expr {$density($key) / ($bin * $bin)}]
  puts $out "cells [expr {$x * $bin}] [expr {$y * $bin}] [expr {($x + 1) * $bin}] [expr {($y + 1) * $bin}] $fill"
}
close $out
