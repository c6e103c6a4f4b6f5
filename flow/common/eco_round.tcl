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
# pins decodes as non-orthogonal wire and stops it (DRT-1010). After the
# repair, those nets lose their wires and are routed again from their guides.
proc cw_before_reroute {block} {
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
}

source [file join [file dirname [file normalize [info script]]] route_eco.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 952 "eco_round: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
