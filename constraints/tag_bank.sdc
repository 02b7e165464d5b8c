set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "tag_bank.sdc: no mode $mode (func, shift)"
}

# CLOCK
set clk_period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs come with a typical view only, so their arcs carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# TEST CONTROLS
# Shift holds scan_en and test_mode high, the functional mode holds them low.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
# Same hold as scan_en: test_mode only selects the reset bypass for shift.
set_case_analysis $test_level [get_ports test_mode]

# Chains are idle in the functional mode, so their inputs sit at 0. Their outputs keep
# the partition budget in both modes: the top leaves scan_out untimed in func.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_in[*]}]
}
