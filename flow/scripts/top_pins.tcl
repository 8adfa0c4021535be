# Top pins by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc span {block name} {
  set box [[$block findInst $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [format "%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

proc pins {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Core ports under their lanes, vclk and scan under the vector memory
foreach core {0 1 2 3} {
  set_io_pin_constraint -pin_names [pins $block core${core}_*] -region bottom:[span $block u_lane$core]
}
set vmem_box [[$block findInst u_vmem] getBBox]
set middle [expr {round(([$vmem_box xMin] + [$vmem_box xMax]) / 2.0 / $dbu / 0.048) * 0.048}]
place_pin -pin_name vclk -layer [lindex $::env(IO_PLACER_V) end] -location [list $middle 0] -pin_size {0.024 0.288} \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [pins $block {vrst_n scan_*}] -region bottom:[span $block u_vmem]

# L2 over the vector memory, ring at its east end above the ring node's fence
set ring_west [expr {double([$vmem_box xMax]) / $dbu - $::env(RING_SPAN)}]
set ring_pins [pins $block $::env(RING_PINS)]
set l2_pins {}
foreach name [pins $block $::env(PINS_NORTH)] {
  if {$name ni $ring_pins} {
    lappend l2_pins $name
  }
}
set_io_pin_constraint -pin_names $l2_pins -region top:[format "%.3f-%.3f" [expr {double([$vmem_box xMin]) / $dbu}] $ring_west]
set_io_pin_constraint -pin_names $ring_pins -region top:[format "%.3f-%.3f" $ring_west [expr {double([$vmem_box xMax]) / $dbu}]]

# Mesh link at mid-height
set row_y [expr {double([$vmem_box yMin] + [$vmem_box yMax]) / 2 / $dbu}]
set mesh_span [format "%.3f-%.3f" [expr {$row_y - $::env(MESH_PIN_SPAN) / 2}] [expr {$row_y + $::env(MESH_PIN_SPAN) / 2}]]
set_io_pin_constraint -pin_names [pins $block $::env(PINS_WEST)] -region left:$mesh_span
set_io_pin_constraint -pin_names [pins $block $::env(PINS_EAST)] -region right:$mesh_span
