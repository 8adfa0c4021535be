# After the clock tree: partition clock pins, port budgets from the built tree, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::timing_corner [lindex $::env(CORNERS) 0]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Broadcast trees come first, since their edits would leave the estimated parasitics behind
source $::env(FLOW_SCRIPTS)/top_broadcast.tcl
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/top_clock_report.tcl

# Long clock wires
# The tree builder's own repair would leave repeaters over the partitions, where the stage's legalization
# can't move them far enough, so it runs here with the top's displacement limit. Its own limit of 151 um
# left wires of up to 77 ps at the fast corner, which scale less than cells between the corners, so the
# free registers' leaves came 20 to 30 ps late against the gated ones at the fast corner only.
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
estimate_parasitics -placement

# Leaf trimming
# The tree builder balances the clock gates' branches against the free registers only coarsely, and left
# the free registers' leaves about 50 ps ahead of the gated ones. A leaf whose registers arrive more than
# CLOCK_TRIM_TOLERANCE before the untrimmed tree's mean gets a delay buffer ahead of all its loads, once a
# round. The target stays where it started: chasing the mean, which each round raises, added 60 ps to the
# whole tree. Leaves of ring_clk have no vclk arrival and are left as they are.

# The tree builder's dummy loads drive nothing
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend sinks $iterm
      } elseif {![dummy_load [$iterm getInst]]} {
        set sinks {}
        break
      }
    }
    if {[llength $sinks] && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  return $leaves
}

set trim_master [[ord::get_db] findMaster $::env(CLOCK_TRIM_CELL)]
set trim_count 0
set trim_target [expr {[mean_clock_arrival vclk $::timing_corner] - $::env(CLOCK_TRIM_TOLERANCE)}]
for {set round 0} {$round < $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
  set mean [mean_clock_arrival vclk $::timing_corner]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] vclk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $corners $::timing_corner] * 1e12}]
  }
  set trimmed 0
  foreach leaf [register_leaves] {
    lassign $leaf net driver sinks
    set total 0.0
    foreach sink $sinks {
      if {![dict exists $arrivals $sink]} {
        set total ""
        break
      }
      set total [expr {$total + [dict get $arrivals $sink]}]
    }
    if {$total ne "" && $total / [llength $sinks] < $trim_target} {
      set buffer [odb::dbInst_create $block $trim_master clock_trim_${round}_[incr trim_count]]
      $buffer setLocation {*}[[$driver getInst] getLocation]
      $buffer setPlacementStatus PLACED
      set trim_net [odb::dbNet_create $block clock_trim_net_${round}_$trim_count]
      $trim_net setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $trim_net
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $trim_net
      incr trimmed
    }
  }
  estimate_parasitics -placement
  utl::info FLW 926 [format "Clock trim round %d: mean %.1f ps, %d leaves delayed." $round $mean $trimmed]
  if {!$trimmed} {
    break
  }
}
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
estimate_parasitics -placement

# Clock tree drivers
# Buffers found from the clock port, with their late arrival. Clock gates end the search, so no tap is gated.
set drivers {}
set nets [list [[$block findBTerm vclk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "POWER"} {
        set driver_name [[$iterm getInst] getName]/[[$output getMTerm] getName]
        lappend drivers [list $driver_name [$output getNet] [clock_arrival $driver_name]]
        lappend nets [$output getNet]
      }
    }
  }
}

lassign [lindex [lsort -real -index 2 $drivers] 0] root_name root_net root_arrival
set root_box [[$block findInst [file dirname $root_name]] getBBox]
set root [list [$root_box xMax] [$root_box yMin]]

source $::env(FLOW_SCRIPTS)/top_late_leaves.tcl
late_leaf_branches $root_net $root $root_arrival
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
estimate_parasitics -placement

set mean [mean_clock_arrival vclk $::timing_corner]
utl::info FLW 921 [format "Clock tree: %d drivers, registers' mean arrival %.1f ps at %s." [llength $drivers] $mean $::timing_corner]

# Partition clock branches
# Each partition pin gets a chain of buffers from the root of the tree, along the top of the south strip,
# long enough that the pin's arrival plus the partition's own insertion delay meets the registers' mean.
# The chain is judged at every corner, and the length with the smallest worst offset wins, since the
# top's own tree does not scale from the slow to the fast corner as a chain of buffers does.
proc build_branch {name tap_net from to count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(PARTITION_BRANCH_CELL)]
  lassign $from x0 y0
  lassign $to x1 y1
  set lane [expr {$y1 - 3 * [$master getHeight]}]
  set legs [list [expr {abs($lane - $y0)}] [expr {abs($x1 - $x0)}] [expr {abs($y1 - $lane)}]]
  set length [tcl::mathop::+ {*}$legs]
  set net $tap_net
  set made {}
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= [lindex $legs 0]} {
      set point [list $x0 [expr {$y0 + ($lane > $y0 ? 1 : -1) * $distance}]]
    } elseif {$distance <= [lindex $legs 0] + [lindex $legs 1]} {
      set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - [lindex $legs 0])}] $lane]
    } else {
      set point [list $x1 $lane]
    }
    set buffer [odb::dbInst_create $block $master ${name}_clock_branch_$index]
    $buffer setLocation {*}[lmap value $point {expr {int($value)}}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_vclk_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend made $buffer $net
  }
  [[$block findInst $name] findITerm vclk] connect $net
  return $made
}

proc remove_branch {made} {
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set means {}
foreach corner $::env(CORNERS) {
  dict set means $corner [mean_clock_arrival vclk $corner]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst findITerm vclk] getNet] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  set insertion {}
  foreach corner $::env(CORNERS) {
    dict set insertion $corner [partition_insertion $inst $corner]
  }
  set target [expr {$mean - [dict get $insertion $::timing_corner]}]
  set pin_box [[$inst findITerm vclk] getBBox]
  set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]]
  set length [expr {(abs([lindex $pin 0] - [lindex $root 0]) + abs([lindex $pin 1] - [lindex $root 1])) / double($dbu)}]

  # Chain length by trials, from the shortest that keeps each wire under PARTITION_BRANCH_SPAN. The first
  # trial's slow-corner error sets a jump, then single steps follow the mean error until it changes sign.
  set count [expr {max(1, int(ceil($length / $::env(PARTITION_BRANCH_SPAN))))}]
  set minimum $count
  set results {}
  for {set trial 0} {$trial < 10} {incr trial} {
    set made [build_branch $name $root_net $root $pin $count]
    estimate_parasitics -placement
    set errors {}
    foreach corner $::env(CORNERS) {
      lappend errors [expr {[clock_arrival $name/vclk $corner] + [dict get $insertion $corner] - [dict get $means $corner]}]
    }
    set slow_arrival [clock_arrival $name/vclk]
    remove_branch $made
    dict set results $count $errors
    set middle [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    if {$trial == 0} {
      set stage [expr {max(5.0, ($slow_arrival - $root_arrival) / $count)}]
      set next [expr {max($minimum, $count + int(round(-[lindex $errors 0] / $stage)))}]
    } else {
      set next [expr {$count + ($middle < 0 ? 1 : -1)}]
    }
    if {$next < $minimum || [dict exists $results $next]} {
      break
    }
    set count $next
  }
  set best {}
  dict for {tried errors} $results {
    set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
    if {![llength $best] || $worst < [lindex $best 0]} {
      set best [list $worst $tried $errors]
    }
  }
  lassign $best worst count errors
  build_branch $name $root_net $root $pin $count
  utl::info FLW 923 [format "Clock branch %s: %d buffers over %.0f um from %s, insertion %s ps from the view, pin target %.1f ps, off by %s ps before legalization." \
    $name $count $length [$root_net getName] [join [lmap {corner value} $insertion {format "%s %.1f" $corner $value}] ", "] $target \
    [join [lmap corner $::env(CORNERS) error $errors {format "%s %+.1f" $corner $error}] ", "]]
}
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
estimate_parasitics -placement

# Port budgets from the registers' mean arrival
read_sdc $::env(TOP_SDC)
report_partition_clocks
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Timing repair at both corners
# Hold repair counts each endpoint it visits as a pass, so the setup repair's limit stopped it after one
# sweep over the violating endpoints, with scan links 67 ps short at the fast corner. It gets its own limit.
repair_timing_helper -setup -max_passes $::env(TOP_REPAIR_PASSES)
repair_timing_helper -hold -max_passes $::env(TOP_HOLD_REPAIR_PASSES)
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_partition_clocks
