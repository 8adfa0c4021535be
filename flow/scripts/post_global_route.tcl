# Figures after global routing and its repairs

bank_reserve_remove

source $::env(FLOW_SCRIPTS)/stage_summary.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
stage_summary $::env(REPORTS_DIR)/5_1_grt_summary.txt
tree_report $::env(REPORTS_DIR)/5_1_grt_tree.txt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
