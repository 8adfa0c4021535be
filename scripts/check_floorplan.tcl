# Floorplan and scan check of a placed database

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set notes {}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
}

set macros {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set top_level [info exists ::env(PARTITION_ROW)]

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {!$top_level} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set target $::env(UTILIZATION_TARGET)
  lappend notes [format "utilization %.1f%% against %s%%" $utilization $target]
  if {abs($utilization - $target) > $::env(UTILIZATION_TOLERANCE)} {
    fail [format "utilization %.1f%% is more than %s points from the target %s%%" \
      $utilization $::env(UTILIZATION_TOLERANCE) $target]
  }
}

# Macro pin faces
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  if {!$pins} {
    continue
  }
  set pin_x [expr {$pin_x / $pins}]
  set macro_middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$top_level} {
    continue
  }
  set pin_side [expr {$pin_x > $macro_middle ? "east" : "west"}]
  set facing [expr {$macro_middle < $core_middle ? "east" : "west"}]
  if {$pin_side ne $facing} {
    fail "$name has its pins on the $pin_side side, away from the logic band"
  }
  if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
    fail "$name is not on a core edge"
  }
}

# Keep-outs
if {!$top_level} {
  set halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
  foreach macro $macros {
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        incr intruders
      }
    }
    if {$intruders} {
      fail "[$macro getName] has $intruders cells within its keep-out"
    }
  }
}

# Pin sides
proc side_of {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

set expected_sides {}
foreach side {north west east} {
  set variable PINS_[string toupper $side]
  if {[info exists ::env($variable)]} {
    lappend expected_sides $side $::env($variable)
  }
}
set wrong_side 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected south
  foreach {side patterns} $expected_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set actual [side_of $bterm]
  if {$actual ne $expected} {
    if {$wrong_side < 10} {
      fail "pin $name is on the $actual side, not the $expected side"
    }
    incr wrong_side
  }
}
if {$wrong_side > 10} {
  fail "[expr {$wrong_side - 10}] more pins are on the wrong side"
}

# Pins within the logic band
if {!$top_level && [llength $macros]} {
  set band_lx [$core xMin]
  set band_ux [$core xMax]
  foreach macro $macros {
    set box [$macro getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 < $core_middle} {
      set band_lx [expr {max($band_lx, [$box xMax])}]
    } else {
      set band_ux [expr {min($band_ux, [$box xMin])}]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] < $band_lx || [$box xMax] > $band_ux} {
      fail "pin [$bterm getName] lies over a bank column"
    }
  }
}

# Routing layers
set limits [open $::env(PROJECT_DIR)/signoff/$::env(DESIGN_NAME).limits.toml]
set limits_text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits_text -> planned_top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits_text -> planned_supply_layer
set top_layer $::env(MAX_ROUTING_LAYER)
set top_number [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
if {$top_layer ne $planned_top_layer} {
  fail "MAX_ROUTING_LAYER is $top_layer, the limits give $planned_top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $planned_supply_layer} {
          fail "supply pin [$bterm getName] is on [$layer getName], not $planned_supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_number} {
        fail "pin [$bterm getName] is on [$layer getName], above $top_layer"
      }
    }
  }
}

# Partition row, channels and mesh stages
if {$top_level} {
  set previous ""
  foreach name $::env(PARTITION_ROW) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "partition $name is missing"
      continue
    }
    set box [$inst getBBox]
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      lappend notes [format "channel west of %s %.3f um" $name $channel]
      if {$channel < 0 || $channel > $::env(CHANNEL_WIDTH)} {
        fail [format "channel west of %s is %.3f um, outside 0 to %s um" $name $channel $::env(CHANNEL_WIDTH)]
      }
      if {[$box yMin] != [$previous yMin]} {
        fail "$name is not in the row"
      }
    }
    set previous $box
  }
  foreach {stage west east} $::env(MESH_CHANNELS) {
    set lx [[[$block findInst $west] getBBox] xMax]
    set ux [[[$block findInst $east] getBBox] xMin]
    set outside 0
    set members 0
    foreach inst [$block getInsts] {
      if {![string match "$stage/*" [$inst getName]]} {
        continue
      }
      incr members
      set box [$inst getBBox]
      if {[$box xMin] < $lx || [$box xMax] > $ux} {
        incr outside
      }
    }
    if {!$members || $outside} {
      fail "$stage has $outside of $members cells outside the channel between $west and $east"
    }
  }
}

# SLVT share of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
lappend notes [format "SLVT %.1f%% of %d cells" $slvt_share $cells]
if {$slvt_share > $::env(SLVT_LIMIT)} {
  fail [format "SLVT is %.1f%% of the cells, above %s%%" $slvt_share $::env(SLVT_LIMIT)]
}

# Scan flops
# Only synchronizer first stages, the reset synchronizers and the scan enable's stages stay plain.
set flops 0
set scan_flops 0
set exempt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  incr flops
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match "*sync_stage1*" [$inst getName]] || [string match "*scan_enable*" [$inst getName]] \
      || [string match DFFASRHQN* $master]} {
    incr exempt
  } else {
    fail "flop [$inst getName] ($master) has no scan twin"
  }
}
lappend notes "scan flops $scan_flops of $flops, $exempt synchronizer and scan enable stages exempt"

# Scan chains
# Each chain is traced from scan_in[k] through buffers, inverters, scan flops, the lockup latch and the
# partitions' scan ports to scan_out[k]. A net with two chain sinks is a fork.
proc chain_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {[$master isBlock] && [string match "scan_in*" $pin]} {
        lappend sinks [list partition $inst $pin]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $sinks
}

set in_chain {}
set lengths {}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match "scan_in*" [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $scan_inputs] != 8} {
  fail "[llength $scan_inputs] scan inputs, not 8"
}
foreach scan_input $scan_inputs {
  set index [string trim [string range $scan_input 7 end] {[]}]
  set net [[$block findBTerm $scan_input] getNet]
  set length 0
  set ended ""
  set last ""
  while {$net ne "NULL" && $ended eq ""} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $index forks or breaks after [expr {$last eq {} ? $scan_input : $last}] ([llength $sinks] chain sinks)"
      set ended broken
      break
    }
    lassign [lindex $sinks 0] kind inst pin
    switch $kind {
      port {
        set ended $inst
      }
      flop {
        set name [$inst getName]
        if {[dict exists $in_chain $name]} {
          fail "flop $name is in chain $index and chain [dict get $in_chain $name]"
          set ended broken
          break
        }
        dict set in_chain $name $index
        incr length
        set last $name
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        set last [$inst getName]
        set net [[$inst findITerm Q] getNet]
      }
      partition {
        set last "[$inst getName]/$pin"
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
  }
  if {$ended eq ""} {
    fail "chain $index ends on an unconnected pin after $last"
  } elseif {$ended ne "broken" && $ended ne "scan_out\[$index\]"} {
    fail "chain $index from $scan_input ends on $ended"
  }
  if {[string match "*sync_stage1*" $last]} {
    fail "chain $index ends on the synchronizer first stage $last"
  }
  lappend lengths $length
}
if {[dict size $in_chain] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $in_chain]}] scan flops are in no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.05 * [tcl::mathfunc::max {*}$lengths] + 2} {
  fail "chain lengths $lengths are not balanced"
}
lappend notes "scan chains of $lengths flops"

foreach note $notes {
  puts "CHECK NOTE $note"
}
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] failures in $::env(CHECK_DB)"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $::env(CHECK_DB)"
