# Scan chains stitched by placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_port [[$inst findITerm CLK] getNet]]
    }
    if {[string match BUF* $master]} {
      return [clock_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets on the inner side of the port buffers
proc net_after_buffers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [net_after_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $net
}

proc net_before_buffers {net} {
  set source [driver $net]
  if {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    return [net_before_buffers [[[$source getInst] findITerm A] getNet]]
  }
  return $net
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_point {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine through bands of the given height, upwards or downwards
proc serpentine {flops band upward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set walk {}
  set rightward 1
  foreach key $order {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$rightward} {
      set row [lreverse $row]
    }
    lappend walk {*}$row
    set rightward [expr {!$rightward}]
  }
  return $walk
}

# A region is walked up one half and down the other, so that both ends lie on the same side.
# The halves are taken in the order that puts the ends nearer the chain's neighbours.
proc region_walk {flops band start end} {
  set flops [lsort -integer -index 1 $flops]
  set middle [expr {[llength $flops] / 2}]
  set left [lrange $flops 0 [expr {$middle - 1}]]
  set right [lrange $flops $middle end]
  set best {}
  set best_cost -1
  foreach {up down} [list $left $right $right $left] {
    set walk [concat [serpentine $up $band 1] [serpentine $down $band 0]]
    set cost [expr {[distance $start [lrange [lindex $walk 0] 1 2]] + [distance [lrange [lindex $walk end] 1 2] $end]}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best $walk
      set best_cost $cost
    }
  }
  return [lmap flop $best {lindex $flop 0}]
}

# Each flop's scan input joins the net before it, and the net after the last flop is returned
proc link_chain {block flops net} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $qn connect $net
    }
  }
  return $net
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    utl::error FLW 920 "Scan stitch: [$inst getName] is a falling-edge scan flop, which the chains don't handle."
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match "*sync_stage1*" $name] || [string match "*scan_enable*" $name]} {
    utl::error FLW 921 "Scan stitch: $name must stay a plain flop."
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLW 922 "Scan stitch: the clock of $name comes from no port."
  }
  dict lappend domains $port [list $inst {*}[centre [$inst getBBox]]]
}
set counts [lmap port [dict keys $domains] {list $port [llength [dict get $domains $port]]}]
set ports [lmap pair [lsort -integer -decreasing -index 1 $counts] {lindex $pair 0}]
if {[llength $ports] > 2} {
  utl::error FLW 923 "Scan stitch: flops on [llength $ports] clocks ([join $ports {, }]), at most two expected."
}
set main_clock [lindex $ports 0]
set main_flops [dict get $domains $main_clock]
set other_flops {}
if {[llength $ports] == 2} {
  set other_clock [lindex $ports 1]
  set other_flops [dict get $domains $other_clock]
}

# Chain ends
# A chain starts behind the scan_in port's buffers. At the top its present loads are the first
# partition's scan input, which moves behind the top's own segment. In a partition the scan_out
# tie cell gives way to a buffer from the last flop.
set heads {}
set downstream {}
set tails {}
set ends {}
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 924 "Scan stitch: scan_in\[$k\] or scan_out\[$k\] is missing."
  }
  set head [net_after_buffers [$scan_in getNet]]
  set loads {}
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set tail [net_before_buffers [$scan_out getNet]]
  lappend heads $head
  lappend downstream $loads
  lappend tails $tail
  set start [bterm_point $scan_in]
  if {[llength $loads]} {
    set end [centre [[lindex $loads 0] getBBox]]
  } else {
    set end [bterm_point $scan_out]
  }
  lappend ends [list $start $end]
}

# Lengths
# The segment on the other clock goes on the last chain, which takes that many fewer main flops.
set total [expr {[llength $main_flops] + [llength $other_flops]}]
set sizes {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend sizes [expr {$total / $chain_count + ($k < $total % $chain_count)}]
}
set other_chain [expr {$chain_count - 1}]
set main_sizes $sizes
lset main_sizes $other_chain [expr {[lindex $sizes $other_chain] - [llength $other_flops]}]
if {[lindex $main_sizes $other_chain] < 1} {
  utl::error FLW 925 "Scan stitch: [llength $other_flops] flops on $other_clock leave chain $other_chain no flop on $main_clock."
}

# Regions
# The main flops are cut by x into one region a chain, and the chains take the regions in the
# order of their ends' x.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keys {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $ends $k] start end
  lappend keys [list $k [expr {[lindex $start 0] + [lindex $end 0]}]]
}
set order [lmap pair [lsort -integer -index 1 $keys] {lindex $pair 0}]
set main_flops [lsort -integer -index 1 $main_flops]
set first 0
set walks [lrepeat $chain_count {}]
foreach k $order {
  set count [lindex $main_sizes $k]
  set region [lrange $main_flops $first [expr {$first + $count - 1}]]
  incr first $count
  lassign [lindex $ends $k] start end
  lset walks $k [region_walk $region $band $start $end]
}

# Stitching
set lockup ""
set vt [lindex [split [[[lindex $main_flops 0 0] getMaster] getName] _] end]
for {set k 0} {$k < $chain_count} {incr k} {
  # A partition's scan inputs have no loads in the RTL, so they got no port buffer; the chain gets one
  set head [lindex $heads $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$head eq [$scan_in getNet]} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] scan_in_buffer_$k]
    set head [odb::dbNet_create $block scan_in_buffer_${k}_net]
    [$buffer findITerm A] connect [$scan_in getNet]
    [$buffer findITerm Y] connect $head
    set core [$block getCoreArea]
    lassign [bterm_point $scan_in] x y
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    lset heads $k $head
  }
  set last [link_chain $block [lindex $walks $k] $head]
  set tail [lindex $tails $k]

  # At the top the partitions follow the own segment, and the chain reaches the port through them
  if {[llength [lindex $downstream $k]]} {
    foreach iterm [lindex $downstream $k] {
      $iterm disconnect
      $iterm connect $last
    }
    set last ""
  }

  # The other clock's segment ends the chain, behind a lockup latch on the main clock. The latch
  # is open while that clock is low, so a bit launched at its rising edge reaches the other
  # segment only after the falling edge, half a period clear of any skew between the clocks.
  if {$k == $other_chain && [llength $other_flops]} {
    if {$last eq ""} {
      set source [driver $tail]
      $source disconnect
      set last [odb::dbNet_create $block scan_lockup_d]
      $source connect $last
      set from [centre [$source getBBox]]
    } else {
      set from [centre [[lindex $walks $k end] getBBox]]
    }
    set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] scan_lockup]
    [$lockup findITerm D] connect $last
    [$lockup findITerm CLK] connect [[$block findBTerm $main_clock] getNet]
    set latch_output [odb::dbNet_create $block scan_lockup_q]
    [$lockup findITerm Q] connect $latch_output
    set walk [region_walk $other_flops $band $from [bterm_point [$block findBTerm "scan_out\[$k\]"]]]
    lassign [centre [[lindex $walk 0] getBBox]] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set last [link_chain $block $walk $latch_output]
    lset walks $k [concat [lindex $walks $k] $walk]
  }
  if {$last eq ""} {
    continue
  }

  # A buffer from the last flop drives the port, in place of the RTL's tie cell
  set source [driver $tail]
  if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$source getInst]
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] scan_out_buffer_$k]
  [$buffer findITerm A] connect $last
  [$buffer findITerm Y] connect $tail
  set core [$block getCoreArea]
  lassign [bterm_point [$block findBTerm "scan_out\[$k\]"]] x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
}
global_connect

# Check
# Every chain is traced from its scan input to its scan output. Partitions are passed from
# their scan input to the scan output of the same number.
set chain_of {}
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set net [lindex $heads $k]
  set tail [lindex $tails $k]
  set length 0
  set passed {}
  set point [bterm_point [$block findBTerm "scan_in\[$k\]"]]
  set wire 0
  while {$net ne $tail} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ($inst eq $lockup && $pin eq "D") \
          || ([string match scan_out_buffer_* [$inst getName]] && $pin eq "A") || ([[$inst getMaster] isBlock] && $pin eq "scan_in\[$k\]")} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      utl::error FLW 926 "Scan stitch: chain $k is broken at net [$net getName], which has [llength $next] scan loads."
    }
    set inst [[lindex $next 0] getInst]
    set master [[$inst getMaster] getName]
    set here [centre [[lindex $next 0] getBBox]]
    incr wire [distance $point $here]
    set point $here
    if {[string match SDF* $master]} {
      if {[dict exists $chain_of $inst]} {
        utl::error FLW 927 "Scan stitch: [$inst getName] is reached twice, in chains [dict get $chain_of $inst] and $k."
      }
      dict set chain_of $inst $k
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend passed [$inst getName]
      set net [[$inst findITerm "scan_out\[$k\]"] getNet]
      set point [centre [[$inst findITerm "scan_out\[$k\]"] getBBox]]
    } elseif {$inst eq $lockup} {
      set net [[$inst findITerm Q] getNet]
    } else {
      set net [[$inst findITerm Y] getNet]
    }
  }
  incr wire [distance $point [bterm_point [$block findBTerm "scan_out\[$k\]"]]]
  lappend lengths $length
  set through [expr {[llength $passed] ? " and [join $passed { }]" : ""}]
  utl::info FLW 928 [format "Scan chain %d: %d flops of this level%s, about %.0f um of scan wire at this level." \
    $k $length $through [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
}
set unchained 0
foreach port $ports {
  foreach flop [dict get $domains $port] {
    if {![dict exists $chain_of [lindex $flop 0]]} {
      incr unchained
    }
  }
}
if {$unchained} {
  utl::error FLW 929 "Scan stitch: $unchained scan flops are in no chain."
}
set other_text [expr {[llength $other_flops] ? ", [llength $other_flops] of them on $other_clock behind a lockup latch on chain $other_chain" : ""}]
utl::info FLW 930 "Scan stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]$other_text."
