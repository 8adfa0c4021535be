# Timing repair at both corners

repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(PLACE_HOLD_MARGIN) -verbose

report_worst_slack -max
report_tns
report_worst_slack -min
