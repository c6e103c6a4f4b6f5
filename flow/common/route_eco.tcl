# Runs after detailed routing. Estimates before routing miss some long nets'
# slew and the fast corner's hold at SRAM inputs, so the routed design is
# extracted, repaired and routed again where cells were added or moved.

set block [ord::get_db_block]

# ROUTED PARASITICS
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

extract_routed
set ::clock_tree_built 1

# The flow repairs in func. A later round on the routed database can take
# the aging mode, whose late derate binds setup and whose late capture
# clocks bind hold.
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
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 0.0 -hold_margin $::env(CW_ECO_HOLD_MARGIN) \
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
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}

extract_routed
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
