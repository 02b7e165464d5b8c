# SCAN ORDER BY CLOCK LEAF (trial; no stage sources it)
# Meant to be sourced by a level's post_clock_tree, after the tree is built and balanced,
# with scan_reorder_window set:
#   source [file join $::flow_scripts scan_reorder.tcl]
#   set ::scan_reorder_window 6
#   scan_reorder
# It needs cts.tcl's clock_arrival procedure. The stitcher orders each chain in a
# serpentine over the die at placement, before any tree exists, so most hops join flops
# on two different leaf buffers, and the skew between them at FF takes the hops under
# the hold margin. On run P20's bank tree, 1,357 of the 1,369 scan inputs under 8 ps of
# hold at FF were reached from a flop on another leaf net.
#
# Each chain keeps its flops and its ports. Its flops are grouped by the net that drives
# their clock pin. The groups go in blocks of scan_reorder_window, in the order of their
# mean place along the old chain; inside a block the group whose clock arrives latest
# (slow corner) goes first, so that a hop between groups goes from a later launch to an
# earlier capture; inside a group each next flop is the nearest one left. The chain is
# then stitched again: each scan input reads the previous flop's QN (through no buffer),
# the first the scan_in net, and the scan_out reader the last flop's QN. A chain never
# ends on a synchronizer's first stage.
#
# Trial on run P20's bank (run record "Release run from a clean clone: input references read
# after the parasitics", section "Trial: scan chains ordered by clock leaf"): hold buffers of the tree and global-route
# repairs 1,403 to 387, but the scan wiring from 11,855 to 24,071 um loads the flops' QN
# nets, and the setup repair takes back most of the area; 4,511 um2 of cells at global
# route against 4,606 um2, still over the utilization bar.

# The flop whose QN reaches a net through buffers alone, or NULL.
proc scan_reorder_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} { return $inst }
    if {![string match BUF* $master]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc scan_reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_reorder {} {
  set block [ord::get_db_block]
  set chains 0
  set hops_before 0
  set hops_after 0
  set cross_before 0
  set cross_after 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} continue
    # Walk back from scan_out to the last flop, through the port's buffers.
    set net [$bterm getNet]
    set reader NULL
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} break
      if {![string match BUF* [[$inst getMaster] getName]]} { set driver NULL; break }
      set reader $inst
      set net [[$inst findITerm A] getNet]
    }
    if {$driver eq "NULL" || $reader eq "NULL"} continue
    # Walk forward from the scan_in side is not possible through shared QN nets, so the
    # chain is walked backward: each flop's SI net is driven by the previous flop's QN.
    set members [list [$driver getInst]]
    set first_net ""
    while {1} {
      set si_net [[[lindex $members 0] findITerm SI] getNet]
      set prev [scan_reorder_source $si_net]
      if {$prev eq "NULL"} {
        set first_net $si_net
        break
      }
      set members [linsert $members 0 $prev]
      if {[llength $members] > 1000} { error "scan_reorder: chain of scan_out\[$port\] does not end" }
    }
    if {[llength $members] < 2} continue
    incr chains

    # Groups by clock net, ordered by mean old position.
    set groups [dict create]
    set index 0
    set previous_clock ""
    foreach inst $members {
      set clock [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $clock [list $index $inst]
      if {$previous_clock ne "" && $clock ne $previous_clock} { incr cross_before }
      set previous_clock $clock
      incr index
    }
    incr hops_before [expr {[llength $members] - 1}]
    set keys {}
    dict for {clock entries} $groups {
      set sum 0.0
      foreach entry $entries { set sum [expr {$sum + [lindex $entry 0]}] }
      lappend keys [list [expr {$sum / [llength $entries]}] $clock]
    }
    # Walk: groups go in blocks of scan_reorder_window along the old chain (by mean
    # place), and inside a block the group whose registers' clock arrives latest goes
    # first, so that a hop between groups goes from a later launch to an earlier capture
    # and gains hold. Inside a group each next flop is the nearest one left.
    set pending {}
    set sorted [lsort -real -index 0 $keys]
    for {set w 0} {$w < [llength $sorted]} {incr w $::scan_reorder_window} {
      set part {}
      foreach key [lrange $sorted $w [expr {$w + $::scan_reorder_window - 1}]] {
        set clock [lindex $key 1]
        set sum 0.0
        foreach entry [dict get $groups $clock] {
          set sum [expr {$sum + [clock_arrival [get_pins [[lindex $entry 1] getName]/CLK]]}]
        }
        lappend part [list [expr {$sum / [llength [dict get $groups $clock]]}] $clock]
      }
      foreach key [lsort -real -decreasing -index 0 $part] {
        lappend pending [lindex $key 1]
      }
    }
    set ordered {}
    set here [[lindex $members 0] getLocation]
    while {[llength $pending]} {
      set best [lindex $pending 0]
      set at [lsearch -exact $pending $best]
      set pending [lreplace $pending $at $at]
      set left {}
      foreach entry [dict get $groups $best] {
        lappend left [lindex $entry 1]
      }
      while {[llength $left]} {
        set pick 0
        set pick_distance ""
        set index 0
        foreach inst $left {
          set d [scan_reorder_distance $here [$inst getLocation]]
          if {$pick_distance eq "" || $d < $pick_distance} {
            set pick_distance $d
            set pick $index
          }
          incr index
        }
        set inst [lindex $left $pick]
        set left [lreplace $left $pick $pick]
        lappend ordered $inst
        set here [$inst getLocation]
      }
    }

    # A chain never ends on a synchronizer's first stage (as in the stitcher).
    set sync_first_stage {(sync|reset)[^A-Za-z0-9]+stage1([^A-Za-z0-9]|$)}
    set last [expr {[llength $ordered] - 1}]
    if {[regexp $sync_first_stage [[lindex $ordered $last] getName]]} {
      for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![regexp $sync_first_stage [[lindex $ordered $other] getName]]} break
      }
      if {$other < 0} { error "scan_reorder: chain of scan_out\[$port\] holds only synchronizer first stages" }
      set moved [lindex $ordered $last]
      lset ordered $last [lindex $ordered $other]
      lset ordered $other $moved
    }
    incr hops_after [expr {[llength $ordered] - 1}]
    incr cross_after [expr {[dict size $groups] - 1}]

    # Stitch again.
    set previous $first_net
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      set old_net [[$scan_input getNet] getName]
      if {$old_net ne [$previous getName]} {
        set pin [get_pins [$inst getName]/SI]
        disconnect_pin [get_nets $old_net] $pin
        connect_pin [get_nets [$previous getName]] $pin
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set old_net [[[$reader findITerm A] getNet] getName]
    if {$old_net ne [$previous getName]} {
      set pin [get_pins [$reader getName]/A]
      disconnect_pin [get_nets $old_net] $pin
      connect_pin [get_nets [$previous getName]] $pin
    }
  }
  if {$chains == 0} {
    error "scan_reorder: no chain found"
  }
  puts [format "scan_reorder: %d chains, %d hops; hops between clock nets %d before, %d after" \
    $chains $hops_after $cross_before $cross_after]
}
