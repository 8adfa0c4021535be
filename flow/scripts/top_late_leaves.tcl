# Late leaves
# The tree builder balances the clock gates' branches and the free registers' leaves by its own estimate,
# before the long wires are repaired. Its branches into the channel between lanes 2 and 3 and into the
# south strip's east end took up to six repair buffers each, and the leaves there came 30 to 80 ps after
# the registers' mean at the slow corner (clean-f, on the tree step's database), out of reach of the trim,
# which only delays early leaves, and a clock gate's registers behind two repair buffers came up to 51 ps
# late (clean-g). A leaf or a clock gate whose registers arrive more than CLOCK_LATE_LEAF_PS after the
# mean at any corner is cut from the tree and driven from the root instead: a trunk of branch buffers
# along the south strip, shared by the late leaves of nearby columns, then a tail of its own up the
# nearest channel. The trunk's length is chosen by trials so that the latest leaf on its shortest tail
# meets the mean, and each tail's so that its registers come nearest the mean at every corner. Repair
# buffers that then drive nothing are removed.

# Points along a path of straight legs, at equal distances, the first at its start
proc path_points {corners count} {
  set legs {}
  set total 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend legs [list $a $b $length]
    set total [expr {$total + $length}]
  }
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$total * $index / $count}]
    foreach leg $legs {
      lassign $leg a b length
      if {$distance <= $length || $leg eq [lindex $legs end]} {
        set fraction [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
        lappend points [list [expr {int([lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0]))}] \
          [expr {int([lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1]))}]]
        break
      }
      set distance [expr {$distance - $length}]
    }
  }
  return [list $points $total]
}

# The legs from the root to a point: along the root's row in the south strip, then up the point's own x if
# that crosses no partition, or else up the middle of the nearest channel and across
proc leaf_path {root to} {
  set block [ord::get_db_block]
  lassign $root x0 y0
  lassign $to x1 y1
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set crossed 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x1 < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
      set crossed 1
    }
  }
  if {!$crossed} {
    return [list $root [list $x1 $y0] $to]
  }
  # Channel middles: the gaps between partitions that stand side by side
  set best ""
  foreach a $boxes {
    foreach b $boxes {
      if {[lindex $b 0] > [lindex $a 2]} {
        set gap_free 1
        foreach c $boxes {
          if {[lindex $c 0] >= [lindex $a 2] && [lindex $c 2] <= [lindex $b 0]} {
            set gap_free 0
          }
        }
        if {$gap_free} {
          set middle [expr {([lindex $a 2] + [lindex $b 0]) / 2}]
          if {$best eq "" || abs($middle - $x1) < abs($best - $x1)} {
            set best $middle
          }
        }
      }
    }
  }
  return [list $root [list $best $y0] [list $best $y1] $to]
}

# A chain of branch buffers along a path from a net, whose last net it returns with what it made
proc build_chain {prefix tap_net corners count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(PARTITION_BRANCH_CELL)]
  set net $tap_net
  set made {}
  set index 0
  foreach point [lindex [path_points $corners $count] 0] {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend made $buffer $net
    incr index
  }
  return [list $made $net]
}

proc remove_chain {made} {
  foreach {buffer net} $made {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Mean arrival of the registers on a net, in ps from the registers' mean, one value a corner
proc leaf_errors {sinks means} {
  set errors {}
  foreach corner $::env(CORNERS) {
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [clock_arrival [[$sink getInst] getName]/[[$sink getMTerm] getName] $corner]}]
    }
    lappend errors [expr {$total / [llength $sinks] - [dict get $means $corner]}]
  }
  return $errors
}

# The net that a clock net hangs from through buffers alone: a clock gate's output or the clock port's net
proc leaf_clock_root {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $net
}

# Registers behind a clock gate, through buffers
proc gated_registers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend found $iterm
    } elseif {[string match BUF* [$master getName]]} {
      lappend found {*}[gated_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Buffers left driving nothing, and the nets between them, from a net up
proc remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# The leaf's tail: a chain from the trunk's end net to the leaf buffer's input
proc build_tail {leaf trunk_net trunk_end count} {
  lassign [build_chain [dict get $leaf name]_late_tail $trunk_net [leaf_path $trunk_end [dict get $leaf to]] $count] made net
  set target [dict get $leaf target]
  $target disconnect
  $target connect $net
  return $made
}

proc corner_text {values} {
  return [join [lmap corner $::env(CORNERS) value $values {format "%s %+.1f" $corner $value}] ", "]
}

proc late_leaf_branches {root_net root root_arrival} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::env(PARTITION_BRANCH_SPAN) * $dbu}]
  set means {}
  foreach corner $::env(CORNERS) {
    dict set means $corner [mean_clock_arrival vclk $corner]
  }
  # Late leaves, and the columns they are reached by. A clock gate counts as a leaf, with every register
  # behind it, and is driven at its clock pin.
  set port_net [[$block findBTerm vclk] getNet]
  set candidates {}
  foreach leaf [register_leaves] {
    lassign $leaf net driver sinks
    if {[leaf_clock_root $net] eq $port_net} {
      lappend candidates [list [$driver getInst] [[$driver getInst] findITerm A] $sinks]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [leaf_clock_root [$clock_pin getNet]] ne $port_net} {
      continue
    }
    set sinks [gated_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks]} {
      lappend candidates [list $inst $clock_pin $sinks]
    }
  }
  set late {}
  foreach candidate $candidates {
    lassign $candidate inst target sinks
    set before [leaf_errors $sinks $means]
    if {[tcl::mathfunc::max {*}$before] <= $::env(CLOCK_LATE_LEAF_PS)} {
      continue
    }
    set box [$inst getBBox]
    set to [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set column [lindex [lindex [leaf_path $root $to] 1] 0]
    lappend late [dict create name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _] sinks $sinks before $before \
      to $to column $column target $target old_net [$target getNet]]
  }
  set count [llength $late]

  # Leaves whose columns lie within half a branch span of each other share a trunk
  set groups {}
  set group {}
  set last ""
  foreach leaf [lsort -command {apply {{a b} {expr {[dict get $a column] < [dict get $b column] ? -1 : 1}}}} $late] {
    if {$last ne "" && ([dict get $leaf column] - $last > $span / 2 || ($last - [lindex $root 0]) * ([dict get $leaf column] - [lindex $root 0]) < 0)} {
      lappend groups $group
      set group {}
    }
    lappend group $leaf
    set last [dict get $leaf column]
  }
  if {[llength $group]} {
    lappend groups $group
  }
  utl::info FLW 944 [format "Late leaves: %d of the registers' leaves and clock gates more than %s ps after the mean at a corner." \
    $count $::env(CLOCK_LATE_LEAF_PS)]
  set added 0
  set removed 0
  foreach leaves $groups {
    # The trunk runs along the root's row to the column of the leaf nearest the root
    set nearest [lindex [lsort -real -index 1 [lmap leaf $leaves {list $leaf [expr {abs([dict get $leaf column] - [lindex $root 0])}]}]] 0 0]
    set trunk_end [list [dict get $nearest column] [lindex $root 1]]
    set where [format "%.0f" [expr {[dict get $nearest column] / double($dbu)}]]
    set trunk_corners [list $root $trunk_end]
    set trunk_length [expr {abs([lindex $trunk_end 0] - [lindex $root 0])}]
    set minimum [expr {max(1, int(ceil(double($trunk_length) / $span)))}]
    set tails {}
    foreach leaf $leaves {
      set length [lindex [path_points [leaf_path $trunk_end [dict get $leaf to]] 1] 1]
      dict set tails [dict get $leaf name] [expr {max(1, int(ceil(double($length) / $span)))}]
    }
    # Trunk length by trials: the latest leaf, on the shortest tail, meets the mean
    set trunk_count $minimum
    set results {}
    for {set trial 0} {$trial < 8} {incr trial} {
      lassign [build_chain late_trunk_$where $root_net $trunk_corners $trunk_count] trunk trunk_net
      set made {}
      foreach leaf $leaves {
        lappend made {*}[build_tail $leaf $trunk_net $trunk_end [dict get $tails [dict get $leaf name]]]
      }
      estimate_parasitics -placement
      set latest -1e9
      foreach leaf $leaves {
        set errors [leaf_errors [dict get $leaf sinks] $means]
        set latest [expr {max($latest, [tcl::mathop::+ {*}$errors] / [llength $errors])}]
      }
      set end_arrival [clock_arrival [[lindex $trunk end-1] getName]/Y]
      foreach leaf $leaves {
        [dict get $leaf target] disconnect
        [dict get $leaf target] connect [dict get $leaf old_net]
      }
      remove_chain $made
      remove_chain $trunk
      dict set results $trunk_count $latest
      if {$trial == 0} {
        set stage [expr {max(5.0, ($end_arrival - $root_arrival) / $trunk_count)}]
      }
      set next [expr {max($minimum, $trunk_count + int(round(-$latest / $stage)))}]
      if {$next == $trunk_count} {
        set next [expr {$trunk_count + ($latest < 0 ? 1 : -1)}]
      }
      if {$next < $minimum || [dict exists $results $next]} {
        break
      }
      set trunk_count $next
    }
    set best ""
    dict for {tried latest} $results {
      if {$best eq "" || abs($latest) < abs([dict get $results $best])} {
        set best $tried
      }
    }
    set trunk_count $best
    lassign [build_chain late_trunk_$where $root_net $trunk_corners $trunk_count] trunk trunk_net
    incr added $trunk_count
    utl::info FLW 945 [format "%d late leaves at x %s um: trunk of %d buffers over %.0f um, the latest leaf %+.1f ps from the mean on its shortest tail." \
      [llength $leaves] $where $trunk_count [expr {$trunk_length / double($dbu)}] [dict get $results $trunk_count]]

    # Tails by trials, from the shortest, lengthened while their registers come early. The tails barely
    # load each other, so every leaf's trial goes in one estimate.
    set trials {}
    set open {}
    foreach leaf $leaves {
      set name [dict get $leaf name]
      dict set trials $name count [dict get $tails $name]
      dict set trials $name results {}
      lappend open $name
    }
    for {set round 0} {$round < 8 && [llength $open]} {incr round} {
      set made {}
      foreach leaf $leaves {
        lappend made {*}[build_tail $leaf $trunk_net $trunk_end [dict get $trials [dict get $leaf name] count]]
      }
      estimate_parasitics -placement
      set still {}
      foreach leaf $leaves {
        set name [dict get $leaf name]
        set tail_count [dict get $trials $name count]
        if {$name ni $open} {
          continue
        }
        set errors [leaf_errors [dict get $leaf sinks] $means]
        dict set trials $name results $tail_count $errors
        set middle [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
        if {$round == 0} {
          set next [expr {$tail_count + max(0, int(round(-$middle / $::env(CLOCK_LATE_STAGE_PS))))}]
        } else {
          set next [expr {$tail_count + ($middle < 0 ? 1 : -1)}]
        }
        if {$next >= [dict get $tails $name] && ![dict exists [dict get $trials $name results] $next]} {
          dict set trials $name count $next
          lappend still $name
        }
      }
      set open $still
      foreach leaf $leaves {
        [dict get $leaf target] disconnect
        [dict get $leaf target] connect [dict get $leaf old_net]
      }
      remove_chain $made
    }
    foreach leaf $leaves {
      set best {}
      dict for {tried errors} [dict get $trials [dict get $leaf name] results] {
        set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
        if {![llength $best] || $worst < [lindex $best 0]} {
          set best [list $worst $tried $errors]
        }
      }
      lassign $best worst tail_count errors
      build_tail $leaf $trunk_net $trunk_end $tail_count
      incr added $tail_count
      incr removed [remove_unloaded [dict get $leaf old_net]]
      utl::info FLW 947 [format "Late leaf %s (%d registers): tail of %d buffers, %s ps from the mean before, %s after, before legalization." \
        [dict get $leaf name] [llength [dict get $leaf sinks]] $tail_count [corner_text [dict get $leaf before]] [corner_text $errors]]
    }
  }
  estimate_parasitics -placement
  utl::info FLW 946 "Late leaves: $added branch buffers added, $removed repair buffers left without loads removed."
}
