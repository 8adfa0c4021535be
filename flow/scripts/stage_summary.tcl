# Stage figures: slack per corner, the bank address paths, cells, area and Vt mix

proc stage_summary {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file_name w]

  foreach corner $::env(CORNERS) {
    puts $out "setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]"
    puts $out "setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -scene $corner]]"
    puts $out "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]"
    puts $out "hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min -scene $corner]]"
  }

  # The grant drives the SRAM address pins in the cycle it is made, so these are the select-and-grant paths
  set address_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name =~ addr_in*"]
  set paths {}
  if {[llength $address_pins]} {
    set paths [find_timing_paths -to $address_pins -path_delay max -group_path_count 1]
  }
  if {[llength $paths]} {
    puts $out "bank_address_slack_ps [format %.1f [get_property [lindex $paths 0] slack]]"
  }

  # Fill, decap and taps are left out of the cell figures, but taps count towards utilization
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  set buffers 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match BUF* $name]} {
      incr buffers
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        incr clock_buffers
      }
    }
  }
  puts $out "cells $cells"
  puts $out "buffers $buffers"
  puts $out "clock_buffers $clock_buffers"
  puts $out "cell_area_um2 [format %.1f $cell_area]"
  puts $out "macro_area_um2 [format %.1f $macro_area]"
  puts $out "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
  puts $out "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  close $out
  puts [exec cat $file_name]
}
