# North and south pins on Metal4, the vertical layer below the Metal5 grid, so
# the top reaches them from its strips without crossing a partition's straps.
# Both groups are centred over the logic column, east of the SRAMs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set track 0.48
set pin_pitch [expr {6 * $track}]
set clock_gap [expr {20 * $track}]

proc port_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

# The logic column starts east of the SRAM column and its keep-out
set sram_width [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]
set logic_west [expr {([$core xMin] + $sram_width) / double($dbu) + $::env(CW_MACRO_HALO)}]
set logic_east [expr {[$core xMax] / double($dbu)}]
set logic_centre [expr {($logic_west + $logic_east) / 2.0}]

# NORTH EDGE
set north_west {}
foreach pattern {scan_mode scan_en scan_in* scan_out* cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} {
  lappend north_west {*}[port_bits $block $pattern]
}
set north_east {}
foreach pattern {rst_core_n evt_valid evt_ready evt_data*} {
  lappend north_east {*}[port_bits $block $pattern]
}

# SOUTH EDGE
set south_west [port_bits $block smp_data*]
set south_east {}
foreach pattern {rst_smp_n smp_valid smp_frame} {
  lappend south_east {*}[port_bits $block $pattern]
}

proc place_edge {west clock east centre y pitch gap} {
  set width [expr {([llength $west] + [llength $east]) * $pitch + 2 * $gap}]
  set x [expr {round(($centre - $width / 2.0) / 0.48) * 0.48}]
  foreach name $west {
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] \
      -pin_size {0.20 0.80} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  # Clock pins at double width for the clock rule, with room either side
  set x [expr {$x - $pitch + $gap}]
  place_pin -pin_name $clock -layer Metal4 -location [list $x $y] \
    -pin_size {0.40 0.80} -force_to_die_boundary
  set x [expr {$x + $gap}]
  foreach name $east {
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] \
      -pin_size {0.20 0.80} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

place_edge $north_west clk_core $north_east $logic_centre $die_top $pin_pitch $clock_gap
place_edge $south_west clk_smp $south_east $logic_centre $die_bottom $pin_pitch $clock_gap

# Every port must have been placed by the lists above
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
  utl::error FLW 911 "pins: ports without a place: $missing"
}
