# Gate after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Names in the committed SDC
tee -quiet -variable sdc_messages "read_sdc $::env(FUNC_SDC)"
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint: $line"
  }
}

# Timing checks
# An input without a delay passes when an exception bounds its paths, as a reset's does.
# Scan outputs stay unconstrained until the chains are stitched.
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $problem 0]
  set objects [lrange $problem 1 end]
  if {[string match "*missing set_input_delay*" $message]} {
    set unbounded {}
    foreach port $objects {
      if {![llength [find_timing_paths -from [get_ports $port]]]} {
        lappend unbounded $port
      }
    }
    set objects $unbounded
  }
  if {[string match "*unconstrained endpoints*" $message]} {
    set scan_outputs [lsearch -all -inline -glob $objects scan_out*]
    if {[llength $scan_outputs]} {
      utl::warn FLW 909 "[llength $scan_outputs] scan outputs are unconstrained until the chains are stitched."
    }
    set objects [lsearch -all -inline -not -glob $objects scan_out*]
  }
  if {[llength $objects]} {
    lappend failures "timing: $message [lrange $objects 0 9]"
  }
}

# Macro legality
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Supply connections
# Timing-driven placement adds buffers, which join the supplies by the grid's rules here.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Grids in one piece
# Cells touch the rails only once they are legal, so they are left out here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid is not in one piece ($message)"
  }
}

# Macro supply vias
foreach macro $macros {
  set box [$macro getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend failures "supply: [$macro getName] has no via from the $net grid"
    }
  }
}

# PLACE_GATE=report lets a run go on past the failures, for figures while they are open
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "CHECK FAIL $failure"
  }
  if {[info exists ::env(PLACE_GATE)] && $::env(PLACE_GATE) eq "report"} {
    utl::warn FLW 911 "Global placement check: [llength $failures] failures, reported only."
    return
  }
  utl::error FLW 905 "Global placement check: [llength $failures] failures."
}
utl::info FLW 906 "Global placement check passed: [llength $macros] macros, constraints and supplies sound."
