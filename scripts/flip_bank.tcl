# Lane copy with a west bank turned to R0
read_db $::env(CHECK_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to R0"
    break
  }
}
write_db $::env(CHECK_DB)
