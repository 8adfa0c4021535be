# Slack and clock arrivals on the extracted parasitics, read once for each corner

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1

foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout}
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold

# Partition port registers, at the slow corner whose views give the insertion delay
source $::env(FLOW_SCRIPTS)/top_clock_report.tcl
report_partition_clocks
