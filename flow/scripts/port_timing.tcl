source [file join [file dirname [info script]] handoff_load.tcl]
set ::env(SIGNOFF_MODE) $::env(CW_MODE)
set ::clock_tree_built 1
read_sdc $::env(CW_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(CW_SPEF_$corner)
}
set row [list $::env(CW_MODE) $::env(CW_CORNER_NAME)]

# CLOCK AT THE EVENT PORT REGISTERS
# Those that drive evt_valid and evt_data, and those that evt_ready reaches
set event_outputs [get_ports {evt_valid evt_data*}]
set registers [get_fanin -to $event_outputs -startpoints_only -only_cells]
set names [lmap cell $registers {get_full_name $cell}]
foreach cell [get_fanout -from [get_ports evt_ready] -endpoints_only -only_cells] {
  if {[get_full_name $cell] ni $names} {
    lappend registers $cell
  }
}
set earliest 1e9
set latest -1e9
foreach cell $registers {
  set pin [get_pins -of_objects $cell -filter "is_clock==1"]
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set channel [open $::env(CW_WINDOW_OUT) a]
puts $channel [join [concat $row [llength $registers] [format %.3f $earliest] [format %.3f $latest] \
  [format %.3f [mean_clock_arrival clk_core]]] "\t"]
close $channel

# PORT SLACK
# Worst setup and hold slack of each interface under the SDC's budgets
set channel [open $::env(CW_PORTS_OUT) a]
foreach {interface direction ports} {
  events output {evt_valid evt_data*}
  events input {evt_ready}
  samples input {smp_data* smp_valid* smp_frame*}
  registers input {reg_req reg_write reg_addr* reg_wdata*}
  registers output {reg_ack reg_rdata*}
} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slack {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths $side [get_ports $ports] -path_delay $delay] 0]
    lappend slack [format %.3f [get_property $path slack]]
  }
  puts $channel [join [concat $row $interface $direction $slack] "\t"]
}
close $channel
