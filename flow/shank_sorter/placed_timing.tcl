# Usage: CW_TIMING_DB=3_3_place_gp.odb CW_LIBERTY="a.lib b.lib" CW_RC=set_rc.tcl \
#        CW_SDC=shank_sorter.sdc SIGNOFF_MODE=aging openroad -no_init -exit placed_timing.tcl
# Setup at one corner and mode on a placed partition, wires estimated from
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
report_worst_slack -min -digits 3

# LATCH WORDS
# A latch is timed from its opening edge, half a cycle before its readers
foreach {label pattern} {
  template u_template_bank.template*
  result   u_mac_array.lane*u_result*
  release  u_event_queue.u_release*
  minus    u_map_read.taken_entry*
} {
  set cells [get_cells $pattern]
  puts "latch words $label, [llength $cells] cells"
  report_checks -path_delay max -from $cells -format end -group_path_count 1 -digits 3
  report_checks -path_delay max -to [get_pins -of_objects $cells -filter "direction == input"] \
    -format end -group_path_count 1 -digits 3
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
