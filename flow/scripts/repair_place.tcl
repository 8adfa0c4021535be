# Timing repair at both corners

# Long wires at the top get repeaters every PLACE_MAX_WIRE_LENGTH um before timing repair
if {[info exists ::env(PLACE_MAX_WIRE_LENGTH)]} {
  repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH)
}

repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(PLACE_HOLD_MARGIN) -verbose

report_worst_slack -max
report_tns
report_worst_slack -min
