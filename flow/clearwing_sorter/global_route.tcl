source [file join [file dirname [file normalize [info script]]] .. common global_route.tcl]

# The merge, register block and event queues crowd the centre of the north
# strip, where the first global route overflowed 401 horizontal edges with
# the partition's adjustments and took the rule off a clock net to relieve
# them. Metal3 and Metal5 give up less here. With the partition's 32-bit
# event port the strip's first row over shank 1's north pins overflowed by
# one track at 0.3 (cfg_rdata[28] and its output buffer), so Metal3 keeps 0.2.
set_global_routing_layer_adjustment Metal3 0.2
# Metal5 overflowed by one horizontal track at 0.1 in release 1.6's first
# build (26 nets on 25 tracks at x 2,938 um, y 1,613 to 1,627 um, over the
# merge's queue 1), with the layer 21% used, so it gives up 0.05.
set_global_routing_layer_adjustment Metal5 0.05

# ANTENNA DIODES AT THE PARTITION EDGES
# A partition's abstract has no antenna values, so check_antennas cannot see
# a long top wire into its gates. A diode goes beside each partition input
# pin and beside each gate that a partition output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::diode_count 0

proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "partition_diode_$::diode_count"]
  # A partition output's short net to its buffer is kept from the repair
  # (macro_output_buffers.tcl), and takes its diode all the same.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diode_count
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "shank_sorter"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the partition edge that holds the pin
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $row_height}]
      } else {
        set y [expr {[$box yMin] - 2 * $row_height}]
      }
      add_diode $block $diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
utl::info FLW 971 "global_route: $::diode_count antenna diodes at the partition edges"
