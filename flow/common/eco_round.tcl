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
# no connection to its port (no SPEF could be written for it). The nets that
# it reads with losses, those at SRAM, partition and port pins and the clock
# nets, are therefore FIXED for each run of the router, with their wires
# copied before and put back after it; the router may move every other net,
# whose wires it reads whole, to make room for a re-routed one. A net that a
# repair changes has lost its wires and is routed afresh. The nets stay
# ROUTED between the router's runs: FIXED through the repair, the top's
# incremental global route stopped (GRT-0183, heap underflow during 3D maze
# routing). With every net FIXED and put back, the top kept 12 shorts where
# the router had moved FIXED wires to make room; with only these, 2 (run
# record ECO round from disk).
proc cw_read_with_losses {net} {
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"
      || [llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return 1
    }
  }
  return 0
}

# Wires as they stand when a round's repair starts, and its cells: a net
# that loses its wires in the repair although none of its cells changed (two
# nets of the partition in a round that changed no cell, whose global route
# was taken again) gets its wires back instead of a new route.
rename global_route cw_global_route
proc global_route {args} {
  if {"-start_incremental" in $args} {
    set block [ord::get_db_block]
    foreach {net copy} $::cw_round_wires {
      odb::dbWire_destroy $copy
    }
    set ::cw_round_wires {}
    set ::cw_round_cells [dict create]
    foreach inst [$block getInsts] {
      dict set ::cw_round_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      lappend ::cw_round_wires $net $copy
    }
  }
  cw_global_route {*}$args
}
set cw_round_wires {}
set cw_round_cells [dict create]

proc cw_restore_unchanged {block} {
  set restored 0
  set kept {}
  foreach {net copy} $::cw_round_wires {
    if {[$net getWire] ne "NULL"} {
      lappend kept $net $copy
      continue
    }
    set same 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $::cw_round_cells $name]
          || [dict get $::cw_round_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set same 0
        break
      }
    }
    if {$same} {
      $copy attach $net
      incr restored
    } else {
      odb::dbWire_destroy $copy
    }
  }
  set ::cw_round_wires $kept
  return $restored
}

# A run of the router with no net to route is left out: on the partition,
# whose rounds changed no cell, the router still moved a net into a clock
# wire that it had read with losses (one short, run record ECO round from
# disk).
rename detailed_route cw_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set restored [cw_restore_unchanged $block]
  if {$restored > 0} {
    utl::info FLW 958 "eco_round: wires of $restored nets on unchanged cells put back"
  }
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  if {$open == 0} {
    utl::info FLW 957 "eco_round: no net to route, router not run"
    return
  }
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWireType] ne "ROUTED"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || ![cw_read_with_losses $net]} {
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
  utl::info FLW 956 "eco_round: $open nets routed, wires of [expr {[llength $saved] / 2}] SRAM, port and clock nets kept as FIXED through the router and put back"
}

# TREE CELLS IN PLACE
# A moved tree cell has its non-leaf nets routed again with every layer
# open, which breaks the clock routing rule, so those cells stay locked
set locked {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "CW_CLOCK_2W2S"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

source [file join [file dirname [file normalize [info script]]] route_eco.tcl]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 952 "eco_round: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
