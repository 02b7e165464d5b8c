source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
# Every bank pin is driven and loaded by a repeater of the top. The session that writes
# the bank's timing views leaves the drivers out, because write_timing_model would fold
# the clock driver into every arc and the top adds its own.
set bank_inputs [all_inputs -no_clocks]
set bank_outputs [all_outputs]
if {![info exists ::env(BANK_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $bank_inputs
}
set_load 5 $bank_outputs

# PARTITION BUDGETS
# Time outside the bank, counted from the mean clock arrival at its registers.
set bank_input_budget 550
set bank_output_budget 600
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $bank_input_budget $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max $bank_output_budget $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
