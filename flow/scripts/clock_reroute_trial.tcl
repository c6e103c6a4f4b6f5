# Trial of the clock routing rule's post-route passes (attempts 2 and 3 of
# the run record Clock routing rule) on a routed database read from disk.
# Usage: CW_TRIAL_DB=5_2_route.odb CW_TRIAL_OUT=dir [CW_TRIAL_PIN_NETS=1]
#        [CW_CLOCK_LAYERS_ONLY=1] [CW_CLOCK_NO_CLEANUP=1]
#        openroad -no_init -threads 8 -exit clock_reroute_trial.tcl
#   CW_TRIAL_PIN_NETS: route the SRAM and port nets again first, as the ECO
#     round does, so that the pass runs in a router session that has already
#     routed (attempt 2 as it would run inside the route stage)
#   CW_CLOCK_LAYERS_ONLY: the router's layer range at Metal4-Metal5 instead
#     of blockages on Metal1 to Metal3 (attempt 3)
# Writes CW_TRIAL_OUT/clock_reroute.odb for checks/clock_rule.tcl.

foreach name {CW_TRIAL_DB CW_TRIAL_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock_reroute_trial: $name is not set"
    exit 2
  }
}
file mkdir $::env(CW_TRIAL_OUT)
read_db $::env(CW_TRIAL_DB)
set block [ord::get_db_block]
set ::env(REPORTS_DIR) $::env(CW_TRIAL_OUT)
set ::env(RESULTS_DIR) $::env(CW_TRIAL_OUT)
set ::env(CW_CLOCK_ACCESS_UM) 1.5
set ::env(CW_CLOCK_WINDOW_UM) 1.2

if {[info exists ::env(CW_TRIAL_PIN_NETS)]} {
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
  set start [clock seconds]
  detailed_route -output_drc $::env(CW_TRIAL_OUT)/pin_drc.rpt -verbose 1
  puts "clock_reroute_trial: $cleared SRAM and port nets routed again in [expr {[clock seconds] - $start}] s"
}

set start [clock seconds]
source [file join [file dirname [file normalize [info script]]] clock_reroute.tcl]
puts "clock_reroute_trial: pass in [expr {[clock seconds] - $start}] s"
write_db $::env(CW_TRIAL_OUT)/clock_reroute.odb
