source [file join [file dirname [file normalize [info script]]] setup.tcl]

# DESIGN
read_db $synth_odb

# SCAN FLOPS
# Every flop takes its scan twin before the outline is sized. The chains are
# stitched by location after the first global placement.
source [file join $flow_scripts scan_swap.tcl]

read_corner_liberty SS
read_constraints
check_constraints
set block [ord::get_db_block]

# CELL AREA
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "floorplan: %d cells, %.1f um2 with scan flops, macros %.1f um2" $cell_count $cell_area $macro_area]

# LEVEL PLAN
source [file join $project_root flow $level floorplan.tcl]

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex [split [lindex $vt_list 0] V] 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex [split [lindex $vt_list 0] V] 0] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUMMARY
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%% (cells, taps, macros)" \
  [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] [expr {100.0 * $placed_area / $core_area}]]

write_db [file join $build_dir 2_floorplan.odb]
