# Before the clock tree

# Clock wires are estimated on M5, whose resistance is about a third of the platform's clock average
set_wire_rc -clock -layer M5

# Partition clock pins held back
# The tree builder would give them a macro tree of its own and ignore the partitions' insertion delay,
# so they join the register tree by hand once it is built.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm vclk] disconnect
    incr held
  }
}
utl::info FLW 920 "Clock tree: $held partition clock pins held back."

# Mesh fences dissolved
# A fence keeps out every cell that is not in it, so the leaf buffers of the stages' flops could not be
# legalized next to them. The stages are placed by now and stay there as FIRM cells.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  set name [$region getName]
  set members 0
  foreach inst [$group getInsts] {
    $inst setPlacementStatus FIRM
    incr members
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  utl::info FLW 925 "Fence $name dissolved, its $members cells fixed in place."
}
