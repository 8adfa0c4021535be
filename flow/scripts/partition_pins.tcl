# Partition pins by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Logic band
# Nothing crosses a bank column on M5 alone, so every pin lies between the columns.
set band_lx [expr {double([$die xMin]) / $dbu}]
set band_ux [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set band_lx [expr {max($band_lx, double([$box xMax]) / $dbu)}]
  } else {
    set band_ux [expr {min($band_ux, double([$box xMin]) / $dbu)}]
  }
}
set band_lx [expr {$band_lx + $::env(MACRO_PIN_HALO)}]
set band_ux [expr {$band_ux - $::env(MACRO_PIN_HALO)}]

set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side south
  foreach pattern $::env(PINS_NORTH) {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  lappend $side $name
}

# vclk at the middle of the south edge
set middle [expr {round(($band_lx + $band_ux) / 2 / 0.048) * 0.048}]
place_pin -pin_name vclk -layer [lindex $::env(IO_PLACER_V) end] -location [list $middle 0] -pin_size {0.024 0.288} \
  -force_to_die_boundary
set south [lsearch -all -inline -not -exact $south vclk]

# Memory side north, the rest south
set_io_pin_constraint -pin_names $north -region top:$band_lx-$band_ux
set_io_pin_constraint -pin_names $south -region bottom:$band_lx-$band_ux

utl::info FLW 904 [format "Pins: %d north, %d south, band %.3f to %.3f um." \
  [llength $north] [expr {[llength $south] + 1}] $band_lx $band_ux]
