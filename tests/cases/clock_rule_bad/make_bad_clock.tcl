# Usage: CW_GOOD_DB=6_final.odb CW_BAD_DB=bad.odb openroad -no_init -exit make_bad_clock.tcl
# Writes a copy of a routed database with four faults on non-leaf clock nets
# (those with CW_CLOCK_2W2S, taken in name order) that clock_rule.tcl must
# report: the first loses its rule, the second its wire, the third is
# rewired as one 50 um Metal4 segment of default width, and the fourth is
# rewired as a 20 um Metal3 segment that starts 10 um from its first pin.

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
lassign [lsort $names] no_rule no_wire narrow stray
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

write_db $::env(CW_BAD_DB)
puts "make_bad_clock: $no_rule without its rule, $no_wire unrouted, $narrow on narrow Metal4, $stray on Metal3 away from its pins"
set channel [open [file join [file dirname $::env(CW_BAD_DB)] stray_net.txt] w]
puts $channel $stray
close $channel
