# Writes a hardened level's timing view for the one corner in CORNERS, and its
# LEF with the slow view. Runs through the flow's "run" target, so the
# corner's Liberty list and the results folder come from its settings.
# ABSTRACT_SOURCE names the database (default 6_final).

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 981 "abstract: one corner a session, not '$corner'"
}
set stem [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(LAYER_PARASITICS_FILE)

# The tree is built, so the SDC takes its post-tree form. Its driving cells
# are left out: write_timing_model would count the port's driver into every
# arc and hide hold misses at the top.
set ::clock_tree_built 1
rename set_driving_cell cw_set_driving_cell
proc set_driving_cell {args} {}
source $::env(CW_SDC_FILE)
rename set_driving_cell {}
rename cw_set_driving_cell set_driving_cell

if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# CLOCK ARRIVALS FOR THE LEVEL ABOVE
# The port delays of the level above are referred to the sink nearest the
# mean arrival of every register, flat. The view has no registers, so each
# clock's register count and mean arrival from its port go beside it
# (flow/common/flat_reference.tcl).
source [file join [file dirname [file normalize [info script]]] clock_means.tcl]
cw_write_clock_means $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_clocks.txt
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
utl::info FLW 982 "abstract: $::env(DESIGN_NAME) $corner view from $stem"
