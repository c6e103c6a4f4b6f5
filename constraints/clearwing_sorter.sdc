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
  error "clearwing_sorter.sdc: unknown mode $mode"
}

# CLOCKS

set clk_period 8.474   ;# clk_core in func and aging, also read by the flow's synthesis

if {$mode eq "shift"} {
  set core_period 40.0
  set sample_period 40.0
  set register_period 40.0
} else {
  set core_period $clk_period
  set sample_period 130.208
  set register_period 80.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp -period $sample_period [get_ports clk_smp]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]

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

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl

# Shift keeps roughly each interface's share of the period at 40 ns.
if {$mode eq "shift"} {
  set sample_budget 20.0
  set event_budget 18.0
  set register_budget 16.0
} else {
  set sample_budget 65.0
  set event_budget 3.8
  set register_budget 32.0
}

# clk_smp: samples
set sample_reference [at_mean_arrival clk_smp]
set sample_inputs [get_ports {smp_data* smp_valid* smp_frame*}]
set_input_delay {*}$sample_reference -max $sample_budget $sample_inputs
set_input_delay {*}$sample_reference -min $sample_budget $sample_inputs

# clk_core: events
# The packetizer's registers hang on the same root within the 0.6 ns skew, so
# their edge can come 0.6 ns before or after ours. The minimum delays take that
# skew with the kit's flip-flop (sg13g2_dfrbp_1): 0.12 ns fastest clock to
# output, and 0.10 ns hold at a 0.5 ns clock transition.
set event_input_min [expr {-0.6 + 0.12}]
set event_output_min [expr {-(0.6 + 0.10)}]
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max $event_budget [get_ports evt_ready]
set_input_delay {*}$core_reference -min $event_input_min [get_ports evt_ready]
set event_outputs [get_ports {evt_valid evt_data*}]
set_output_delay {*}$core_reference -max $event_budget $event_outputs
set_output_delay {*}$core_reference -min $event_output_min $event_outputs

# clk_reg: register port
set register_reference [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_reference -max $register_budget $register_inputs
set_input_delay {*}$register_reference -min $register_budget $register_inputs
set_output_delay {*}$register_reference -max $register_budget $register_outputs
set_output_delay {*}$register_reference -min $register_budget $register_outputs

# SCAN PORTS

# The tester drives and strobes a chain a quarter of its clock's period from the edge. Chain 4k+j is chain j of
# shank k (0 to 2 on clk_core, 3 on clk_smp), chain 16 holds the top's clk_core registers and chain 17 its clk_reg ones.
set scan_core_bits {0 1 2 4 5 6 8 9 10 12 13 14 16}
set scan_sample_bits {3 7 11 15}
set scan_register_bits {17}

foreach {clock period bits} [list clk_core $core_period $scan_core_bits \
                                 clk_smp $sample_period $scan_sample_bits \
                                 clk_reg $register_period $scan_register_bits] {
  set reference [at_mean_arrival $clock]
  set budget [expr {0.25 * $period}]
  set chain_inputs {}
  set chain_outputs {}
  foreach bit $bits {
    lappend chain_inputs [get_ports "scan_in\[$bit\]"]
    lappend chain_outputs [get_ports "scan_out\[$bit\]"]
  }
  set_input_delay {*}$reference -max $budget $chain_inputs
  set_input_delay {*}$reference -min 0.0 $chain_inputs
  set_output_delay {*}$reference -max $budget $chain_outputs
  set_output_delay {*}$reference -min 0.0 $chain_outputs
}

# RESETS

# The reset ports are asynchronous and reach only two-stage synchronizers: a reset synchronizer in their own clock,
# and for rst_core_n and rst_smp_n also a level synchronizer on clk_reg and clk_core. Each path is bounded by one
# clk_core period, the shortest, so both stages of a synchronizer see a change within one cycle.
set reset_inputs [get_ports {rst_core_n rst_smp_n rst_reg_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
# The synchronizer, not a hold margin, keeps a release apart from the clock edge.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS

# clk_reg and clk_core are asynchronous. The register port crosses a request level and an acknowledge level through
# two-stage synchronizers, with address and data held still while they cross. Each path is bounded by one clk_core
# period so held data settles before the synchronized level is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $core_period
# The hold check between unrelated clocks has no meaning; the synchronizer sets the order.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge and the read data cross back the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $core_period
# The hold check between unrelated clocks has no meaning; the synchronizer sets the order.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# clk_smp and clk_core meet only inside the partitions, where each side's reset also clears the other side of the
# sample FIFO through a two-stage synchronizer. The partition's timing view ties its rst_smp_n to clk_core and its
# rst_core_n to clk_smp, so the top's release stages drive crossings. Each is bounded by one clk_core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core] $core_period
# The hold check between unrelated clocks has no meaning; the partition's synchronizer sets the order.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The core reset's release reaches the partition's clk_smp synchronizer the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp] $core_period
# The hold check between unrelated clocks has no meaning; the partition's synchronizer sets the order.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
