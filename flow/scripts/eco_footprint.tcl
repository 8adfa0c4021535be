# Timing ECO by threshold-voltage swaps only, sourced by eco.tcl when ECO_FOOTPRINT_ONLY is 1
# A cell's R, L and SL variants have the same outline and pins in the kit's LEFs (they differ only in
# the threshold-voltage implant layers of their obstructions), so a swap keeps every wire valid and the
# router does not run. On the vector memory the full ECO stage rerouted 70 nets, and its router pass
# restarted on pins that lost their access points without converging (vmem-route-k), as in vmem-route-j.
# Setup: the resizer's threshold-voltage moves only. Hold: a cell on a failing hold path is swapped to the
# next slower variant (SL to L, L to R) where the setup slack at every corner stays above the margin,
# one cell a pass, since the paths found before a swap are stale after it.

proc vt_split {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc worst_setup_ps {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack -max -scene $corner])}]
  }
  return $worst
}

set block [ord::get_db_block]
set master_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

# Clock levelling first (eco_clock_level.tcl), so that the repair times the levelled tree
clock_level_apply

# The resizer's swaps report their nets to the global router, which needs its incremental mode open;
# it is never closed, and the swaps go onto the routed database in a session of their own
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -match_cell_footprint -verbose

# Every change must be a threshold-voltage swap of the same cell; anything else is put back
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $master_before $name]} {
    utl::error FLW 970 "Footprint ECO: $name is a new cell."
  }
  set before [dict get $master_before $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  if {[lindex [vt_split $before] 0] ne [lindex [vt_split $after] 0] || [vt_split $before] eq ""} {
    $inst swapMaster [[ord::get_db] findMaster $before]
    incr reverted
  }
}
if {$reverted} {
  utl::info FLW 971 "Footprint ECO: $reverted changes that were not threshold-voltage swaps put back."
}
# The put-back size changes leave paths that more threshold-voltage swaps may still help
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap -verbose
foreach inst [$block getInsts] {
  set before [dict get $master_before [$inst getName]]
  if {[lindex [vt_split $before] 0] ne [lindex [vt_split [[$inst getMaster] getName]] 0]} {
    utl::error FLW 973 "Footprint ECO: [$inst getName] changed from $before to [[$inst getMaster] getName]."
  }
}
eco_figures setup_swaps

# Hold
set slower {SL L L R}
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_floor [expr {min($::env(ECO_SETUP_MARGIN_PS), [worst_setup_ps])}]
set hold_swaps 0
for {set pass 0} {$pass < 100} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $ends]} {
    break
  }
  set swapped 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]]} {
        continue
      }
      set split [vt_split [[$inst getMaster] getName]]
      if {$split eq "" || [lindex $split 1] eq "R"} {
        continue
      }
      set old [$inst getMaster]
      set new [[ord::get_db] findMaster "[lindex $split 0][dict get $slower [lindex $split 1]]"]
      if {$new eq "NULL"} {
        continue
      }
      $inst swapMaster $new
      if {[worst_setup_ps] < $setup_floor} {
        $inst swapMaster $old
        continue
      }
      incr hold_swaps
      incr swapped
      break
    }
    if {$swapped} {
      break
    }
  }
  if {!$swapped} {
    break
  }
}
utl::info FLW 972 "Footprint ECO: $hold_swaps cells swapped to slower variants for hold."
eco_figures repaired

set changed 0
set ::env(ECO_SWAPS) $::env(ECO_RESULT_DB).swaps
set swaps [open $::env(ECO_SWAPS) w]
foreach inst [$block getInsts] {
  if {[dict get $master_before [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $swaps [list [$inst getName] [[$inst getMaster] getName]]
    incr changed
  }
}
close $swaps
utl::info FLW 962 "ECO: 0 cells added, $changed swapped to another threshold voltage, 0 nets to route again."
exec openroad -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/eco_swaps_apply.tcl >@ stdout 2>@ stderr
