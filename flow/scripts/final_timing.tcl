# Timing on the extracted parasitics at each corner
# The stock report reads the SPEF once, which left the fast corner's hold some picoseconds off sign-off's.

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_SCRIPTS)/stage_summary.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
stage_summary $::env(REPORTS_DIR)/6_final_summary.txt
tree_report $::env(REPORTS_DIR)/6_final_tree.txt
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/6_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
