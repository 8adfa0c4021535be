# Floorplan, Vt and clock targets of one level's final database (openroad)

set groups $::env(TARGET_GROUPS)
set failures 0

proc target {name measured limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts [format "TARGET %-12s %-34s %-12s %-12s %s" $::level $name $measured $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc note {message} {
  puts "TARGET NOTE $::level: $message"
}

proc stop {message} {
  puts "TARGET FAIL $message"
  puts "TARGETS FAIL $::env(DB)"
  exit 1
}

foreach path [concat $::env(DB) $::env(LIB_FILES)] {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}

# Database
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_masters {vpu_lane vpu_vmem}

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc physical {master} {
  return [expr {[$master isFiller] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}

if {"layout" in $groups} {

  # Utilization of a partition
  # Cells and taps count, fill and decap don't, and macros count with their full outline.
  if {$level in $partition_masters} {
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![physical $master]} {
        set used [expr {$used + [area_um2 $master]}]
      }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * $used / $core_area}]
    set tolerance $::env(UTILIZATION_TOLERANCE)
    target utilization_pct [format %.1f $utilization] "$::env(UTILIZATION_TARGET) +-$tolerance" \
      [expr {abs($utilization - $::env(UTILIZATION_TARGET)) <= $tolerance}]
  }

  # Channels between the partitions of the top
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {$level ni $partition_masters} {
    set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
    set widest 0.0
    set previous ""
    foreach inst $row {
      set box [$inst getBBox]
      if {$previous ne ""} {
        set channel [expr {double([$box xMin] - [$previous xMax]) / $dbu}]
        note [format "channel %s to %s %.3f um" [$previous_inst getName] [$inst getName] $channel]
        if {$channel < 0 || [$box yMin] >= [$previous yMax] || [$box yMax] <= [$previous yMin]} {
          target "channel_[$inst getName]" [format %.3f $channel] "in the row" 0
        }
        set widest [expr {max($widest, $channel)}]
      }
      set previous $box
      set previous_inst $inst
    }
    if {[llength $row] != $::env(PARTITION_COUNT)} {
      target partitions [llength $row] $::env(PARTITION_COUNT) 0
    }
    target channel_width_um [format %.3f $widest] "<= $::env(CHANNEL_LIMIT)" [expr {$widest <= $::env(CHANNEL_LIMIT)}]
  }

  # SLVT share
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    stop "$level has no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  note "$slvt SLVT of $cells cells"
  target slvt_pct [format %.1f $share] "<= $::env(SLVT_LIMIT)" [expr {$share <= $::env(SLVT_LIMIT)}]
}

# Before the clock tree there is nothing to measure, and the clock targets count as missed.
if {"clocks" in $groups && $::env(CLOCKS) ne "propagated"} {
  if {$level in $partition_masters} {
    target "clock_skew_$::env(CORNER)_ps" ideal "<= $::env(SKEW_LIMIT)" 0
  }
  target "port_register_offset_$::env(CORNER)_ps" ideal "<= $::env(PORT_OFFSET_LIMIT)" 0
} elseif {"clocks" in $groups} {
  set corner $::env(CORNER)
  set spef $::env(SPEF)
  if {![file readable $spef]} {
    stop "$spef is missing"
  }

  # Parasitics and constraints
  # The extracted file of a flat layout names its divider; the reader must split names only there.
  # OpenSTA adds a second reading to the first unless the delays were computed in between.
  proc read_parasitics {spef} {
    set stream [open $spef]
    set divider ""
    while {[gets $stream line] >= 0 && $divider eq ""} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $stream
    if {$divider eq ""} {
      stop "$spef has no divider line"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  }
  read_parasitics $spef
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]
  worst_slack -max
  read_parasitics $spef
  report_parasitic_annotation > $::env(REPORT_DIR)/annotation_${level}_$corner.txt
  set stream [open $::env(REPORT_DIR)/annotation_${level}_$corner.txt]
  set annotation [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
    stop "the parasitic annotation report can't be read"
  }
  note "$corner parasitics: $unannotated driven nets without, $partial in part"

  # Clock arrival at each sink
  # A sink's latency is the middle of its early and late arrival. The SRAM clock pins hang on the
  # register tree, so they count for skew, but the port budgets count from the mean of the flops.
  # At the top the partitions' clock pins are neither.
  proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  set macros {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    lappend macros [get_full_name $pin]
  }
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $partition_masters} {
      set pin [get_pins -of_objects $inst -filter "name == vclk"]
      lappend macros [get_full_name $pin]
      note [format "%s vclk arrives at %s after %.1f ps" $corner [get_full_name $inst] [latency $pin]]
    }
  }
  set sinks {}
  set flops {}
  foreach pin [all_registers -clock vclk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match */vclk $name] && $name in $macros} {
      continue
    }
    dict set sinks $name [latency $pin]
    if {$name ni $macros} {
      dict set flops $name [dict get $sinks $name]
    }
  }
  if {![dict size $flops]} {
    stop "no flop is clocked by vclk"
  }
  set values [dict values $sinks]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}[dict values $flops]] / [dict size $flops]}]
  note [format "%s vclk insertion delay %.1f to %.1f ps over %d sinks, %d of them SRAMs, mean of the flops %.1f ps" \
    $corner $earliest $latest [dict size $sinks] [expr {[dict size $sinks] - [dict size $flops]}] $mean]
  set skew [expr {$latest - $earliest}]
  if {$level in $partition_masters} {
    target "clock_skew_${corner}_ps" [format %.1f $skew] "<= $::env(SKEW_LIMIT)" [expr {$skew <= $::env(SKEW_LIMIT)}]
  } else {
    note [format "%s skew over the top's own sinks %.1f ps" $corner $skew]
  }

  # Registers at partition ports
  # In a partition these are the registers on paths from and to its own ports. At the top they are
  # its registers on paths to and from the partitions' pins.
  proc data_pin {pin} {
    return [expr {[get_name $pin] ne "vclk"}]
  }
  set inputs {}
  set outputs {}
  if {$level in $partition_masters} {
    foreach port [all_inputs] {
      if {[data_pin $port]} {
        lappend inputs $port
      }
    }
    foreach port [all_outputs] {
      if {[data_pin $port]} {
        lappend outputs $port
      }
    }
    set queries [list [list -from $inputs] [list -to $outputs]]
  } else {
    foreach inst [get_cells *] {
      if {[get_property $inst ref_name] ni $partition_masters} {
        continue
      }
      foreach pin [get_pins -of_objects $inst] {
        if {![data_pin $pin]} {
          continue
        }
        if {[get_property $pin direction] eq "input"} {
          lappend inputs $pin
        } else {
          lappend outputs $pin
        }
      }
    }
    set queries [list [list -to $inputs] [list -through $outputs]]
  }
  set port_registers {}
  foreach query $queries {
    foreach end [find_timing_paths -path_delay max {*}$query -group_path_count 1000000 -endpoint_path_count 1] {
      foreach clock_path [list [[$end path] start_path] [$end target_clk_path]] {
        if {$clock_path eq "NULL"} {
          continue
        }
        set name [get_full_name [$clock_path pin]]
        if {[dict exists $flops $name]} {
          dict set port_registers $name [expr {[dict get $flops $name] - $mean}]
        }
      }
    }
  }
  if {![dict size $port_registers]} {
    target "port_register_offset_${corner}_ps" "none found" "<= $::env(PORT_OFFSET_LIMIT)" 0
  } else {
    set worst_name ""
    set worst 0.0
    dict for {name offset} $port_registers {
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    note [format "%s %d registers at partition ports, farthest %s at %+.1f ps from the mean %.1f ps" $corner \
      [dict size $port_registers] $worst_name $worst $mean]
    target "port_register_offset_${corner}_ps" [format %.1f [expr {abs($worst)}]] "<= $::env(PORT_OFFSET_LIMIT)" \
      [expr {abs($worst) <= $::env(PORT_OFFSET_LIMIT)}]
  }
}

if {$failures} {
  puts "TARGETS FAIL $level: $failures targets missed"
  exit 1
}
puts "TARGETS PASS $level"
