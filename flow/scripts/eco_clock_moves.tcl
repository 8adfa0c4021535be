# Clock ECO on the routed top: late registers moved to clock leaves that arrive in time
# Sourced by eco_top.tcl, in the timing ECO's session, which has read the routed database and its
# extracted parasitics; the moved clock pins' nets are routed with the repair's nets.
# The repair after the top's tree put wire and max-length buffers on some long clock leaves. Three mesh
# stage 2 output registers (out_data[248], [254], [255]) came out 86.1 ps after the mean clock arrival
# at SS behind two of them, against sign-off's port register limit of 55.6 ps (5% of the period), in
# top-signoff-c. Joined to the net ahead of those buffers they still came 60.4 ps late at SS and 63.3 ps
# at FF (top-signoff-d), since that net is itself a long leaf behind a repair buffer.
#
# An edge-triggered register later than the mean by more than ECO_CLOCK_LATE_PS at the slow corner is
# moved to the output net of a nearby leaf buffer (within ECO_CLOCK_REACH_UM) that drives only registers,
# hangs below the same clock gate or port as the register's own net through buffers alone, and whose
# output arrival plus ECO_CLOCK_WIRE_PS_PER_UM for each micron to the register comes within
# ECO_CLOCK_GOAL_PS of the mean at every corner. Of those, the latest at the slow corner is
# taken, so that the register's clock moves as little as it must: its scan and hold links were timed on
# the old arrival. A leaf takes at most ECO_CLOCK_LEAF_JOINS moved registers, since the estimate leaves
# out the load they add: in clean-e 20 mesh registers joined one leaf, estimated +43.9 ps, and that
# leaf's registers, its own among them, came out up to 58.9 ps after the mean once routed. Where no leaf qualifies, the register is joined to the net ahead of the repair
# buffers on its clock, if any. Buffers left without loads are removed. The wire rate is set above the
# 0.065 ps/um measured on the leaf of top-signoff-d (3.9 ps over 60 um at SS, 3.8 ps at FF).

proc repair_buffer {inst} {
  return [regexp {^(wire|max_length)[0-9]+$} [$inst getName]]
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The net that a clock net hangs from through buffers alone: a clock gate's output or the clock port's net
proc clock_root {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [input_iterm $driver]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}

proc register_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Registers to move, as {iterm target-net offset-ps}, from the timing that the session has loaded
proc clock_eco_moves {} {
  set block [ord::get_db_block]
  set corner [lindex $::env(CORNERS) 0]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] vclk]
  set late [expr {$::env(ECO_CLOCK_LATE_PS) * 1e-12}]
  set goal [expr {$::env(ECO_CLOCK_GOAL_PS) * 1e-12}]
  set joins [dict create]

  set reach [expr {$::env(ECO_CLOCK_REACH_UM) * [$block getDbUnitsPerMicron]}]
  set rate [expr {$::env(ECO_CLOCK_WIRE_PS_PER_UM) * 1e-12 / [$block getDbUnitsPerMicron]}]
  set corners [dict keys [lindex [dict values $registers] 0]]
  set means {}
  foreach c $corners {
    set values {}
    dict for {pin times} $registers {
      lappend values [dict get $times $c]
    }
    dict set means $c [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  set register_pins {}
  dict for {pin times} $registers {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set register_pins [iterm_name $iterm] 1
    }
  }


  # Leaf buffers: a buffer whose clock net reaches only edge-triggered registers' clock pins, with the
  # arrival at its output at every corner
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set only_registers 1
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![dict exists $register_pins [iterm_name $iterm]]} {
        set only_registers 0
        break
      }
    }
    if {!$only_registers} {
      continue
    }
    if {[catch {get_pins [iterm_name $output]} pin] || ![llength $pin]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times vclk]} {
      continue
    }
    lappend leaves [list [$output getNet] [$inst getLocation] [dict get $times vclk] [clock_root [$output getNet]]]
  }


  set moves {}
  set unplaced {}
  dict for {pin times} $registers {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[regexp {^(DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      set move [latch_move $iterm $times $means $leaves]
      if {$move ne ""} {
        lappend moves $move
      }
      continue
    }
    set worst [expr {[dict get $times $corner] - [dict get $means $corner]}]
    if {$worst <= $late} {
      continue
    }
    # A nearby leaf in time at every corner, the latest at the slow corner
    lassign [register_location $iterm] x y
    set target ""
    set chosen ""
    set root [clock_root [$iterm getNet]]
    foreach leaf $leaves {
      lassign $leaf net location arrival leaf_root
      if {[$net getName] eq [[$iterm getNet] getName] || $leaf_root ne $root} {
        continue
      }
      if {[dict exists $joins [$net getName]] && [dict get $joins [$net getName]] >= $::env(ECO_CLOCK_LEAF_JOINS)} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance > $reach} {
        continue
      }
      set offsets [lmap c $corners {expr {[dict get $arrival $c] + $rate * $distance - [dict get $means $c]}}]
      if {[tcl::mathfunc::max {*}$offsets] > $goal} {
        continue
      }
      set slow [lindex $offsets [lsearch $corners $corner]]
      if {$chosen eq "" || $slow > [lindex $chosen 0]} {
        set chosen [list $slow $net $offsets $distance]
      }
    }
    if {$chosen ne ""} {
      lassign $chosen slow target offsets distance
      dict incr joins [$target getName]
      utl::info FLW 984 [format "Clock ECO: %s/%s, %.1f ps after the mean at the slow corner, to leaf %s %.0f um away, estimated %s ps." \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$worst * 1e12}] [$target getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}] \
        [join [lmap c $corners o $offsets {format "%s %+.1f" $c [expr {$o * 1e12}]}] ", "]]
    } else {
      # Otherwise the net ahead of the repair buffers on its clock
      set net [$iterm getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [repair_buffer [[$net getFirstOutput] getInst]]} {
        set net [[input_iterm [[$net getFirstOutput] getInst]] getNet]
        set target $net
      }
    }
    if {$target eq ""} {
      lappend unplaced [expr {$worst * 1e12}]
      continue
    }
    lappend moves [list $iterm $target [expr {$worst * 1e12}]]
  }
  if {[llength $unplaced]} {
    utl::info FLW 985 [format "Clock ECO: %d registers up to %.1f ps after the mean at the slow corner have no leaf in time within reach and no repair buffer ahead; left as they are." \
      [llength $unplaced] [tcl::mathfunc::max {*}$unplaced]]
  }
  return $moves
}

# Lockup latches
# The scan lockup latch stands at the first ring_clk flop of its chain, in the north strip, and its vclk
# came 95 um from the nearest leaf through two repair buffers, 91.0 ps after the mean at SS (clean-c,
# top-ports-a). Set beside the stitching instead, it changed the top's tree, and mesh registers came out
# 155.5 ps late after routing. Here the tree is built: a latch further than ECO_CLOCK_LATCH_PS from the
# mean at any corner goes beside the leaf buffer that is nearest the pin driving its D, among those
# within ECO_CLOCK_LATCH_PS of the mean at every corner, and joins that leaf's net. Only its scan wire to
# the ring_clk segment grows, in the shift mode, whose setup slack there is over 4 ns.
proc latch_move {iterm times means leaves} {
  set block [ord::get_db_block]
  set limit [expr {$::env(ECO_CLOCK_LATCH_PS) * 1e-12}]
  set worst 0.0
  dict for {c mean} $means {
    set offset [expr {[dict get $times $c] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  if {abs($worst) <= $limit} {
    return ""
  }
  set inst [$iterm getInst]
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [$inst getLocation] x y
  } else {
    lassign [$driver getAvgXY] found x y
  }
  set root [clock_root [$iterm getNet]]
  set chosen ""
  foreach leaf $leaves {
    lassign $leaf net location arrival leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set offsets [lmap {c mean} $means {expr {abs([dict get $arrival $c] - $mean)}}]
    if {[tcl::mathfunc::max {*}$offsets] > $limit} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$chosen eq "" || $distance < [lindex $chosen 0]} {
      set chosen [list $distance $net $location $offsets]
    }
  }
  if {$chosen eq ""} {
    utl::info FLW 997 [format "Clock ECO: latch %s, %+.1f ps from the mean, has no leaf within %s ps of it; left as it is." \
      [$inst getName] [expr {$worst * 1e12}] $::env(ECO_CLOCK_LATCH_PS)]
    return ""
  }
  lassign $chosen distance net location offsets
  utl::info FLW 998 [format "Clock ECO: latch %s, %+.1f ps from the mean, to leaf %s, %.0f um from its D driver, the leaf within %.1f ps of the mean." \
    [$inst getName] [expr {$worst * 1e12}] [$net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] \
    [expr {[tcl::mathfunc::max {*}$offsets] * 1e12}]]
  return [list $iterm $net [expr {$worst * 1e12}] $location]
}

# The moves put on the database; returns the nets whose pins changed, by name. A move with a location
# also sets its instance there, to be legalized with the repair's cells, and its other nets go too.
set ::clock_eco_relocated {}
proc clock_eco_apply {moves} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach move $moves {
    lassign $move iterm target offset location
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    dict set touched [$target getName] $target
    $iterm disconnect
    $iterm connect $target
    utl::info FLW 981 [format "Clock ECO: %s/%s, %.1f ps after the mean at the slow corner, moved to %s." \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $offset [$target getName]]
    if {$location ne ""} {
      set inst [$iterm getInst]
      lappend ::clock_eco_relocated [$inst getName] [$inst getLocation]
      $inst setLocation {*}$location
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  # Repair buffers left driving nothing go, outermost first
  set removed 0
  for {set again 1} {$again} {} {
    set again 0
    foreach inst [$block getInsts] {
      if {![repair_buffer $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
            && [llength [[$iterm getNet] getITerms]] == 1 && ![llength [[$iterm getNet] getBTerms]]} {
          set out [$iterm getNet]
          set in [[input_iterm $inst] getNet]
          dict set touched [$in getName] $in
          dict unset touched [$out getName]
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $out
          incr removed
          set again 1
          break
        }
      }
      if {$again} {
        break
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 982 "Clock ECO: [llength $moves] registers moved, $removed buffers removed, [dict size $touched] nets to route again."
  return $touched
}
