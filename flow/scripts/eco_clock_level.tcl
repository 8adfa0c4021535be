# Clock levelling on a routed partition by threshold-voltage swaps of the tree's cells
# Sourced by eco.tcl and eco_top.tcl, in the timing ECO's session, which has read the routed database and
# its extracted parasitics, before any repair. make sets ECO_CLOCK_LEVEL to 1 for revision A's
# partitions, which levels their register skew, and ECO_CLOCK_LEVEL_PORTS to 1 for the top, which levels
# its registers at the partitions' ports (below). Revision B keeps revision A's trees as they are.
#
# The tree is built and levelled on placement estimates (post_cts.tcl), and its spread grows through
# routing: the lane's register skew came out at 31.9 ps at SS over all sinks, and the vector memory's at
# 46.1 ps, against the 30 ps target (clean-c, make targets). In the lane the ends are gated branches: the
# 39 response data registers behind response_clk at 280.6 ps, and issue entries behind the g_entry[3]
# and [5] gates up to 312.5 ps (lane-skew-a). Moving registers to other leaves made it worse, since the
# new wires were long and their delay was only estimated.
#
# A cell's R, L and SL variants share outline and pins in the kit's LEFs, so a swap keeps every wire and
# the extracted parasitics stay valid: the timer reads the swapped tree exactly, with no estimate. Each
# pass looks at the corner with the largest skew over all sinks (registers and SRAMs), and tries the
# cells from the earliest sink up to its clock gate (at most depth of them) one variant slower, and those
# above the latest sink one variant faster. The swap that leaves the smallest largest skew over all
# corners is kept, if it gains at least 0.05 ps. It stops at the goal, after max_swaps swaps, or when no
# swap gains. Setup and hold are repaired after it, in the same session, on the levelled tree.
#
# The goal leaves 3 ps of the 30 ps target for what the repair's routing and sign-off's own extraction
# move. Four cells reach from a leaf through the levels above it to the gate of the lane's issue entries.

source /opt/signoff/sdc.tcl

namespace eval ::clock_level {
  proc vt_split {name} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base vt]} {
      return [list $base $vt]
    }
    return {}
  }

  # {largest-skew {corner skew} earliest-pin latest-pin}, in seconds, the pins at the corner of the
  # largest skew
  proc measure {clock} {
    set sinks [dict get [::clock_arrival::latencies] $clock]
    set corners [dict keys [lindex [dict values $sinks] 0]]
    set worst -1
    set skews {}
    foreach corner $corners {
      set low ""
      set high ""
      dict for {pin times} $sinks {
        set time [dict get $times $corner]
        if {$low eq "" || $time < $low} {
          set low $time
          set low_pin $pin
        }
        if {$high eq "" || $time > $high} {
          set high $time
          set high_pin $pin
        }
      }
      dict set skews $corner [expr {$high - $low}]
      if {$high - $low > $worst} {
        set worst [expr {$high - $low}]
        set ends [list $low_pin $high_pin]
      }
    }
    return [list $worst $skews {*}$ends]
  }

  proc skew_text {skews} {
    return [join [lmap {corner skew} $skews {format "%s %.1f ps" $corner [expr {$skew * 1e12}]}] ", "]
  }

  # The tree's cells from a sink's clock net up to its clock gate, nearest first, at most depth of them
  proc chain {pin depth} {
    set cells {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [llength $cells] < $depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      lappend cells $inst
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    return $cells
  }

  # The variant one step slower or faster, or NULL
  proc neighbour {inst direction} {
    set split [vt_split [[$inst getMaster] getName]]
    if {$split eq ""} {
      return NULL
    }
    lassign $split base vt
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $order]} {
      return NULL
    }
    return [[ord::get_db] findMaster $base[lindex $order $index]]
  }
}

# Levels the clock's tree; returns the swaps as {instance old-master new-master}
proc clock_level {clock goal_ps max_swaps depth} {
  set goal [expr {$goal_ps * 1e-12}]
  set swaps {}
  lassign [::clock_level::measure $clock] worst skews early late
  utl::info FLW 990 "Clock levelling: skew [::clock_level::skew_text $skews] before."
  while {$worst > $goal && [llength $swaps] < $max_swaps} {
    set best ""
    foreach {pin direction} [list $early slower $late faster] {
      foreach inst [::clock_level::chain $pin $depth] {
        set master [::clock_level::neighbour $inst $direction]
        if {$master eq "NULL"} {
          continue
        }
        set old [$inst getMaster]
        $inst swapMaster $master
        set trial [lindex [::clock_level::measure $clock] 0]
        $inst swapMaster $old
        if {$trial < $worst - 0.05e-12 && ($best eq "" || $trial < [lindex $best 0])} {
          set best [list $trial $inst $master]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best trial inst master
    set old [[$inst getMaster] getName]
    $inst swapMaster $master
    lappend swaps [list [$inst getName] $old [$master getName]]
    lassign [::clock_level::measure $clock] worst skews early late
    utl::info FLW 991 "Clock levelling: [$inst getName] $old to [$master getName], skew [::clock_level::skew_text $skews]."
  }
  utl::info FLW 992 "Clock levelling: [llength $swaps] swaps, skew [::clock_level::skew_text $skews] after, against a goal of $goal_ps ps."
  return $swaps
}

# The top: its registers at the partitions' ports levelled against the mean of its flops
# The target puts the top's registers on paths to and from the partitions' pins within 30 ps of the mean
# clock arrival of its flops. In clean-c they read -36.6 to +27.5 ps at SS with the scan lockup latch
# left out; the early ones sit behind the tree step's trim buffers (clock_trim_*) and one repair buffer
# of the tree (top-ports-a). The same swaps, judged by the largest offset of those registers over all
# corners, bring them within the goal. The lockup latch (+91.0 ps, 95 um of clock wire from the nearest
# vclk leaf) could not be reached by a swap there; a register that no swap brings nearer is left as it
# is, and the search goes on with the others. The clock ECO then moves the latch beside a leaf
# (eco_clock_moves.tcl).

namespace eval ::clock_level {
  # Clock pins of the registers on paths to and from the partitions' pins, as scripts/targets.tcl
  # finds them
  proc port_registers {clock} {
    set partitions [::clock_arrival::macros]
    set inputs {}
    set outputs {}
    foreach inst [get_cells *] {
      if {[get_property $inst ref_name] ni $partitions} {
        continue
      }
      foreach pin [get_pins -of_objects $inst] {
        if {[get_name $pin] eq $clock} {
          continue
        }
        if {[get_property $pin direction] eq "input"} {
          lappend inputs $pin
        } else {
          lappend outputs $pin
        }
      }
    }
    set sinks [dict get [::clock_arrival::latencies $partitions] $clock]
    set found {}
    foreach query [list [list -to $inputs] [list -through $outputs]] {
      foreach end [find_timing_paths -path_delay max {*}$query -group_path_count 1000000 -endpoint_path_count 1] {
        foreach clock_path [list [[$end path] start_path] [$end target_clk_path]] {
          if {$clock_path eq "NULL"} {
            continue
          }
          set pin [$clock_path pin]
          if {[dict exists $sinks $pin]} {
            dict set found $pin 1
          }
        }
      }
    }
    return [dict keys $found]
  }

  # {largest-offset {corner offset} pin}, in seconds: the offset from the mean of the flops that is
  # largest in size over all corners, with its sign, and that register's pin
  proc measure_ports {clock registers} {
    set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set corners [dict keys [lindex [dict values $sinks] 0]]
    set worst 0.0
    set worst_pin ""
    set offsets {}
    foreach corner $corners {
      set times [lmap times [dict values $sinks] {dict get $times $corner}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set corner_worst 0.0
      foreach pin $registers {
        set offset [expr {[dict get $sinks $pin $corner] - $mean}]
        if {abs($offset) > abs($corner_worst)} {
          set corner_worst $offset
        }
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin $pin
        }
      }
      dict set offsets $corner $corner_worst
    }
    return [list $worst $offsets $worst_pin]
  }

  proc offset_text {offsets} {
    return [join [lmap {corner offset} $offsets {format "%s %+.1f ps" $corner [expr {$offset * 1e12}]}] ", "]
  }
}

# Levels the top's registers at the partitions' ports; returns the swaps as {instance old-master new-master}
proc clock_level_ports {clock goal_ps max_swaps depth} {
  set goal [expr {$goal_ps * 1e-12}]
  set registers [::clock_level::port_registers $clock]
  set all $registers
  set swaps {}
  lassign [::clock_level::measure_ports $clock $registers] worst offsets pin
  utl::info FLW 993 "Clock levelling: [llength $registers] registers at the partitions' ports, largest offset [::clock_level::offset_text $offsets] before."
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
      $inst swapMaster $old
      if {abs($trial) < abs($worst) - 0.05e-12 && ($best eq "" || abs($trial) < abs([lindex $best 0]))} {
        set best [list $trial $inst $master]
      }
    }
    if {$best eq ""} {
      # No swap helps this register without harming another more: it is left as it is, and the search
      # goes on with the others
      utl::info FLW 996 [format "Clock levelling: no swap brings %s (%+.1f ps) nearer the mean; left as it is." \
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
    utl::info FLW 994 "Clock levelling: [$inst getName] $old to [$master getName], largest offset [::clock_level::offset_text $offsets]."
  }
  lassign [::clock_level::measure_ports $clock $all] worst offsets pin
  utl::info FLW 995 "Clock levelling: [llength $swaps] swaps, largest offset [::clock_level::offset_text $offsets] after, against a goal of $goal_ps ps."
  return $swaps
}

set ::clock_level::goal_ps 27
set ::clock_level::max_swaps 40
set ::clock_level::depth 4

proc clock_level_apply {} {
  if {![env_var_equals ECO_CLOCK_LEVEL 1]} {
    return {}
  }
  return [clock_level vclk $::clock_level::goal_ps $::clock_level::max_swaps $::clock_level::depth]
}

# At the top, six cells reach from a trimmed leaf through its trims to the leaf buffer above them.
set ::clock_level::port_depth 6

proc clock_level_ports_apply {} {
  if {![env_var_equals ECO_CLOCK_LEVEL_PORTS 1]} {
    return {}
  }
  return [clock_level_ports vclk $::clock_level::goal_ps $::clock_level::max_swaps $::clock_level::port_depth]
}
