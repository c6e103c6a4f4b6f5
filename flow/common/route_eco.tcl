# Runs after detailed routing. Estimates before routing miss some long nets'
# slew and the fast corner's hold at SRAM inputs, so the routed design is
# extracted, repaired and routed again where cells were added or moved.
# Nets that a round changes are repaired on global-route estimates and read
# differently once routed (19 slew pins up to 1.19 ns in r2c), so a second
# round extracts and repairs them again: CW_ECO_ROUNDS rounds, the last ones
# only while the extracted design still breaks a slew, capacitance or
# timing margin.

set block [ord::get_db_block]
set ::clock_tree_built 1

# The routed database before any round, so that the rounds can be run again
# without the detailed route
write_db [file join $::env(RESULTS_DIR) 5_2_route_before_eco.odb]

# Clock nets held by clock_route.tcl are on their pins for timing and off
# them while the router runs
set ::cw_held [expr {[info procs cw_clock_on] ne ""}]
if {$::cw_held} {
  cw_clock_on
}
set ::cw_eco_dir [file dirname [file normalize [info script]]]

# Repair takes the mode that the tree hook took (CW_REPAIR_MODE)
if {[info exists ::env(CW_REPAIR_MODE)]} {
  set ::SIGNOFF_MODE $::env(CW_REPAIR_MODE)
}
set cw_rounds [expr {[info exists ::env(CW_ECO_ROUNDS)] ? $::env(CW_ECO_ROUNDS) : 2}]
# Sign-off reads the slow corner on max-RC wires and the fast one on
# min-RC wires, at 1.12 and 0.88 times the nominal extraction's
# capacitance. The repair reads each corner the same way: with the slow
# SPEF at both corners it read fast hold on 27% more wire capacitance than
# sign-off and left it without margin (0.15 ps in r4).
set ::cw_cap_scale [expr {[info exists ::env(CW_ECO_CAP_SCALE)] ? $::env(CW_ECO_CAP_SCALE) : 1.0}]
set ::cw_fast_cap_scale [expr {[info exists ::env(CW_ECO_FAST_CAP_SCALE)] ? $::env(CW_ECO_FAST_CAP_SCALE) : 1.0}]
set ::cw_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]

# ROUTED PARASITICS
# extract_parasitics drops the router's patches from the database that it
# reads, which left 9,779 minimum-area markers behind. The routed design is
# extracted from a copy in a session of its own, and a SPEF is written for
# each corner with its capacitance unit scaled.
proc cw_corner_scale {corner} {
  switch -glob -- $corner {
    slow* {return $::cw_cap_scale}
    fast* {return $::cw_fast_cap_scale}
    default {return 1.0}
  }
}

proc cw_extract {round} {
  set spef [file join $::env(RESULTS_DIR) 5_2_route_eco_$round.spef]
  set copy [file join $::env(RESULTS_DIR) 5_2_route_eco_$round.odb]
  # Clock nets that clock_route.tcl holds as special wires are written as
  # routed nets, so that the extraction reads their wires as sign-off does
  set held [expr {[info procs cw_clock_regular] ne "" && [llength $::cw_clock_copies] > 0}]
  if {$held} {
    cw_clock_regular
  }
  write_db $copy
  if {$held} {
    cw_clock_special
  }
  set ::env(CW_EXTRACT_DB) $copy
  set ::env(CW_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
    [file join $::cw_eco_dir extract_copy.tcl] >@ stdout 2>@ stderr
  file delete $copy

  set spefs [dict create]
  set corners [expr {[llength $::cw_corners] > 0 ? $::cw_corners : {slow}}]
  foreach corner $corners {
    set scale [cw_corner_scale $corner]
    set target [file join $::env(RESULTS_DIR) 5_2_route_eco_${round}_$corner.spef]
    file copy -force $spef $target
    if {$scale != 1.0} {
      exec sed -i "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $target
      if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $target} found] || $found != 1} {
        utl::error FLW 986 "route_eco: capacitance unit of $target not scaled"
      }
    }
    dict set spefs $corner $target
  }
  file delete $spef
  return $spefs
}

proc cw_read_spefs {spefs} {
  if {[llength $::cw_corners] == 0} {
    read_spef [dict get $spefs slow]
    return
  }
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
}

proc cw_delete_spefs {spefs} {
  dict for {corner spef} $spefs {
    file delete $spef
  }
}

# Violations on the extracted design that the round's repair would take on:
# slew and capacitance with the repair's margins, and setup and hold slack
# under their margins.
proc cw_violations {} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 987 "route_eco: extracted slew misses $slew, capacitance misses $cap, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  return [expr {$slew > 0 || $cap > 0
                || $setup < $::env(CW_ECO_SETUP_MARGIN)
                || $hold < $::env(CW_ECO_HOLD_MARGIN)}]
}

# LONG WIRES ON WEAK DRIVERS
# repair_design left an xnor2_1 driving 390 um of wire to its first wire
# buffer (1.23 ns after both rounds in r3) and re-buffered none of it. Each
# net that the extracted design finds over its slew limit, with a standard
# cell driver and its farthest load over CW_ECO_DRIVER_UM away, gets a
# CW_OUTPUT_BUFFER_CELL beside the driver. Clock nets are the tree hook's.
proc cw_driver_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {([info exists ::env(CW_ECO_DRIVER_UM)] ? $::env(CW_ECO_DRIVER_UM) : 100) * $dbu}]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || [string match clknet* [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set count 0
  dict for {name net} $nets {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found px py
    set reach 0
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}]
    }
    foreach term [$net getBTerms] {
      lassign [$term getFirstPinLocation] found x y
      set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}]
    }
    if {$reach <= $far} {
      continue
    }
    insert_buffer -buffer_cell $::env(CW_OUTPUT_BUFFER_CELL) -net $name \
      -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name cw_drvbuf
    incr count
  }
  utl::info FLW 989 "route_eco: [dict size $nets] nets over their slew limit, $count buffered beside a driver"
}

proc cw_eco_round {block round} {
  set spefs [cw_extract $round]
  cw_read_spefs $spefs
  source $::env(CW_SDC_FILE)
  source [file join $::cw_eco_dir flat_reference.tcl]
  unset_case_analysis [get_ports {scan_mode scan_en}]
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  if {![cw_violations]} {
    cw_delete_spefs $spefs
    utl::info FLW 988 "route_eco: round $round not needed"
    return 0
  }

  # PLACEMENT BEFORE THE REPAIR
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # REPAIR
  # Nets that the repair changes take global-route estimates, and the rest
  # keep their extracted parasitics.
  global_route -start_incremental
  estimate_parasitics -global_routing
  cw_read_spefs $spefs
  cw_delete_spefs $spefs
  cw_driver_buffers $block
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
  repair_timing -setup -hold -setup_margin $::env(CW_ECO_SETUP_MARGIN) -hold_margin $::env(CW_ECO_HOLD_MARGIN) \
    -repair_tns 100 -skip_pin_swap -match_cell_footprint

  # Only new and resized cells are legalized. The router's pin access data of a
  # cell that legalization moved crashed the incremental global route in
  # release 1.5's first build (signal 11 in updateDirtyPAData, 235 cells moved
  # for 16 new), so every other cell is locked in place while it runs.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # NETS TO ROUTE AGAIN
  # Every net on a new, resized or moved cell loses its wires, so that the
  # router connects it afresh from the new guides.
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 951 "route_eco: round $round, $changed cells new, resized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental

  # ROUTING AGAIN
  if {$::cw_held} {
    cw_clock_off
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
  # One diode and one route left a Metal3 net at a ratio of 234 in t7, so
  # repair and route again while check_antennas still finds a violation.
  set antenna 0
  while {[check_antennas] && $antenna < 4} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
    incr antenna
  }
  if {$::cw_held} {
    cw_clock_on
  }
  return $changed
}

for {set round 1} {$round <= $cw_rounds} {incr round} {
  if {[cw_eco_round $block $round] == 0} {
    break
  }
}

# CLOCK NETS RELEASED
if {$::cw_held} {
  cw_clock_release
}

# LAST READING
# The last round's new wires were repaired on global-route estimates, which
# read 0.2 ns too kindly on the top's merge path in t10. The stage's last
# figures therefore come from one more extraction of a copy at each corner,
# as sign-off reads it. This database itself is not extracted, since that
# would drop the new patches.
set spefs [cw_extract final]
cw_read_spefs $spefs
cw_delete_spefs $spefs
source $::env(CW_SDC_FILE)
source [file join $::cw_eco_dir flat_reference.tcl]
unset_case_analysis [get_ports {scan_mode scan_en}]
cw_violations
report_worst_slack -max
report_worst_slack -min
