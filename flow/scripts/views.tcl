# Partition abstract and timing view
# One corner a session, because with several loaded every view gets the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).odb

# The top drives the ports, so the views are written without driving cells.
# A routed database is timed with its tree and its extracted parasitics, a placed one with ideal clocks.
set spef $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).spef
set ::clock_tree_built [file exists $spef]
set ::env(TIMING_VIEWS) 1
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  read_spef $spef
}
read_sdc $::env(FUNC_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
report_worst_slack -max
report_worst_slack -min
