# The four partitions sit in one row in R0, shank 0 at the west, above the
# south strip. The channels between them stay plain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {round($::env(CW_SHANK_WIDTH) * $dbu)}]
set height [expr {round($::env(CW_SHANK_HEIGHT) * $dbu)}]
set channel [expr {round($::env(CW_CHANNEL) * $dbu)}]
set south [expr {[$core yMin] + round($::env(CW_SOUTH_STRIP) * $dbu)}]

# FIND THE PARTITIONS
set shanks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[[$inst getMaster] getName] ne "shank_sorter" || ![regexp {(^|[./])u_shank([0-3])$} [$inst getName] -> prefix index]} {
    utl::error FLW 951 "macro_place: [$inst getName] ([[$inst getMaster] getName]) has no place in the row"
  }
  dict set shanks $index $inst
}
if {[dict size $shanks] != 4} {
  utl::error FLW 952 "macro_place: found partitions [lsort [dict keys $shanks]] of 0 to 3"
}

# PLACE
dict for {index inst} $shanks {
  set master [$inst getMaster]
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    utl::error FLW 953 "macro_place: the partition view is [$master getWidth] x [$master getHeight], the plan $width x $height"
  }
  set x [expr {[$core xMin] + $index * ($width + $channel)}]
  $inst setOrient R0
  $inst setLocation $x $south
  $inst setPlacementStatus FIRM
  utl::info FLW 954 [format "macro_place: u_shank%d at (%.2f %.2f)" $index \
    [expr {$x / double($dbu)}] [expr {$south / double($dbu)}]]
}

# PLAIN CHANNELS
for {set index 0} {$index < 3} {incr index} {
  set x0 [expr {[$core xMin] + $index * ($width + $channel) + $width}]
  odb::dbBlockage_create $block $x0 $south [expr {$x0 + $channel}] [expr {$south + $height}]
}
