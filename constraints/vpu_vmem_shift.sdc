# vpu_vmem, scan shift mode
source /opt/signoff/sdc.tcl

# vclk from the tester
set period 10000
create_clock -name vclk -period $period [get_ports vclk]
set_clock_uncertainty -setup 33 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# The reset stays released while a pattern shifts.
set_case_analysis 1 [get_ports vrst_n]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The vector memory banks have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, split as in the functional mode
set outside [at_mean_arrival vclk]
set budget [expr {0.7 * $period}]
set timed_inputs [get_ports -filter "direction == input" {mreq* dma_cmd_* vcfg_* l2_* scan_in*}]
set_input_delay {*}$outside -max $budget $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
