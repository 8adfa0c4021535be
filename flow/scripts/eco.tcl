# Timing ECO on the routed database
# The router leaves a net that still has its wires alone in its first passes, so only the nets that the
# repair touches lose theirs, and every other wire keeps its patches.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]

# Parasitics
# Nets keep their extracted values until the repair changes them.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

# The database's guides date from before the detailed router, and the resizer can't build a tree from
# some of them (RSZ-0074), so the nets that the repair changes are estimated from their placement.
est::set_parasitics_src placement

# Constraints
# The functional mode, with the scan enables free, so that hold repair covers the scan links as well as
# the shift mode would.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Loads set after an arrival was asked for reach the nets only once the parasitics are read again
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

proc eco_figures {stage} {
  foreach corner $::env(CORNERS) {
    set setup [format %.1f [sta::worst_slack -max -scene $corner]]
    set hold [format %.1f [sta::worst_slack -min -scene $corner]]
    utl::info FLW 960 "ECO $stage: $corner setup $setup ps, hold $hold ps"
  }
  utl::info FLW 961 "ECO $stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
eco_figures before
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

# Clock levelling, where ECO_CLOCK_LEVEL is 1: threshold-voltage swaps in the tree, ahead of the
# repair; the footprint ECO levels within its own session, so that its list of swaps holds these too
source $::env(FLOW_SCRIPTS)/eco_clock_level.tcl

# Threshold-voltage swaps only, with every wire kept
if {[env_var_equals ECO_FOOTPRINT_ONLY 1]} {
  source $::env(FLOW_SCRIPTS)/eco_footprint.tcl
  exit
}

clock_level_apply

# Cells before the repair
# The levelling's swaps keep every pin and wire, so they count as unchanged here.
remove_fillers
set master_before [dict create]
set location_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
  dict set location_before [$inst getName] [$inst getLocation]
}

# Repair
# Slew and load first, then hold, then setup with what the hold buffers left.
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_CAP_MARGIN_PCT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
  -max_buffer_percent 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
eco_figures repaired

# Placement of the new and resized cells
# Every other cell is locked while the placer legalizes, so that its wires stay where the router left them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# Those of new, resized or moved cells. A resized cell's pins lie elsewhere, so its wires go as well.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $master_before $name]} {
    incr added
  } elseif {[dict get $master_before $name] ne [[$inst getMaster] getName]
            || [dict get $location_before $name] ne [$inst getLocation]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 962 "ECO: $added cells added, $changed resized or moved, [dict size $touched] nets to route again."
global_connect

# Nothing repaired
# The router is not run again on a database that the repair left as it was. On revision B's lane, whose
# own routing session had ended with 0 markers, a fresh session reported 58 and kept them for three passes.
if {!$added && !$changed && ![dict size $touched]} {
  utl::info FLW 965 "ECO: nothing to repair; the fillers go back and the database is written without routing."
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(ECO_RESULT_DB)
  write_def $::env(ECO_RESULT_DEF)
  exit
}

# Routing
# The global router gives guides to the nets without wires. A pin that the router's new pin access puts
# out of reach of a kept wire stops it with DRT-1231: that net loses its wires too, and it starts again.
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt > $::env(ECO_ROUTE_ATTEMPTS) || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 963 "ECO: [$net getName] routed again, since $pin lost its access point."
}
utl::info FLW 964 "ECO: [detailed_route_num_drvs] router markers after the ECO."

# Fill and write
# The database and the DEF are written before anything extracts, since extraction drops the router's patches.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
write_db $::env(ECO_RESULT_DB)
write_def $::env(ECO_RESULT_DEF)
