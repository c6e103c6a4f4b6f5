# Runs after detailed routing. Estimates before routing miss some long nets'
# slew and the fast corner's hold at SRAM inputs, so the routed design is
# extracted, repaired and routed again where cells were added or moved.

set block [ord::get_db_block]

# ROUTED PARASITICS
# extract_parasitics drops the router's patches from the database that it
# reads, which left 9,779 minimum-area markers behind. The routed design is
# extracted from a copy in a session of its own.
set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
set copy [file join $::env(RESULTS_DIR) 5_2_route_eco.odb]
write_db $copy
set ::env(CW_EXTRACT_DB) $copy
set ::env(CW_EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] extract_copy.tcl] >@ stdout 2>@ stderr
file delete $copy
read_spef $spef
set ::clock_tree_built 1

# Repair takes the mode that the tree hook took (CW_REPAIR_MODE)
if {[info exists ::env(CW_REPAIR_MODE)]} {
  set ::SIGNOFF_MODE $::env(CW_REPAIR_MODE)
}
source $::env(CW_SDC_FILE)
unset_case_analysis [get_ports {scan_mode scan_en}]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
read_spef $spef
file delete $spef
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -hold -setup_margin $::env(CW_ECO_SETUP_MARGIN) -hold_margin $::env(CW_ECO_HOLD_MARGIN) \
  -repair_tns 100 -skip_pin_swap
detailed_placement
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
utl::info FLW 951 "route_eco: $changed cells new, resized or moved, [dict size $nets] nets to route again"
if {[llength [info procs cw_before_reroute]] > 0} {
  cw_before_reroute $block
}
global_route -end_incremental

# ROUTING AGAIN
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
# One diode and one route left a Metal3 net at a ratio of 234 in t7, so
# repair and route again while check_antennas still finds a violation.
set round 0
while {[check_antennas] && $round < 4} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  incr round
}

# No extraction here, since it would drop the new patches. The final
# report extracts the finished database.
report_worst_slack -max
report_worst_slack -min
