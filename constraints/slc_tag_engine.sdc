set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "slc_tag_engine.sdc: no mode $mode (func, shift)"
}

# CLOCKS
set clk_period [dict get {func 1000 shift 10000} $mode]
set hclk_period [dict get {func 2500 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Commands, configuration and status cross by toggle
# handshakes whose data are held until the far side has synchronized the toggle, so
# a path between the domains needs no hold check and at most one core period of delay.
set crossing_bound 1000
# Status and counters to the AHB registers: held data, bounded by one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Commands and configuration to the core: held data, bounded by one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Held data need no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Held data need no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The write-back SRAMs come with a typical view only, so their arcs carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# TEST CONTROLS
# Shift holds scan_en and test_mode high, the functional mode holds them low.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
# Same hold as scan_en: test_mode only selects the reset bypass for shift.
set_case_analysis $test_level [get_ports test_mode]

# DRIVERS AND LOADS
proc port_group {patterns direction} {
  get_ports -quiet -filter "direction == $direction" $patterns
}
set request_ports {req0_* req1_* rsp0_* rsp1_*}
set clean_ports {cln_*}
set axi_ports {axi_*}
set ahb_ports {ahb_*}
set control_ports {clk hclk rst_n hresetn scan_en test_mode}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [port_group $request_ports input]
set_load 3 [port_group $request_ports output]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [port_group $clean_ports input]
set_load 3 [port_group $clean_ports output]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [port_group $axi_ports input]
set_load 8 [port_group $axi_ports output]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [port_group $ahb_ports input]
set_load 4 [port_group $ahb_ports output]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $control_ports]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in[*]}]
set_load 4 [get_ports {scan_out[*]}]

# PORT BUDGETS
# Outside delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

proc port_budget {reference patterns budget} {
  set inputs [port_group $patterns input]
  set outputs [port_group $patterns output]
  set_input_delay {*}$reference -max $budget $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max $budget $outputs
  set_output_delay {*}$reference -min 0 $outputs
}

# request and response ports, west
port_budget $clk_outside $request_ports 400
# clean command and completion, east
port_budget $clk_outside $clean_ports 450
# AXI manager, south
port_budget $clk_outside $axi_ports 550
# AHB-Lite registers on the fabric clock, north
port_budget $hclk_outside $ahb_ports 1100

# RESETS
# rst_n and hresetn are asserted asynchronously and released through the reset
# synchronizers. Their input delays only give the bounds below a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
# Asynchronous assertion reaches every register within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Asynchronous inputs have no hold check; release is synchronized.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# SCAN
# The last two chains hold the hclk flops, so their ports count from hclk.
set last [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set hclk_scan {}
foreach chain [list [expr {$last - 1}] $last] {
  lappend hclk_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set clk_scan {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[get_full_name $port] ni $hclk_scan} {
    lappend clk_scan [get_full_name $port]
  }
}
# Sign-off holds scan_en and the chains' inputs in the functional mode, while the flow
# times them there to buffer the enable and mend hold on the shift paths. That mode
# gives them a budget that fits its period.
set scan_budget [dict get {func 550 shift 1100} $mode]
port_budget $clk_outside [concat $clk_scan scan_en] $scan_budget
port_budget $hclk_outside $hclk_scan 1100

if {$mode eq "func"} {
  # Chains are idle in the functional mode, so their inputs sit at 0.
  set_case_analysis 0 [get_ports {scan_in[*]}]
  # A chain's last flop is a functional register too, and only shift reads it at scan_out.
  set_false_path -to [get_ports {scan_out[*]}]
}
