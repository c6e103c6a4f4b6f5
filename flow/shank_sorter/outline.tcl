# Usage: CW_SYNTH_DB=1_synth.odb openroad -no_init -exit outline.tcl
# Sizes the partition from a synthesized netlist: standard cells (without the
# buffers that the floorplan removes, with the scan flops that replace the
# plain ones) and SRAMs at 52% of the core, in the plan's aspect of 1440 by
# 1350. Prints the DIE_AREA and CORE_AREA lines of the configuration.

set utilization 0.52
set aspect [expr {1440.0 / 1350.0}]
set margin_x 10.08
set margin_y 11.34
set site_width 0.48
set row_height 3.78

read_db $::env(CW_SYNTH_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set first_stage {(^|[./])meta(\$|_reg|\[|$)}

set counts {logic 0 buffers 0 ties 0 flops 0 macros 0}
set areas {logic 0.0 buffers 0.0 scan 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + [area $master]}]
  } elseif {[regexp {^sg13g2_buf_} $name]} {
    dict incr counts buffers
    dict set areas buffers [expr {[dict get $areas buffers] + [area $master]}]
  } elseif {[regexp {^sg13g2_tie} $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    dict set areas logic [expr {[dict get $areas logic] + [area $master]}]
    if {[dict exists $scan_twin $name]} {
      dict incr counts flops
      if {![regexp $first_stage [$inst getName]]} {
        set twin [$db findMaster [dict get $scan_twin $name]]
        dict set areas scan [expr {[dict get $areas scan] + [area $twin] - [area $master]}]
      }
    }
  }
}

set cells [expr {[dict get $areas logic] + [dict get $areas scan]}]
set core_area [expr {($cells + [dict get $areas macros]) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "cells: %d logic (%d flops), %d buffers, %d ties, %d SRAMs" \
  [dict get $counts logic] [dict get $counts flops] [dict get $counts buffers] \
  [dict get $counts ties] [dict get $counts macros]]
puts [format "area: logic %.0f um2, scan %.0f um2, buffers %.0f um2, SRAMs %.0f um2" \
  [dict get $areas logic] [dict get $areas scan] [dict get $areas buffers] [dict get $areas macros]]
puts [format "core %.2f x %.2f um at %.0f%%" $core_width $core_height [expr {100 * $utilization}]]
puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
