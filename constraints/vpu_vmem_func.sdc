# vpu_vmem, functional mode
source /opt/signoff/sdc.tcl

# vclk
set period 1111
create_clock -name vclk -period $period [get_ports vclk]
set_clock_uncertainty -setup 33 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The vector memory banks have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# Port drivers and loads
# Timing views leave the drivers out, because write_timing_model would count them into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Registered ports
# 30% of the period is inside, and 70% for the far side and the top wire.
set outside [at_mean_arrival vclk]
set budget [expr {0.7 * $period}]
set registered_inputs [get_ports -filter "direction == input && name != vclk" *]
set_input_delay {*}$outside -max $budget $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
