# Threshold-voltage levelling of the registers on the top's port paths
# Sourced by eco_top.tcl in the timing ECO's session, after the levelling at the partitions' ports and
# before the clock moves and the repair. Sign-off holds the registers on paths to and from the top's
# ports within 55.6 ps (5% of the period) of the mean clock arrival at every corner. The tree step
# balances on placement estimates, and routing moved some branches by 30 ps against the mean: clean-g's
# routed top had mesh stage 1's output registers 53.8 ps early and thread 2's port registers 45.3 ps late
# at SS. A swap keeps every wire, so the timer reads the swapped tree exactly. A swap is kept only if it
# leaves setup and hold at every corner above the floor given below, or no worse than they were.

proc io_port_registers {clock} {
  set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set clock_ports {}
  foreach other [all_clocks] {
    foreach source [get_property $other sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  # A path from a register starts at its output pin, so registers are matched by instance
  set by_instance {}
  dict for {pin times} $sinks {
    dict set by_instance [regsub {/[^/]*$} [get_full_name $pin] ""] $pin
  }
  set found {}
  foreach query [list [list -from $inputs] [list -to [all_outputs]]] {
    foreach end [find_timing_paths -path_delay max {*}$query -group_path_count 1000000 -endpoint_path_count 1] {
      foreach clock_path [list [[$end path] start_path] [$end target_clk_path]] {
        if {$clock_path eq "NULL"} {
          continue
        }
        set instance [regsub {/[^/]*$} [get_full_name [$clock_path pin]] ""]
        if {[dict exists $by_instance $instance]} {
          dict set found [dict get $by_instance $instance] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Worst setup and hold over the corners, in ps
proc worst_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach corner $::env(CORNERS) {
    set setup [expr {min($setup, [sta::worst_slack -max -scene $corner])}]
    set hold [expr {min($hold, [sta::worst_slack -min -scene $corner])}]
  }
  return [list $setup $hold]
}

proc clock_level_io {clock goal_ps max_swaps depth slack_ps} {
  set goal [expr {$goal_ps * 1e-12}]
  set floor $slack_ps
  set registers [io_port_registers $clock]
  set all $registers
  set swaps {}
  lassign [::clock_level::measure_ports $clock $registers] worst offsets pin
  lassign [worst_slacks] setup hold
  utl::info FLW 941 "Port levelling: [llength $registers] registers on the top's port paths, largest offset [::clock_level::offset_text $offsets], setup [format %.1f $setup] ps, hold [format %.1f $hold] ps before."
  while {abs($worst) > $goal && [llength $swaps] < $max_swaps && [llength $registers] > 1} {
    set direction [expr {$worst < 0 ? "slower" : "faster"}]
    set best ""
    foreach inst [::clock_level::chain $pin $depth] {
      set master [::clock_level::neighbour $inst $direction]
      if {$master eq "NULL"} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster $master
      set trial [lindex [::clock_level::measure_ports $clock $registers] 0]
      lassign [worst_slacks] trial_setup trial_hold
      $inst swapMaster $old
      if {$trial_setup < min($setup, $floor) || $trial_hold < min($hold, $floor)} {
        continue
      }
      if {abs($trial) < abs($worst) - 0.05e-12 && ($best eq "" || abs($trial) < abs([lindex $best 0]))} {
        set best [list $trial $inst $master]
      }
    }
    if {$best eq ""} {
      utl::info FLW 942 [format "Port levelling: no swap brings %s (%+.1f ps) nearer the mean; left as it is." \
        [get_full_name $pin] [expr {$worst * 1e12}]]
      set registers [lsearch -all -inline -not -exact $registers $pin]
      lassign [::clock_level::measure_ports $clock $registers] worst offsets pin
      continue
    }
    lassign $best trial inst master
    set old [[$inst getMaster] getName]
    $inst swapMaster $master
    lappend swaps [list [$inst getName] $old [$master getName]]
    lassign [::clock_level::measure_ports $clock $registers] worst offsets pin
    lassign [worst_slacks] setup hold
    utl::info FLW 943 "Port levelling: [$inst getName] $old to [$master getName], largest offset [::clock_level::offset_text $offsets]."
  }
  lassign [::clock_level::measure_ports $clock $all] worst offsets pin
  utl::info FLW 941 "Port levelling: [llength $swaps] swaps, largest offset [::clock_level::offset_text $offsets], setup [format %.1f $setup] ps, hold [format %.1f $hold] ps after, against a goal of $goal_ps ps."
  return $swaps
}
