# One more round of the post-route repair on a routed database, run through
# the flow's "run" target in the variant that receives it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# NAMES
# The clock hook of commit 188d92a gave its split buffers the names of the
# nets that they drive, which a Verilog netlist cannot hold. Such a cell
# takes the hook's present name, with _buffer before its number.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename [regsub {(\d+)$} $name {_buffer\1}]
    incr renamed
  }
}
utl::info FLW 953 "eco_round: $renamed cells renamed apart from their nets"

# WIRES READ FROM DISK
# The router reads a routed database from disk with losses, and writes back
# what it read: its off-grid access to SRAM and port pins decodes as
# non-orthogonal wire and stops it (DRT-1010) while those nets are of the
# ROUTED type, and the nets that it writes back from such a reading are
# broken. With the SRAM and port nets routed again from their guides before
# the first round, 71 clock nets of the clean-checkout partition and 70 of
# its top came back open at pins and short of minimum area on Metal4 and
# Metal5; with every net FIXED, the clock port net clk_smp came back with
# no connection to its port (no SPEF could be written for it). Every routed
# net is therefore FIXED for each run of the router, with its wires copied
# before and put back after it, so that the nets which the rounds do not
# change leave the stage as they came; a net that a repair changes has lost
# its wires and is routed afresh. The nets stay ROUTED between the router's
# runs: FIXED through the repair, the top's incremental global route stopped
# (GRT-0183, heap underflow during 3D maze routing).
rename detailed_route cw_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWireType] ne "ROUTED"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    $net setWireType FIXED
    lappend saved $net $copy
  }
  cw_detailed_route {*}$args
  foreach {net copy} $saved {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $copy attach $net
    $net setWireType ROUTED
  }
  utl::info FLW 956 "eco_round: wires of [expr {[llength $saved] / 2}] nets kept as FIXED through the router and put back"
}

source [file join [file dirname [file normalize [info script]]] route_eco.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 952 "eco_round: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
