# CHANNEL DENSITY
# Logic placed deep in two channels and joined across the SRAM between them
# overflowed global routing, since no vertical track crosses an SRAM, and
# logic packed into the score channel overflowed its mouth. The channels
# take only a share of their area, enough for the SRAMs' own registers and
# buffers, and the rest of the logic goes to the column. Set before global
# placement, since the macro placer's fit check counts these blockages whole.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(CW_MACRO_HALO) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    regexp {u_[a-z]+[0-9]?} [$inst getName] name
    dict set macros $name $inst
  }
}

# sides whose keep-out is a single row, as macro_place.tcl sets them
set pin_side {u_tmpl0 south u_tmpl1 north u_score south u_resid1 south u_resid0 north}

foreach {lower upper} {u_resid0 u_resid1 u_resid1 u_score u_tmpl1 u_tmpl0} {
  set lower_box [[dict get $macros $lower] getBBox]
  set upper_box [[dict get $macros $upper] getBBox]
  set north [expr {[dict get $pin_side $lower] eq "north" ? $row_height : $halo}]
  set south [expr {[dict get $pin_side $upper] eq "south" ? $row_height : $halo}]
  set x0 [$core xMin]
  set y0 [expr {[$lower_box yMax] + $north}]
  set x1 [expr {max([$lower_box xMax], [$upper_box xMax]) + $halo}]
  set y1 [expr {[$upper_box yMin] - $south}]

  set present 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
      set present 1
    }
  }
  if {!$present} {
    set channel [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $channel setMaxDensity $::env(CW_CHANNEL_DENSITY)
  }
  utl::info FLW 927 [format "channels: %s to %s, (%.2f %.2f) (%.2f %.2f), at most %s%% placed" \
    $lower $upper [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $::env(CW_CHANNEL_DENSITY)]
}
