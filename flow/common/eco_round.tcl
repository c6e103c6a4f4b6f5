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

# PIN ACCESS AT SRAMS AND PORTS
# Read back from the database, the router's off-grid access to SRAM and port
# pins decodes as non-orthogonal wire and stops it (DRT-1010), and left as
# they are, those nets read as unrouted (FLW 952). They lose their wires and
# are routed again from their guides once, before the first round. Cleared
# again in every round, their new wires undid part of each hold repair at
# the SRAM input pins, and hold went +0.022, -0.025, +0.002, -0.001 ns over
# three rounds on the clean-checkout partition.
proc cw_reroute_pin_nets {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set clear [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set clear 1
      }
    }
    if {$clear} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 954 "eco_round: wires of $cleared nets at SRAM and port pins cleared"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 955 "eco_round: SRAM and port nets not routed again"
  }
}
cw_reroute_pin_nets $block

source [file join [file dirname [file normalize [info script]]] route_eco.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 952 "eco_round: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
