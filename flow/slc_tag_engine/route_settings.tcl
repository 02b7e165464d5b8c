# TEST CONTROLS
# The scan enable's tree is built for slew and load at placement. Sign-off holds it
# constant in both modes, so the later stages leave its 6,900 paths untimed too.
rename read_constraints read_level_constraints
proc read_constraints {{free_test_controls 1}} {
  read_level_constraints $free_test_controls
  if {$free_test_controls} {
    set_false_path -from [get_ports {scan_en test_mode}]
  }
}
lappend untimed_endpoints */SE

# SCAN INPUT BUFFERS
# The placement stage holds the scan inputs while it buffers the ports, so buffer_ports
# passes them by, and run P8's scan_in[41] drove 400 um of wire at 943 ps of slew in
# shift. Each gets a buffer at its pin here, and the repair after the tree sizes the rest.
proc pre_clock_tree {} {
  set block [ord::get_db_block]
  foreach port [get_ports {scan_in[*]}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$bterm getNet] getName] -location $location \
      -buffer_name scan_in_buffer
  }
  puts "cts: [llength [get_ports {scan_in[*]}]] scan input buffers"
}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 50
# A bank's clock pin leads the top's registers by the bank's own mean register arrival
# at SS, which its timing view records.
set bank_latency_file [file join $bank_views tag_bank_slow.latency]
if {![file exists $bank_latency_file]} {
  error "route settings: no bank clock latency in $bank_latency_file"
}
set bank_latency [string trim [read [open $bank_latency_file]]]
set macro_clock_leads [list fakeram* 60 tag_bank $bank_latency]
set balance_quantile 0.85             ;# leaves are delayed up to this share of registers' arrival
set balance_tolerance 10
set max_shared_gates 8               ;# moved gates and SRAM buffers on one tree net
set far_sink_distance 50             ;# um from a register to the buffer that drives its clock
set far_group_extent 30              ;# um, width plus height of the registers a new buffer drives
source [file join $project_root flow $level clock_tree.tcl]

# TIMING REPAIR
# Run P15 lost 14.9 ps of setup from the global route's estimate (-13.1 ps after its repair)
# to the routed parasitics (-28.0 ps), on the same paths: the repairs aim 20 ps beyond.
set setup_margin 20
set hold_margin 8
# Run P12's hold repair after global route buffered the input cln_cmd_ready, which then
# missed setup by 45.5 ps at sign-off: hold buffers stay off paths with less setup slack.
set hold_setup_margin 30
set hold_buffer_percent 2.6          ;# of the cells, about 1,230 buffers
# Run P8 left 269 pins over the 320 ps slew limit after routing; run P15, at a margin of 10%,
# 130 pins up to 388.9 ps, 35% above the global route's target of 288 ps: the margin is 25%.
set design_slew_margin 25

# ROUTING
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
