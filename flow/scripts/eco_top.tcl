# Timing ECO on the routed top, with its clock ECO, routed once
# The top's timing ECO (eco.tcl) with the clock ECO (eco_clock_moves.tcl) ahead of the repair in the
# same session, so that the repair times the moved registers' new clock arrivals and one router pass
# serves both. Run apart, each needed a router pass of its own over the whole top (clean-b: 70 minutes
# for the repair's 102 hold buffers, then about half an hour for the clock ECO's 5 nets and again for
# the 12 hold buffers that its moves called for), and the whole make signoff did not fit a working day.
# The router leaves a net that still has its wires alone in its first passes, so only the nets that the
# repair and the clock moves touch lose theirs, and every other wire keeps its patches.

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

# Registers at the partitions' ports levelled by threshold-voltage swaps in the tree
# (eco_clock_level.tcl), before the global router's incremental mode opens: a swap keeps every wire, and
# that mode would take the swapped cells' wires away.
source $::env(FLOW_SCRIPTS)/eco_clock_level.tcl
clock_level_ports_apply

# Registers on the top's port paths levelled the same way (eco_port_level.tcl). A goal of 45 ps leaves
# 10 ps of sign-off's limit for its own extraction. A swap may not take setup or hold below 6 ps, the
# hold swaps' margin, since sign-off read FF hold 5 ps below the flow in clean-e. On a copy of clean-g's
# routed top two swaps brought the largest offset from -53.8 to +44.1 ps at SS in 92 s.
source $::env(FLOW_SCRIPTS)/eco_port_level.tcl
clock_level_io vclk 45 30 8 6

# Clock ECO
# The moves are chosen on the extracted parasitics. Moving a clock pin changes two nets, which the
# estimator then holds as changed, and the resizer refuses to start on such a state (EST-0104). So every
# net is estimated once, which clears that, the extracted values are read again, and only the changed
# clock nets keep estimates from their placement until the router has wired them.
source $::env(FLOW_SCRIPTS)/eco_clock_moves.tcl
set clock_moves [clock_eco_moves]
if {[env_var_equals ECO_CLOCK_REPORT_ONLY 1]} {
  utl::info FLW 986 "Clock ECO: [llength $clock_moves] registers to move; report only, nothing written."
  exit
}
global_route -start_incremental
set clock_touched [dict create]
if {[llength $clock_moves]} {
  set clock_touched [clock_eco_apply $clock_moves]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
  }
  est::set_parasitics_src placement
  dict for {name net} $clock_touched {
    set sta_net [sta::find_net $name]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      utl::error FLW 987 "Clock ECO: no timing net for $name."
    }
    est::estimate_parasitic_net $sta_net
  }
  sta::worst_slack_cmd max
  foreach move $clock_moves {
    set pin [iterm_name [lindex $move 0]]
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [dict get [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] vclk]
    utl::info FLW 988 "Clock ECO: $pin now arrives at [join [lmap {c t} $times {format "%s %.1f ps" $c [expr {$t * 1e12}]}] ", "], as estimated from its placement."
  }
  eco_figures clock_moves
} else {
  utl::info FLW 980 "Clock ECO: no register to move."
}

# Cells before the repair
remove_fillers
set master_before [dict create]
set location_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
  dict set location_before [$inst getName] [$inst getLocation]
}
foreach {name location} $::clock_eco_relocated {
  dict set location_before $name $location
}

# Repair
# Slew and load first, then hold, then setup with what the hold buffers left.
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_CAP_MARGIN_PCT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
  -max_buffer_percent 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
eco_figures repaired

# Placement of the new, resized and moved cells
# Every other cell is locked while the placer legalizes, so that its wires stay where the router left them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]
      && [dict get $location_before $name] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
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
# Those of new, resized or moved cells, and the clock nets that the moves changed. A resized cell's pins
# lie elsewhere, so its wires go as well.
set touched $clock_touched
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
if {[env_var_equals ECO_ROUTE_REPORT_ONLY 1]} {
  eco_figures legalized
  utl::info FLW 966 "ECO: report only, stopped ahead of the router; nothing written."
  exit
}

# Nothing repaired
# The router is not run again on a database that the repair and the clock ECO left as they were.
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
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt > $::env(ECO_ROUTE_ATTEMPTS) || ![llength $pins]} {
    error $message
  }
  # Every pin that the pass names loses its net's wires, not only the first (clean-f: two in one pass)
  foreach {match pin} $pins {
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

  # After two stopped passes every signal net but the clock's loses its wires and keeps its guides, so
  # that no kept wire can block a pin. In clean-f each pass named new pins, on nets the ECO had not
  # touched, and five passes of about ten minutes each went by.
  if {$attempt == 2} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    utl::info FLW 967 "ECO: two router passes stopped; $cleared signal nets lose their wires and are routed again on their guides."
  }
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
