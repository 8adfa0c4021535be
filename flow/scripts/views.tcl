# Partition abstract and timing view
# One corner a session, because with several loaded every view gets the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).odb

# The top drives the ports, so the views are written without driving cells. A database with a tree is
# timed with propagated clocks and the best parasitics it has: extracted, global routes or placement.
set spef $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).spef
set stage [string index $::env(VIEWS_SOURCE) 0]
set ::clock_tree_built [expr {$stage >= 4}]
set ::env(TIMING_VIEWS) 1
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics [expr {$stage >= 5 ? "-global_routing" : "-placement"}]
}
read_sdc $::env(FUNC_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set corner $::env(CORNERS)
set views $::env(RESULTS_DIR)/[expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
report_worst_slack -max
report_worst_slack -min
