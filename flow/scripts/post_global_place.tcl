# After global placement
source $::env(FLOW_SCRIPTS)/check_global_place.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl

# Hold buffer strips released
# Their partial blockages count as hard ones in detailed placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Port buffers into the mesh fences
# A fence keeps out every cell not in it, so the stage's port buffers join it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  foreach member [$group getInsts] {
    foreach iterm [$member getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 2} {
        continue
      }
      foreach other [$net getITerms] {
        set buffer [$other getInst]
        if {$buffer eq $member || [$buffer getGroup] ne "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
          continue
        }
        set on_port 0
        foreach buffer_iterm [$buffer getITerms] {
          if {[$buffer_iterm getNet] ne "NULL" && [llength [[$buffer_iterm getNet] getBTerms]]} {
            set on_port 1
          }
        }
        if {!$on_port} {
          continue
        }
        $group addInst $buffer
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        lassign [$buffer getLocation] x y
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
        $buffer setLocation $x $y
        incr joined
      }
    }
  }
  utl::info FLW 910 "Fence [$group getName]: $joined port buffers joined."
}
