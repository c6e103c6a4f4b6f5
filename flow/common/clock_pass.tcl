# Routes the non-leaf clock nets alone, in a session of its own, on a copy
# of the design that clock_route.tcl writes. The router takes its layer
# range only in the first run of a session, so this pass cannot share the
# stage's session, whose router has already read the full range.
source [file join [file dirname [file normalize [info script]]] wire_transfer.tcl]
source [file join [file dirname [file normalize [info script]]] wide_entries.tcl]
read_db $::env(CW_CLOCK_PASS_DB)
set block [ord::get_db_block]

# CLOCK NETS ALONE
# Every other net is taken off its pins and loses its guides, so that the
# router sees only the clock nets and the cells' pins as obstacles.
set clock_nets {}
set others 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "CW_CLOCK_2W2S"} {
    lappend clock_nets $net
    continue
  }
  $net clearGuides
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  incr others
}
utl::info FLW 1001 "clock_pass: [llength $clock_nets] non-leaf clock nets alone, $others other nets off their pins"

# Metal4 and Metal5 only: the pins below are reached by via stacks at their
# access points, which is the pin access of the clock routing rule
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $::env(CW_CLOCK_PASS_DRC) -verbose 1 -droute_end_iter 20
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  utl::error FLW 1002 "clock_pass: $markers routing violations left on the clock nets ($::env(CW_CLOCK_PASS_DRC))"
}

# ANTENNAS
# The stage's antenna repair passes the held nets by, so a clock net that
# breaks the rule gets its diode here, with every other cell fixed, and is
# routed again in this session's layer range
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
set repairs 0
while {[check_antennas] && $repairs < 3} {
  repair_antennas
  detailed_route -output_drc $::env(CW_CLOCK_PASS_DRC) -verbose 1 -droute_end_iter 20
  incr repairs
}
if {[check_antennas] || [detailed_route_num_drvs] > 0} {
  utl::error FLW 1005 "clock_pass: antenna or routing violations left on the clock nets after $repairs repairs"
}
set channel [open $::env(CW_CLOCK_PASS_CELLS) w]
set diodes 0
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} {
    continue
  }
  # The stage's own antenna repair numbers its diodes from the same start
  $inst rename clock_antenna_$diodes
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  incr diodes
}
close $channel
utl::info FLW 1006 "clock_pass: $diodes diodes on the clock nets after $repairs antenna repairs"

# WIRES OUT
# A level with hardened partitions (CW_CLOCK_WIDE_ENTRIES) gets its entries
# into their clock pins at the rule's width (wide_entries.tcl)
set wide_entries [expr {[info exists ::env(CW_CLOCK_WIDE_ENTRIES)] && $::env(CW_CLOCK_WIDE_ENTRIES)}]
set widened 0
set channel [open $::env(CW_CLOCK_PASS_WIRES) w]
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 1003 "clock_pass: [$net getName] was not routed"
  }
  set ops [cw_wire_ops [$net getWire]]
  if {$wide_entries} {
    lassign [cw_wide_entries $net $ops CW_CLOCK_2W2S] ops count
    incr widened $count
  }
  puts $channel [list [$net getName] $ops]
}
close $channel
if {$wide_entries} {
  utl::info FLW 1007 "clock_pass: $widened wide pieces on the narrow entries at partition pins"
}
utl::info FLW 1004 "clock_pass: wires of [llength $clock_nets] clock nets written"
