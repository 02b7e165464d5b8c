# CONSTRAINTS
set level_sdc [list [file join $project_root constraints slc_tag_engine.sdc]]
set bank_views [file join $project_root build tag_bank views]
if {[info exists ::env(BANK_VIEWS)]} {
  set bank_views [file normalize $::env(BANK_VIEWS)]
}
set bank_gds [file join $project_root build tag_bank 6_final.gds]
if {[info exists ::env(BANK_GDS)]} {
  set bank_gds [file normalize $::env(BANK_GDS)]
}
set macro_libs [dict create]
foreach corner {SS TT FF} role {slow typical fast} {
  dict set macro_libs $corner [list [file join $platform_dir lib NLDM fakeram7_64x256.lib] \
                                    [file join $bank_views tag_bank_$role.lib]]
}

# Only shift times scan_out, so the functional mode leaves it out.
set untimed_endpoints {}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq "func"} {
  set untimed_endpoints {scan_out*}
}

# FLOORPLAN
set planned_width 486.0               ;# 2:1, the height is set by the keep-out
set aspect 2.0
set west_column 105.0                 ;# request ports, AHB registers, AXI manager, write-back SRAMs
set row_height 0.27
set bank_master tag_bank
set bank_channel 12.0
set keepout_size 24.0
set keepout_centre_x 0.60
set keepout_centre_y 0.45
set buffer_macro fakeram7_64x256
set buffer_gap 20.0                   ;# logic and hold buffers between the facing SRAMs
set buffer_y 20.0                     ;# above the AXI port registers on the south edge
set macro_halo 2.0
set tap_distance 25

# POWER GRID
set grid_pin_layer M9
set bump_pitch 50.0
set bump_size 16.0

# PLACEMENT
# Run P8 packed the logic to 40-59% in the spine's west half and left the east half
# empty; its router kept 3,158 markers there, most of them M2 end-of-line keep-outs.
set place_density 0.40
set place_repair_timing 1
set place_hold_test_controls 1         ;# scan_en is buffered by the repair after global placement
set place_legalize_options {-max_displacement {2000 400}}   ;# repeaters of long nets can land over a bank
set place_modes {-timing_driven}             ;# routability mode cost minutes and no overflow

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
