# OUTLINE
# The width takes the cells and SRAMs to the target utilization of the core at the
# fixed height. The core stops one row short of the north and south edges, because
# pdngen drops no vias on a rail that lies on the die's edge.
set site_width 0.054
set outline_grid 0.432                ;# sites and M5 tracks both land on it
set core_height [expr {$bank_height - 2 * $row_height}]
set derived_width [expr {($cell_area + $macro_area) / ($target_utilization * $core_height)}]
puts [format "floorplan: width for %.0f%% is %.2f um" [expr {100 * $target_utilization}] $derived_width]
if {$bank_width eq ""} {
  set bank_width [expr {ceil($derived_width / $outline_grid) * $outline_grid}]
}
initialize_floorplan -die_area [list 0 0 $bank_width $bank_height] \
  -core_area [list 0 $row_height $bank_width [expr {$bank_height - $row_height}]] -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# SRAMS
# The 256x128 pins are M4 stubs on their west edge in R0, so each pair faces its
# logic with the west macro mirrored. The row stands against the north edge and
# leaves the rows along the south edge to the pipeline and the partition pins.
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set pin_grid 0.048                    ;# M4 tracks, so the SRAM pins stay on them
set directory [macros_of $row_macro $directory_macros]
set store [macros_of $row_macro $store_macros]
set ways [macros_of $way_macro *]
if {[llength $directory] != 2 || [llength $store] != 2 || [llength $ways] != 4} {
  error "floorplan: expected 2 directory, 2 store and 4 way SRAMs, found $directory / $store / $ways"
}
set row_master [[ord::get_db] findMaster $row_macro]
set row_width [expr {[$row_master getWidth] / 1e3}]
set core_top [expr {$bank_height - $row_height}]
set row_y [expr {floor(($core_top - [$row_master getHeight] / 1e3) / $pin_grid) * $pin_grid}]

# The width between the macros is shared out by the flops of each group, because
# only registers keep their unit's name in the flat netlist. The middle takes the
# pipeline control, replay queue, PLRU state and the tag-line ways.
proc flop_count {patterns} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}
set all_flops [flop_count *]
set directory_flops [flop_count $directory_units]
set store_flops [flop_count $store_units]
set free_width [expr {$bank_width - 4 * $row_width}]
set directory_gap [snap [expr {max($min_logic_gap, $free_width * $directory_flops / $all_flops)}] $site_width]
set store_gap [snap [expr {max($min_logic_gap, $free_width * $store_flops / $all_flops)}] $site_width]
set middle_width [expr {$free_width - $directory_gap - $store_gap}]
puts "floorplan: flops $all_flops, directory $directory_flops, store $store_flops"
set store_x [expr {2 * $row_width + $directory_gap + $middle_width}]

place_macro -macro_name [lindex $directory 0] -location [list 0 $row_y] -orientation MY
place_macro -macro_name [lindex $directory 1] -location [list [expr {$row_width + $directory_gap}] $row_y] -orientation R0
place_macro -macro_name [lindex $store 0] -location [list $store_x $row_y] -orientation MY
place_macro -macro_name [lindex $store 1] -location [list [expr {$bank_width - $row_width}] $row_y] -orientation R0

# The tag-line ways stand in the middle as two facing columns of two, against the north edge.
set way_master [[ord::get_db] findMaster $way_macro]
set way_width [expr {[$way_master getWidth] / 1e3}]
set way_height [expr {ceil([$way_master getHeight] / 1e3 / $pin_grid) * $pin_grid}]
set middle_centre [expr {2 * $row_width + $directory_gap + $middle_width / 2}]
set west_x [snap [expr {$middle_centre - $way_macro_gap / 2 - $way_width}] $site_width]
set east_x [snap [expr {$middle_centre + $way_macro_gap / 2}] $site_width]
set top_y [expr {floor(($core_top - $way_height) / $pin_grid) * $pin_grid}]
foreach name $ways x [list $west_x $west_x $east_x $east_x] \
        y [list $top_y [expr {$top_y - $way_height}] $top_y [expr {$top_y - $way_height}]] \
        orientation {MY MY R0 R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
puts [format "floorplan: directory logic %.2f um, middle %.2f um, store logic %.2f um" \
  $directory_gap $middle_width $store_gap]

# PARTITION PINS
source [file join $project_root flow $level pins.tcl]
