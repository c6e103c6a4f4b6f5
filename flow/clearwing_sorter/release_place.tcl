# Each partition's release stages sit at its reset pins: the clk_core stage
# in the first row of the north strip above rst_core_n, the clk_smp stage in
# the last row of the south strip below rst_smp_n. The partition's budget
# leaves the top only a quarter of the core clock period on these pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_x {inst name} {
  set box [[lindex [[[$inst getMaster] findMTerm $name] getMPins] 0] getBBox]
  return [expr {[lindex [$inst getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}]
}

# FIND THE STAGES
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {release_stages\\?\[([0-3])\\?\]\.(core|smp)_released\$} [$inst getName] -> shank domain]
      && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    dict set stages $shank $domain $inst
  }
}

# PLACE
foreach shank {0 1 2 3} {
  set partition [$block findInst u_shank$shank]
  set box [$partition getBBox]
  foreach {domain pin} {core rst_core_n smp rst_smp_n} {
    if {![dict exists $stages $shank $domain]} {
      utl::error FLW 991 "release_place: no ${domain}_released stage for u_shank$shank"
    }
    set inst [dict get $stages $shank $domain]

    # The row that touches the strip's edge nearest the partition
    set best NULL
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$domain eq "core" && [$row_box yMin] >= [$box yMax]} {
        if {$best eq "NULL" || [$row_box yMin] < [[$best getBBox] yMin]} {
          set best $row
        }
      } elseif {$domain eq "smp" && [$row_box yMax] <= [$box yMin]} {
        if {$best eq "NULL" || [$row_box yMax] > [[$best getBBox] yMax]} {
          set best $row
        }
      }
    }
    set site [[$best getSite] getWidth]
    set origin [lindex [$best getOrigin] 0]
    set width [[$inst getMaster] getWidth]
    set x [expr {$origin + round(([pin_x $partition $pin] - $width / 2 - $origin) / double($site)) * $site}]

    $inst setOrient [$best getOrient]
    $inst setLocation $x [lindex [$best getOrigin] 1]
    $inst setPlacementStatus FIRM
    utl::info FLW 992 [format "release_place: %s at (%.2f %.2f)" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {[lindex [$best getOrigin] 1] / double($dbu)}]]
  }
}
