# Usage: CW_TIMING_DB=x.odb CW_LIBERTY="a.lib b.lib" CW_RC=setRC.tcl CW_SDC=x.sdc \
#        SIGNOFF_MODE=func openroad -no_init -exit placed_timing.tcl
# Setup at one corner and mode on a placed database, wires estimated from
# the placement and clocks ideal.

read_db $::env(CW_TIMING_DB)
foreach library $::env(CW_LIBERTY) {
  read_liberty $library
}
source $::env(CW_RC)
read_sdc $::env(CW_SDC)
estimate_parasitics -placement

puts "mode $::env(SIGNOFF_MODE)"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# WORST PATH BY INTERFACE
proc worst {label args} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] > 0} {
    puts [format "worst %-28s %8.3f ns" $label [get_property [lindex $paths 0] slack]]
  }
}
worst "into the partitions" -to [get_pins u_shank*/*]
worst "out of the partitions" -through [get_pins -filter "direction == output" u_shank*/*]
worst "top registers" -from [all_registers] -to [all_registers]
worst "event and register ports" -through [get_ports {evt_* reg_*}]
foreach clock {clk_core clk_reg clk_smp} {
  worst "to $clock" -to [get_clocks $clock]
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
