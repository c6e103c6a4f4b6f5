# Usage: CW_GOOD_DB=6_final.odb CW_BAD_DB=bad.odb openroad -no_init -exit make_bad_clock.tcl
# Writes a copy of a routed database with five faults on non-leaf clock nets
# (those with CW_CLOCK_2W2S, taken in name order) that clock_rule.tcl must
# report: the first loses its rule, the second its wire, the third is
# rewired as one 50 um Metal4 segment of default width, and the fourth is
# rewired as a 20 um Metal3 segment that starts 10 um from its first pin.
# The fifth, the first of the rest with a long wide segment away from its
# pins, gets a new net beside that segment, 0.30 um from its edge: more than
# the layer's spacing and less than the rule's.

read_db $::env(CW_GOOD_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set names {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    lappend names [$net getName]
  }
}
set rest [lassign [lsort $names] no_rule no_wire narrow stray]
if {$stray eq ""} {
  puts "make_bad_clock: fewer than four routed nets with a non-default rule"
  exit 2
}

# RULE REMOVED
[$block findNet $no_rule] setNonDefaultRule NULL

# WIRE REMOVED
odb::dbWire_destroy [[$block findNet $no_wire] getWire]

# NARROW METAL4
set net [$block findNet $narrow]
set box [[lindex [$net getITerms] 0] getBBox]
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal4] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [$box xMin] [expr {[$box yMin] + 50 * $dbu}]
$encoder end

# METAL3 AWAY FROM THE PINS
set net [$block findNet $stray]
set box [[lindex [$net getITerms] 0] getBBox]
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [expr {[$box xMax] + 10 * $dbu}] [$box yMin]
$encoder addPoint [expr {[$box xMax] + 30 * $dbu}] [$box yMin]
$encoder end

# NEIGHBOUR BELOW DOUBLE SPACING
# The segment's middle is kept 3 um from every pin of its net, twice the
# check's pin access reach, so the crowded part lies outside the access.
set crowded ""
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $rest {
  set net [$block findNet $name]
  $iterator begin [$net getWire]
  while {$crowded eq "" && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal4 Metal5}} {
        continue
      }
      set layer [$shape getTechLayer]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      set across [expr {min($x1 - $x0, $y1 - $y0)}]
      set along [expr {max($x1 - $x0, $y1 - $y0)}]
      if {$across < 2 * [$layer getWidth] || $along < 10 * $dbu} {
        continue
      }
      set xm [expr {($x0 + $x1) / 2}]
      set ym [expr {($y0 + $y1) / 2}]
      set clear 1
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        if {max([$box xMin] - $xm, $xm - [$box xMax], [$box yMin] - $ym, $ym - [$box yMax]) < 3 * $dbu} {
          set clear 0
        }
      }
      if {$clear} {
        set crowded $name
        break
      }
    }
  }
  if {$crowded ne ""} {
    break
  }
}
if {$crowded eq ""} {
  puts "make_bad_clock: no non-leaf net with a wide segment of 10 um away from its pins"
  exit 2
}
set gap [expr {round(0.30 * $dbu)}]
set half [expr {[$layer getWidth] / 2}]
set neighbour [odb::dbNet_create $block clock_rule_bad_neighbour]
set wire [odb::dbWire_create $neighbour]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
if {$x1 - $x0 > $y1 - $y0} {
  set y [expr {$y1 + $gap + $half}]
  $encoder addPoint [expr {$xm - $dbu}] $y
  $encoder addPoint [expr {$xm + $dbu}] $y
} else {
  set x [expr {$x1 + $gap + $half}]
  $encoder addPoint $x [expr {$ym - $dbu}]
  $encoder addPoint $x [expr {$ym + $dbu}]
}
$encoder end

write_db $::env(CW_BAD_DB)
puts "make_bad_clock: $no_rule without its rule, $no_wire unrouted, $narrow on narrow Metal4, $stray on Metal3 away from its pins, $crowded 0.30 um from clock_rule_bad_neighbour on [$layer getName]"
set channel [open [file join [file dirname $::env(CW_BAD_DB)] crowded_net.txt] w]
puts $channel $crowded
close $channel
set channel [open [file join [file dirname $::env(CW_BAD_DB)] stray_net.txt] w]
puts $channel $stray
close $channel
