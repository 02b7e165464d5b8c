set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS
# Every flop becomes its scan twin of the same drive. DFFHQNx* keep their QN.
# DFFHQx4 has only a QN twin, so an inverter restores its Q. Any other register
# master stops the stage, because it would be left off the chains.
set plain_flops {}
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx[123]|DFFHQx4)_ASAP7_75t_(L|R|SL)$} $master_name]} {
    lappend plain_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
    lappend unknown "[$inst getName] ($master_name)"
  }
}
if {[llength $unknown]} {
  puts "scan_swap: no scan twin for [llength $unknown] registers:"
  foreach line [lrange $unknown 0 19] {
    puts "  $line"
  }
  error "scan_swap: unknown register masters"
}
if {![llength $plain_flops]} {
  error "scan_swap: no flops found"
}

# SCAN ENABLE AND TEMPORARY SCAN INPUT
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Every SI waits on one tie-low net until the chains are stitched after placement.
regexp {_(L|R|SL)$} [[[lindex $plain_flops 0] getMaster] getName] -> tie_vt
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$tie_vt] scan_tie]
[$tie findITerm L] connect $tie_net

# SWAP
set swapped [dict create]
set inverters 0
foreach inst $plain_flops {
  set name [$inst getName]
  regexp {^(DFFHQNx|DFFHQx)(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> family drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr {$family eq "DFFHQx" ? "Q" : "QN"}]
  set output_net [[$inst findITerm $output_pin] getNet]
  if {$clock_net eq "NULL" || $data_net eq "NULL"} {
    error "scan_swap: $name has an open clock or data pin"
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $tie_net
  if {$output_pin eq "QN"} {
    if {$output_net ne "NULL"} {
      [$flop findITerm QN] connect $output_net
    }
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_scan_qn]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_$vt] ${name}_scan_q]
    [$inverter findITerm A] connect $inverted_net
    if {$output_net ne "NULL"} {
      [$inverter findITerm Y] connect $output_net
    }
    incr inverters
  }
  if {$placed} {
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus PLACED
    if {$output_pin eq "Q"} {
      $inverter setLocation {*}$location
      $inverter setPlacementStatus PLACED
    }
  }
  dict incr swapped "${family}$drive -> SDFHx$drive"
}

dict for {kind count} $swapped {
  puts "scan_swap: $kind: $count"
}
puts "scan_swap: [llength $plain_flops] flops on scan_en, $inverters inverters restore Q"
