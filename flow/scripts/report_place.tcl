# Placement summary

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# Timing
foreach corner $::env(CORNERS) {
  puts $summary "setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]"
  puts $summary "setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -scene $corner]]"
  puts $summary "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]"
  puts $summary "hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min -scene $corner]]"
}

# Bank address paths
# The grant drives the SRAM address pins in the cycle it is made, so these are the select-and-grant paths.
set address_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name =~ addr_in*"]
if {[llength $address_pins]} {
  set paths [find_timing_paths -to $address_pins -path_delay max -group_path_count 1]
  puts $summary "bank_address_slack_ps [format %.1f [get_property [lindex $paths 0] slack]]"
  report_checks -to $address_pins -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/3_place_bank_address.rpt
}

# Area, Vt mix and scan share
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
}
puts $summary "core_um [format %.3f [expr {[$core dx] / double($dbu)}]] x [format %.3f [expr {[$core dy] / double($dbu)}]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "flops $flops"
puts $summary "scan_flops $scan_flops"
close $summary

report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]
