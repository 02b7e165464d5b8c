# Request and response ports on the west edge and clean ports on the east edge, level
# with the spine. AXI on the south edge and AHB, clocks, resets and scan on the north
# edge, both in the west column.
set block [ord::get_db_block]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend bank_boxes [$inst getBBox]
  }
}
set column_end [expr {[tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]] / 1e3 - 2}]
set spine_low [expr {[tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMax}]] / 1e3 + 1}]
set spine_high [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMin}]] / 1e3 - 1}]
proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}
set_io_pin_constraint -pin_names [ports_like {req* rsp*}] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [ports_like {cln_*}] -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names [ports_like {axi_*}] -region bottom:2-$column_end
set_io_pin_constraint -pin_names [ports_like {ahb_* clk hclk rst_n hresetn scan_* test_mode}] -region top:2-$column_end
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
