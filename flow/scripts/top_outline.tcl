# Top outline from the partition row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Partition row size
set row_width 0.0
set row_height_max 0.0
foreach name $::env(PARTITION_ROW) {
  set master [[$block findInst $name] getMaster]
  set row_width [expr {$row_width + double([$master getWidth]) / $dbu}]
  set row_height_max [expr {max($row_height_max, double([$master getHeight]) / $dbu)}]
}
set channel [expr {floor($::env(CHANNEL_WIDTH) / $site_width) * $site_width}]
set width [expr {$row_width + ([llength $::env(PARTITION_ROW)] - 1) * $channel}]
set width [expr {ceil($width / $site_width) * $site_width}]
set south [expr {ceil($::env(SOUTH_STRIP) / $row_height) * $row_height}]
set height [expr {$south + $row_height_max + $::env(NORTH_STRIP)}]
set height [expr {ceil($height / $row_height) * $row_height}]

# Die margin
set margin [expr {2 * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

utl::info FLW 907 [format "Outline: partitions %.3f um wide, channels %.3f um, core %.3f x %.3f um." \
  $row_width $channel $width $height]
