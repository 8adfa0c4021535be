# Boxes for a placement picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc emit {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit $out die [$block getDieArea]
foreach inst [$block getInsts] {
  emit $out [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}] [$inst getBBox]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    emit $out fences $box
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit $out pins $box
    }
  }
}
close $out
