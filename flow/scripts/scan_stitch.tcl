set block [ord::get_db_block]
set db [ord::get_db]
set level $::env(LEVEL)

# CHAINS OF THE LEVEL
# The level's own chains take its last scan ports, clk chains first. The top's
# first ports belong to the banks and are left as the RTL connects them.
set chain_plan [dict get {
  tag_bank       {clk 12}
  slc_tag_engine {clk 14 hclk 2}
} $level]
set max_chain_length 500

set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$port_count\]"] eq "NULL"} {
    error "scan_stitch: scan_in\[$port_count\] has no scan_out"
  }
  incr port_count
}
set own_chains [tcl::mathop::+ {*}[dict values $chain_plan]]
if {$port_count < $own_chains} {
  error "scan_stitch: $port_count scan ports, the level needs $own_chains"
}
set next_port [expr {$port_count - $own_chains}]

# NETLIST WALKS
proc output_of {iterms} {
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [output_of [$net getITerms]]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY CLOCK
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  error "scan_stitch: no scan_tie_low net, so the flops were not swapped"
}
set domains [dict create]
set faults {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne $tie_net} {
    lappend faults "[$inst getName] has SI off the tie net"
    continue
  }
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] is not placed"
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $clock]} {
    lappend faults "[$inst getName] is clocked from '$clock'"
    continue
  }
  dict lappend domains $clock $inst
}
if {[llength $faults]} {
  puts "scan_stitch: [llength $faults] flops can't be stitched:"
  foreach line [lrange $faults 0 19] {
    puts "  $line"
  }
  error "scan_stitch: flops off the plan"
}

# ORDER AND STITCH
# Flops are taken in a serpentine over horizontal bands. The band height is about
# the spacing that gives the shortest hops for the domain's flop density.
set sync_first_stage {(sync|reset)[^A-Za-z0-9]+stage1([^A-Za-z0-9]|$)}
set chains {}
foreach {clock chain_count} $chain_plan {
  set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    error "scan_stitch: $flop_count $clock flops for $chain_count chains"
  }
  set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
  if {$longest > $max_chain_length} {
    error "scan_stitch: $flop_count $clock flops need chains of $longest, more than $max_chain_length"
  }

  set x_list {}
  set y_list {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend x_list [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend y_list [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x_low [tcl::mathfunc::min {*}$x_list]
  set y_low [tcl::mathfunc::min {*}$y_list]
  set area [expr {double([tcl::mathfunc::max {*}$x_list] - $x_low + 1) * ([tcl::mathfunc::max {*}$y_list] - $y_low + 1)}]
  set band [expr {max(1, int(sqrt(3.0 * $area / $flop_count)))}]
  set keys {}
  foreach inst $flops x $x_list y $y_list {
    set row [expr {($y - $y_low) / $band}]
    lappend keys [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
    lappend ordered [lindex $key 2]
  }

  set base [expr {$flop_count / $chain_count}]
  set extra [expr {$flop_count % $chain_count}]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain never ends on a synchronizer's first stage, because scan_out would
    # then read a flop that can go metastable in the functional mode.
    set last [expr {$length - 1}]
    if {[regexp $sync_first_stage [[lindex $members $last] getName]]} {
      for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![regexp $sync_first_stage [[lindex $members $other] getName]]} break
      }
      if {$other < 0} {
        error "scan_stitch: chain of $clock holds only synchronizer first stages"
      }
      set moved [lindex $members $last]
      lset members $last [lindex $members $other]
      lset members $other $moved
      puts "scan_stitch: [$moved getName] moved off the end of its chain"
    }
    lappend chains [list $next_port $clock $members]
    incr next_port
  }
}

# SCAN PORTS
# scan_in enters through any port buffer. scan_out keeps the buffers that stand
# between it and the RTL's tie, and the one next to the tie now reads the last flop.
proc port_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set buffered [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {$buffered eq "NULL"} break
    set net $buffered
  }
  return $net
}

set unused_ties {}
set buffer_vt [lindex [regexp -inline {_(L|R|SL)$} [[[lindex $chains 0 2 0] getMaster] getName]] 1]
foreach chain $chains {
  lassign $chain port clock members
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set out_port [$block findBTerm "scan_out\[$port\]"]

  set previous [port_input_net $in_port]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Walk back over buffers that serve this port alone, to the RTL's tie.
  set net [$out_port getNet]
  set reader NULL
  set source NULL
  while {$net ne "NULL"} {
    set source [output_of [$net getITerms]]
    set sinks [expr {[llength [$net getBTerms]] + [load_count $net]}]
    if {$source eq "NULL" || $sinks != 1 || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
    set reader [$source getInst]
    set net [[$reader findITerm A] getNet]
    set source NULL
  }
  if {$source ne "NULL"} {
    set source_inst [$source getInst]
    if {![string match TIE* [[$source_inst getMaster] getName]]} {
      error "scan_stitch: [$out_port getName] is driven by [$source_inst getName], not by the RTL's tie"
    }
    lappend unused_ties $source_inst
  }
  if {$reader eq "NULL"} {
    $out_port disconnect
    set port_net [odb::dbNet_create $block "scan_out_$port"]
    $out_port connect $port_net
    set reader [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$buffer_vt] "scan_out_buffer_$port"]
    [$reader findITerm Y] connect $port_net
  }
  set input [$reader findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $previous
  if {![$reader isPlaced]} {
    $reader setLocation {*}[[lindex $members end] getLocation]
    $reader setPlacementStatus PLACED
  }
}

# TIES
# The RTL's ties on scan_out go once nothing else reads them, and the temporary
# scan input tie goes with the last flop off it.
lappend unused_ties [[output_of [$tie_net getITerms]] getInst]
foreach tie [lsort -unique $unused_ties] {
  set output [output_of [$tie getITerms]]
  set net [$output getNet]
  if {$net ne "NULL"} {
    if {[load_count $net] || [llength [$net getBTerms]]} continue
    $output disconnect
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $tie
}
if {[$block findNet scan_tie_low] ne "NULL"} {
  error "scan_stitch: flops are still on scan_tie_low"
}

# CHAIN FILE
set chain_file [file join $::build_dir scan_chains.txt]
set file [open $chain_file w]
puts $file "# chain domain port_in port_out length parity, then the flops from scan_in to scan_out"
foreach chain $chains {
  lassign $chain port clock members
  set length [llength $members]
  puts $file "chain $port $clock scan_in\[$port\] scan_out\[$port\] $length [expr {$length % 2}]"
  set wire 0
  set previous [lindex $members 0]
  foreach inst $members {
    puts $file "  [$inst getName]"
    lassign [$inst getLocation] x y
    lassign [$previous getLocation] previous_x previous_y
    incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous $inst
  }
  puts [format "scan_stitch: scan_in\[%d\] to scan_out\[%d\], %s, %d flops, %.0f um between them" \
    $port $port $clock $length [expr {$wire / double([$block getDbUnitsPerMicron])}]]
}
close $file
puts "scan_stitch: [llength $chains] chains written to $chain_file"
