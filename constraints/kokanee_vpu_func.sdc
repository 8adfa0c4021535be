# kokanee_vpu, functional mode
source /opt/signoff/sdc.tcl

# vclk
set period 1111
create_clock -name vclk -period $period [get_ports vclk]
set_clock_uncertainty -setup 33 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan enable at the flops
# scan_en stays low in this mode and reaches the scan flops and clock gates through two flops, so at
# sign-off their test enable pins are held low. The scan muxes then stand as in operation, and the
# synchronizers' second stages take only their first stages; the shift mode times these pins. The flow
# leaves them free, so that its hold repair covers the scan paths too.
set scan_enable_pins [get_pins -quiet */SE]
if {[info exists ::env(SIGNOFF_MODE)] && [llength $scan_enable_pins] > 0} {
  set_case_analysis 0 $scan_enable_pins
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core ports
set outside [at_mean_arrival vclk]
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# L2 port
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$outside -max 610 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 610 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Mesh pass-through
set_input_delay {*}$outside -max 445 [get_ports mesh_in_*]
set_input_delay {*}$outside -min 0 [get_ports mesh_in_*]
set_output_delay {*}$outside -max 445 [get_ports mesh_out_*]
set_output_delay {*}$outside -min 0 [get_ports mesh_out_*]

# Scan ports, while scan_en is low
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Ring ports
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets are asserted asynchronously and reach only the reset synchronizers.
# The bound keeps the assertion within a period of the pin.
set_max_delay $period -ignore_clock_latency -from [get_ports {vrst_n ring_rst_n}]

# The release is timed inside the synchronizers, so the reset pins have no hold check.
set_false_path -hold -from [get_ports {vrst_n ring_rst_n}]

# Ring node to registers. The request passes a two-flop synchronizer, and the address and data it
# qualifies are held until the acknowledge. One vclk period keeps them ahead of the synchronized request.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks vclk]

# The held bits change only while the handshake is idle, so the crossing has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks vclk]

# vclk to ring node. The acknowledge passes a two-flop synchronizer and the read data is held with it.
set_max_delay $period -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks ring_clk]

# The read data is held until the request falls, so this crossing has no hold check either.
set_false_path -hold -from [get_clocks vclk] -to [get_clocks ring_clk]
