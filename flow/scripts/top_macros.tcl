# Partition row and mesh fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set channel [expr {floor($::env(CHANNEL_WIDTH) / $site_width) * $site_width}]

# Partition row
# Positions on the site and row grid line up the partitions' rows with ours.
set x [expr {double([$core xMin]) / $dbu}]
set y [expr {double([$core yMin]) / $dbu + ceil($::env(SOUTH_STRIP) / $row_height) * $row_height}]
foreach name $::env(PARTITION_ROW) {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $channel}]
}

# Mesh stage fences, each given as the stage and the partitions west and east of its channel
foreach {stage west east} $::env(MESH_CHANNELS) {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$stage/*" [$inst getName]] || [string match "$stage.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 908 "Mesh fence $stage: $members cells between $west and $east."
}
