# Scan enable tree
# The scan enable's last stage reaches every scan flop and clock gate within the cycle, and
# repair alone builds long chains on a net this wide. Leaf buffers drive the loads of a small
# bin each, branch buffers drive the leaves of a larger bin, trunk buffers drive the branches,
# and the last stage drives the trunks.

set block [ord::get_db_block]
set db [ord::get_db]

# The last stage's output, behind whatever buffers placement put on a scan flop's enable
proc distribution_net {block} {
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      break
    }
  }
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc buffers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[buffers_behind [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# A point over a macro or partition moves to the nearest edge of it, where rows are
proc outside_blocks {blocks step x y} {
  foreach box $blocks {
    lassign $box lx ly ux uy
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} {
      continue
    }
    set moves [list \
      [list [expr {$x - $lx}] [expr {$lx - $step}] $y] \
      [list [expr {$ux - $x}] [expr {$ux + $step}] $y] \
      [list [expr {$y - $ly}] $x [expr {$ly - $step}]] \
      [list [expr {$uy - $y}] $x [expr {$uy + $step}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Buffers placed at the middle of the loads they take over, one for each bin of the given size
# and at most the given number of loads, so that a dense bin such as a mesh stage gets several
proc split_by_bins {block net bin limit master prefix} {
  set size [expr {round($bin * [$block getDbUnitsPerMicron])}]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set bins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins "[expr {$x / $size}],[expr {$y / $size}]" [list $iterm $x $y]
  }
  set groups {}
  dict for {key loads} $bins {
    set loads [lsort -integer -index 2 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      lappend groups [lrange $loads $first [expr {$first + $limit - 1}]]
    }
  }
  set count 0
  foreach loads $groups {
    set name ${prefix}_$count
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_output]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [outside_blocks $blocks $step [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # A buffer whose loads all sit in one fence joins it, or legalization would push it out
    set groups [lsort -unique [lmap load $loads {[[lindex $load 0] getInst] getGroup}]]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $buffer
    }
    incr count
  }
  return $count
}

# Buffers that timing-driven placement put on the net come out first, root first, each
# handing its loads to the net that fed it. remove_buffers is not used, because a name it
# cannot match makes it remove every buffer in the design.
set placement_buffers [buffers_behind [distribution_net $block]]
foreach buffer $placement_buffers {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set net [distribution_net $block]
set loads [expr {[llength [$net getITerms]] - 1}]
set leaves [split_by_bins $block $net $::env(SCAN_TREE_LEAF_BIN) 24 [$db findMaster $::env(SCAN_TREE_LEAF_CELL)] scan_en_leaf]
set branches [split_by_bins $block $net $::env(SCAN_TREE_BRANCH_BIN) 16 [$db findMaster $::env(SCAN_TREE_BRANCH_CELL)] scan_en_branch]
set trunks [split_by_bins $block $net $::env(SCAN_TREE_TRUNK_BIN) 8 [$db findMaster $::env(SCAN_TREE_TRUNK_CELL)] scan_en_trunk]
global_connect
utl::info FLW 912 "Scan enable tree: $loads loads, [llength $placement_buffers] placement buffers removed, $leaves leaf, $branches branch and $trunks trunk buffers."

