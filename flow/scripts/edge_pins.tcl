read_db $::env(CW_PINS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set channel [open $::env(CW_PINS_OUT) w]
puts $channel [join {port direction edge layer x_um y_um width_um depth_um cell distance_um diodes} "\t"]

proc edge_of {die box} {
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set best {}
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $edge $gap]
    }
  }
  return [lindex $best 0]
}

# SIGNAL PORTS
# Each with the cell that its net reaches inside and how far away it stands
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set cells {}
  set distance 0.0
  set diodes 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
      continue
    }
    lappend cells [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set distance [expr {max($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  set width [expr {([$box xMax] - [$box xMin]) / $dbu}]
  set depth [expr {([$box yMax] - [$box yMin]) / $dbu}]
  if {[edge_of $die $box] in {west east}} {
    lassign [list $depth $width] width depth
  }
  puts $channel [join [list [$bterm getName] [string tolower [$bterm getIoType]] [edge_of $die $box] \
    [[$box getTechLayer] getName] [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] \
    [format %.2f $width] [format %.2f $depth] [join [lsort -unique $cells] ,] \
    [format %.1f [expr {$distance / $dbu}]] $diodes] "\t"]
}
close $channel

# SUPPLY PINS
set channel [open $::env(CW_SUPPLY_OUT) w]
puts $channel [join {net layer x0_um y0_um x1_um y1_um} "\t"]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [join [list [$bterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] "\t"]
    }
  }
}
close $channel
