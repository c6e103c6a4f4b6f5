# North pins around the clk_core port at the centre, south pins right under
# the partition pin that each one feeds, all on Metal4 like the partitions'.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pitch [expr {6 * 0.48}]
set clock_gap [expr {20 * 0.48}]

proc port_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

proc put {name x y {width 0.20}} {
  place_pin -pin_name $name -layer Metal4 -location [list [expr {round($x / 0.48) * 0.48}] $y] \
    -pin_size [list $width 0.80] -force_to_die_boundary
}

# NORTH EDGE
set west {}
foreach pattern {scan_mode scan_en scan_in* scan_out* rst_reg_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} {
  lappend west {*}[port_bits $block $pattern]
}
set east {}
foreach pattern {rst_core_n evt_valid evt_ready evt_data*} {
  lappend east {*}[port_bits $block $pattern]
}
set x [expr {$centre - $clock_gap - [llength $west] * $pitch}]
foreach name $west {
  put $name $x $die_top
  set x [expr {$x + $pitch}]
}
put clk_core $centre $die_top 0.40
set x [expr {$centre + $clock_gap}]
foreach name $east {
  put $name $x $die_top
  set x [expr {$x + $pitch}]
}
# The register clock sits west of the register port, away from the core clock
put clk_reg [expr {$centre - 2 * $clock_gap - [llength $west] * $pitch}] $die_top 0.40

# SOUTH EDGE
# Lane k of the samples goes straight up into shank k. The partitions are not
# placed yet, so their origins come from the plan.
set shank_master [[ord::get_db] findMaster shank_sorter]
set shank_pitch [expr {$::env(CW_SHANK_WIDTH) + $::env(CW_CHANNEL)}]
proc pin_x {master name} {
  set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
for {set shank 0} {$shank < 4} {incr shank} {
  set origin [expr {[$core xMin] / double($dbu) + $shank * $shank_pitch}]
  for {set bit 0} {$bit < 10} {incr bit} {
    put "smp_data\[[expr {10 * $shank + $bit}]\]" [expr {$origin + [pin_x $shank_master "smp_data\[$bit\]"]}] $die_bottom
  }
  put "smp_valid\[$shank\]" [expr {$origin + [pin_x $shank_master smp_valid]}] $die_bottom
  put "smp_frame\[$shank\]" [expr {$origin + [pin_x $shank_master smp_frame]}] $die_bottom
}
put clk_smp $centre $die_bottom 0.40
put rst_smp_n [expr {$centre + $clock_gap}] $die_bottom

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 961 "pins: ports without a place: $missing"
}
