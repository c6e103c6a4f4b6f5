# MODE

# signoff sets SIGNOFF_MODE; the flow reads this file without it and gets func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func aging shift}} {
  error "shank_sorter.sdc: unknown mode $mode"
}

# CLOCKS

set clk_period 8.474   ;# clk_core in func and aging, also read by the flow's synthesis

if {$mode eq "shift"} {
  set core_period 40.0
  set sample_period 40.0
} else {
  set core_period $clk_period
  set sample_period 130.208
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp -period $sample_period [get_ports clk_smp]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set setup_uncertainty 0.25
set hold_uncertainty 0.05
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# clk_core duty cycle
# The SoC may deliver clk_core at 45/55, so its fall can come 5% of the period early or late. Paths between the two
# edges (latch words and their gates' enables) take that error on top of the base figure, because an uncertainty
# between the edges replaces the clock's own. The tree's own rise against fall is in the propagated clock.
if {$mode ne "shift"} {
  set duty_error [expr {0.05 * $core_period}]
  foreach {launch capture} {-rise_from -fall_to -fall_from -rise_to} {
    set_clock_uncertainty $launch clk_core $capture clk_core -setup [expr {$setup_uncertainty + $duty_error}]
    set_clock_uncertainty $launch clk_core $capture clk_core -hold [expr {$hold_uncertainty + $duty_error}]
  }
}

set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# End of life slows every cell by a further 8% (1.05 x 1.08); wires keep 5%.
if {$mode eq "aging"} {
  set_timing_derate -late 1.134 -cell_delay
}

# TEST CONTROLS

# Test inputs are static: both high while shifting, both low in the functional modes.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports {scan_mode scan_en}]

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Timing views leave the clock ports undriven, because write_timing_model adds the driver to every arc.
if {![info exists ::env(CW_TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk_core clk_smp}]
}

# PORT BUDGETS

source /opt/signoff/sdc.tcl

# clk_core: configuration bus and events
# The top's register, buffers and wire take half the period on each port. The longest is the configuration bus from
# the register block at the centre of the north strip to an outer partition, about 2.9 mm.
set core_reference [at_mean_arrival clk_core]
set top_share [expr {0.5 * $core_period}]
set core_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* evt_ready}]
set core_outputs [get_ports {cfg_ack cfg_rdata* evt_valid evt_data*}]
set_input_delay {*}$core_reference -max $top_share $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max $top_share $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# clk_smp: samples
# Samples arrive at the top's port 65 ns after the clock (20 ns in shift) and take at most 2 ns more through its port
# buffer and the south strip.
set sample_reference [at_mean_arrival clk_smp]
if {$mode eq "shift"} {
  set sample_budget 20.0
} else {
  set sample_budget 65.0
}
set sample_inputs [get_ports {smp_data* smp_valid smp_frame}]
set_input_delay {*}$sample_reference -max [expr {$sample_budget + 2.0}] $sample_inputs
set_input_delay {*}$sample_reference -min $sample_budget $sample_inputs

# resets
# Each partition's release stages sit beside its reset pins, so the top takes a quarter of the clk_core period. That
# leaves the reset tree most of a cycle, and rst_smp_n, which also feeds the core side's two-stage synchronizer,
# stays well inside that crossing's bound of one clk_core period.
set reset_share [expr {0.25 * $core_period}]
set_input_delay {*}$core_reference -max $reset_share [get_ports rst_core_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$sample_reference -max $reset_share [get_ports rst_smp_n]
set_input_delay {*}$sample_reference -min 0.0 [get_ports rst_smp_n]

# SCAN PORTS

# The tester drives and strobes a chain a quarter of its clock's period from the edge. Chains 0 to 2 are on clk_core
# and chain 3 on clk_smp.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_reference -max [expr {0.25 * $core_period}] $scan_core_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_core_inputs
set_output_delay {*}$core_reference -max [expr {0.25 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_core_outputs

set_input_delay {*}$sample_reference -max [expr {0.25 * $sample_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$sample_reference -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$sample_reference -max [expr {0.25 * $sample_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$sample_reference -min 0.0 [get_ports {scan_out[3]}]

# CLOCK CROSSINGS

# clk_smp and clk_core are asynchronous. The ring writer's FIFO crosses Gray pointers through two-stage synchronizers
# and reads its words only behind the synchronized pointer, and each side's reset crosses into the other as a level
# through a two-stage synchronizer.
# Each crossing path is bounded by one clk_core period, no longer than either clock's period, so a pointer's bits land
# in the order they changed and a FIFO word settles before the synchronized pointer that covers it is used.
set_max_delay -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core] $core_period
# The hold check between unrelated clocks has no meaning; the synchronizer sets the order.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The read pointer and the core reset cross back the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp] $core_period
# The hold check between unrelated clocks has no meaning; the synchronizer sets the order.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
