foreach lef $::env(CW_LEF) {
  read_lef $lef
}
source [file join [file dirname [info script]] handoff_load.tcl]

# The written SDC goes in before the parasitics, so that its port loads are
# timed with them.
read_sdc $::env(CW_HANDOFF_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(CW_SPEF_$corner)
}

# REPORTS
report_parasitic_annotation
check_setup
foreach corner $corners {
  report_checks -corner $corner -path_delay max -format end -group_path_count 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
puts "handoff_open: $::env(CW_DESIGN) [file tail $::env(CW_HANDOFF_SDC)] read with [llength [all_clocks]] clocks"
