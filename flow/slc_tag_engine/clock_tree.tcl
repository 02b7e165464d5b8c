# TRUNK NETS
# Nets above every leaf buffer
proc trunk_nets {} {
  set common ""
  dict for {name buffer} $::leaf_buffers {
    set chain {}
    while {$buffer ne ""} {
      set chain [linsert $chain 0 [[$buffer findITerm A] getNet]]
      set buffer [tree_driver $buffer]
    }
    if {$common eq ""} {
      set common $chain
      continue
    }
    set length 0
    while {$length < [llength $common] && [lindex $common $length] eq [lindex $chain $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  return $common
}

# The arrivals are read from the timing graph, which a netlist edit leaves stale, so
# every reading starts with a timing update.
proc bank_arrivals {bank_pins estimate} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $bank_pins {
    lappend arrivals [clock_arrival $pin]
  }
  return $arrivals
}

# Trunk repeaters after the first
proc trunk_cells {pin first} {
  set first_name [get_name [get_cells -of_objects $first]]
  set names {}
  set net [get_nets -of_objects [get_pins [get_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]/A]]
  while {1} {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[get_name $driver] eq $first_name} {
      return $names
    }
    lappend names [get_name $driver]
    set net [get_nets -of_objects [get_pins [get_name $driver]/A]]
  }
}

proc set_trunk_sizes {pin first repeater_size end_size} {
  foreach name [trunk_cells $pin $first] {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$repeater_size] 0]
  }
  set end [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  replace_cell $end [lindex [get_lib_cells */$end_size] 0]
}

# Live buffers of a clock tree
proc tree_cells {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set below [tree_cells [[$inst findITerm Y] getNet]]
      if {[llength $below] || [drives_sink [[$inst findITerm Y] getNet]]} {
        lappend found $inst {*}$below
      }
    } elseif {[string match ICG* $master]} {
      lappend found {*}[tree_cells [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}

proc drives_sink {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Trunk from a tap to a bank's pin buffer
# It runs down from the tap first and then along the bank's edge, clear of the keep-out.
proc build_trunk {pin tap cell spacing} {
  global block
  set bank [get_name [get_cells -of_objects $pin]]
  set end [[[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput] getInst]
  set end_input [$end findITerm A]
  if {[$end_input getNet] ne "NULL"} {
    disconnect_pin [get_nets [[$end_input getNet] getName]] [get_pins [$end getName]/A]
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk_${bank}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      delete_instance [get_cells [$inst getName]]
      delete_net [get_nets [$net getName]]
    }
  }
  lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
  lassign [$end getLocation] end_x end_y
  set run_y [expr {abs($end_y - $tap_y)}]
  set run_x [expr {abs($end_x - $tap_x)}]
  set count [expr {max(1, int(round(double($run_x + $run_y) / $spacing)))}]
  set input [$end getName]/A
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set name clkbuf_trunk_${bank}_$index
    make_instance $name $cell
    odb::dbNet_create $block clknet_trunk_${bank}_$index
    connect_pin clknet_trunk_${bank}_$index $name/Y
    connect_pin clknet_trunk_${bank}_$index $input
    set along [expr {double($index) / $count * ($run_x + $run_y)}]
    if {$along <= $run_y} {
      set x $tap_x
      set y [expr {$tap_y + ($end_y > $tap_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$tap_x + ($end_x > $tap_x ? 1 : -1) * ($along - $run_y)}]
      set y $end_y
    }
    set repeater [$block findInst $name]
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    set input $name/A
  }
  connect_pin [get_nets [$tap getName]] $input
  return [get_pins $input]
}

# SHARED TREE NETS
# In run P13 the branch balancing hung 44 of the write-back buffer's clock gates on one net of
# the tree's fourth level (clkbuf_4_4_0_clk_regs: 60 pins, 163 fF, 189 ps of slew at SS). The
# leaf buffer behind it then took 234 ps, and the AXI manager's read-data registers below it
# arrived 131 ps later on global route parasitics than on placement's, which missed hold by
# 134 ps. Each tree net that more than max_group of the moved gates and SRAM buffers share
# keeps its other loads, and the moved ones go to copies of its driver on the driver's own
# input net, one copy for each group of up to max_group of them, at the group's middle, so
# that they keep about the arrival that the balancing chose for them.
proc split_groups {items max_group} {
  if {[llength $items] <= $max_group} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_group] \
            [split_groups [lrange $sorted $half end] $max_group]]
}

proc split_shared_nets {max_group} {
  global block
  set moved [dict create]
  foreach pin $::gate_pins {
    dict lappend moved [get_full_name [get_nets -of_objects $pin]] $pin
  }
  foreach {pin sram_pin} $::sram_buffers {
    dict lappend moved [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set copies 0
  dict for {net_name pins} $moved {
    if {[llength $pins] <= $max_group} continue
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set input_net [[$driver_inst findITerm A] getNet]
    set items {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      lappend items [list $pin $x $y]
    }
    set groups [split_groups $items $max_group]
    foreach group $groups {
      set name clkbuf_share_$copies
      make_instance $name [lindex [get_lib_cells */[$master getName]] 0]
      odb::dbNet_create $block clknet_share_$copies
      connect_pin clknet_share_$copies $name/Y
      connect_pin [get_nets [$input_net getName]] $name/A
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item pin x y
        disconnect_pin [get_nets $net_name] $pin
        connect_pin clknet_share_$copies $pin
        incr sum_x $x
        incr sum_y $y
      }
      set copy [$block findInst $name]
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    puts "clock tree: $net_name shared by [llength $pins] gates and SRAM buffers, [llength $groups] copies of [$driver_inst getName] ([$master getName])"
  }
  puts "clock tree: $copies driver copies for shared tree nets"
}

# FAR SINKS
# In run P19 the builder's leaf buffer clkbuf_4_7__f_u_wb_buffer/beat_clk, in the gated beat_clk
# branch, stood at (101.8, 86.7) um and drove 8 registers 40 to 95 um away (x 127.7 to 183.2 um);
# sign-off read 98.0 ps of clock slew at TT at them, 60 allowed. Registers farther than
# far_sink_distance from the buffer that drives their clock go to a buffer of the same cell at
# their middle, fed from that buffer's own input net, one for each group no wider and taller
# together than far_group_extent. A group that takes all of a buffer's loads moves the buffer.
proc split_by_extent {items extent} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || $width + $height <= $extent} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_extent [lrange $sorted 0 [expr {$half - 1}]] $extent] \
            [split_by_extent [lrange $sorted $half end] $extent]]
}

proc split_far_sinks {distance_um extent_um} {
  global block
  set unit [$block getDefUnits]
  set distance [expr {int($distance_um * $unit)}]
  set extent [expr {int($extent_um * $unit)}]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend drivers $inst
    }
  }
  set copies 0
  set moved 0
  foreach inst $drivers {
    set net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $input_net eq "NULL"} continue
    lassign [$inst getLocation] driver_x driver_y
    set loads 0
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr loads
      set sink [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match *DF* [[$sink getMaster] getName]]} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $distance} {
        lappend far [list $iterm $x $y]
      }
    }
    if {![llength $far]} continue
    set groups [split_by_extent $far $extent]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {[llength $group] == $loads} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
        set target [$inst getName]
      } else {
        set target clkbuf_far_$copies
        set copy [odb::dbInst_create $block [$inst getMaster] $target]
        set copy_net [odb::dbNet_create $block clknet_far_$copies]
        $copy_net setSigType CLOCK
        [$copy findITerm Y] connect $copy_net
        [$copy findITerm A] connect $input_net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      puts [format "clock tree: %d registers of %s, up to %.1f um from it, now on %s at (%.1f, %.1f) um" \
        [llength $group] [$inst getName] [expr {[tcl::mathfunc::max {*}[lmap item $group {expr {abs([lindex $item 1] - $driver_x) + abs([lindex $item 2] - $driver_y)}}]] / double($unit)}] \
        $target [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    }
  }
  puts "clock tree: far registers: $copies buffers added, $moved moved"
}

proc post_clock_tree {} {
  global block macro_clock_leads

  split_shared_nets $::max_shared_gates

  source [file join $::flow_scripts balance_leaves.tcl]
  balance_leaves $::balance_quantile $::balance_tolerance

  # BANK TRUNKS
  # A bank buffer on the register tree's root sat at the end of a long unbuffered wire,
  # which made the bank late and slowed the root. Each bank gets a repeater trunk instead.
  set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == tag_bank"] -filter "name == clk"]
  foreach pin $bank_pins {
    set end [get_pins [get_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]/A]
    disconnect_pin [get_nets -of_objects $end] $end
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set target [expr {$mean - [dict get $macro_clock_leads tag_bank]}]
  puts [format "clock tree: mean register arrival %.1f ps, bank target %.1f ps" $mean $target]

  # Tap scan
  set taps [lrange [trunk_nets] 1 end]
  set repeater_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0]
  set spacing 90000
  set scan {}
  foreach tap $taps {
    set firsts [lmap pin $bank_pins {build_trunk $pin $tap $repeater_cell $spacing}]
    set arrivals [bank_arrivals $bank_pins 1]
    lappend scan $arrivals
    puts "clock tree: [$tap getName] [lmap arrival $arrivals {format %.1f $arrival}]"
  }
  foreach first $firsts {
    disconnect_pin [get_nets -of_objects $first] $first
  }

  # REGISTER TREE DELAY
  # The east banks are about 400 um of repeated wire from the clock port, which is more
  # than the register mean less the bank lead. Buffers at the register root then delay
  # every register, gate and SRAM below it. The delay is common to all register paths,
  # so they lose no slack to it.
  set latest 0
  for {set index 0} {$index < [llength $bank_pins]} {incr index} {
    set latest [expr {max($latest, [tcl::mathfunc::min {*}[lmap arrivals $scan {lindex $arrivals $index}]])}]
  }
  set shortfall [expr {$latest - $target - 5}]
  if {$shortfall > 0} {
    set root [[[lindex $taps end] getFirstOutput] getInst]
    lassign [$root getLocation] root_x root_y
    set input [$root getName]/A
    set feed [get_nets -of_objects [get_pins $input]]
    disconnect_pin $feed [get_pins $input]
    set delay_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
    set count [expr {int(ceil($shortfall / 20.0))}]
    for {set index 0} {$index < $count} {incr index} {
      make_instance clkbuf_delay_$index $delay_cell
      odb::dbNet_create $block clknet_delay_$index
      connect_pin clknet_delay_$index clkbuf_delay_$index/Y
      connect_pin clknet_delay_$index $input
      set buffer [$block findInst clkbuf_delay_$index]
      $buffer setLocation $root_x $root_y
      $buffer setPlacementStatus PLACED
      set input clkbuf_delay_$index/A
    }
    connect_pin $feed [get_pins $input]
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set target [expr {$mean - [dict get $macro_clock_leads tag_bank]}]
    puts [format "clock tree: %d buffers delay the register tree, mean %.1f ps, bank target %.1f ps" $count $mean $target]

    # Delay nets as taps
    # They stand at the root, so their arrivals are taken as the root input's plus the delay.
    set taps [lrange $taps 0 end-1]
    set scan [lrange $scan 0 end-1]
    set feed_arrivals [lindex $scan end]
    set feed_time [clock_arrival [get_pins -of_objects $feed -filter "direction == output"]]
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
      set offset [expr {[clock_arrival [get_pins clkbuf_delay_$index/Y]] - $feed_time}]
      lappend taps [$block findNet clknet_delay_$index]
      lappend scan [lmap arrival $feed_arrivals {expr {$arrival + $offset}}]
    }
  }

  # Tap choice
  set firsts {}
  set choices {}
  for {set index 0} {$index < [llength $bank_pins]} {incr index} {
    set closest ""
    foreach arrivals $scan tap $taps {
      set error [expr {abs([lindex $arrivals $index] - $target)}]
      if {$closest eq "" || $error < [lindex $closest 0]} {
        set closest [list $error $tap]
      }
    }
    set tap [lindex $closest 1]
    lappend choices $tap
    lappend firsts [build_trunk [lindex $bank_pins $index] $tap $repeater_cell $spacing]
  }

  # Size ladder
  # A size change drops the estimate of the nets at the cell, so every step is
  # estimated afresh.
  set ladder {
    {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
    {BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
    {BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
  }
  set best [lrepeat [llength $bank_pins] {}]
  foreach step $ladder {
    lassign $step repeater_size end_size
    foreach pin $bank_pins first $firsts {
      set_trunk_sizes $pin $first $repeater_size $end_size
    }
    set arrivals [bank_arrivals $bank_pins 1]
    puts "clock tree: $repeater_size $end_size [lmap arrival $arrivals {format %.1f $arrival}]"
    for {set index 0} {$index < [llength $bank_pins]} {incr index} {
      set error [expr {abs([lindex $arrivals $index] - $target)}]
      if {![llength [lindex $best $index]] || $error < [lindex $best $index 0]} {
        lset best $index [list $error $repeater_size $end_size]
      }
    }
  }
  foreach pin $bank_pins first $firsts choice $best {
    set_trunk_sizes $pin $first [lindex $choice 1] [lindex $choice 2]
  }
  set arrivals [bank_arrivals $bank_pins 1]
  foreach pin $bank_pins arrival $arrivals tap $choices choice $best {
    puts [format "clock tree: %s %.1f ps against %.1f ps, from %s, repeaters %s, pin buffer %s" [get_full_name $pin] \
      $arrival $target [$tap getName] [lindex $choice 1] [lindex $choice 2]]
  }

  split_far_sinks $::far_sink_distance $::far_group_extent

  # HELD THROUGH REPAIR
  # Repair swapped buffers near the root to SLVT in run P7, which moved the registers
  # by about 20 ps against the banks and SRAMs.
  set buffers [tree_cells [sta::sta_to_db_net [get_nets clk]]]
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts "clock tree: [llength $buffers] buffers held through repair"
}
