{
  "top": "clearwing_sorter",
  "files": [
    "rtl/common/cw_clock_gate.v",
    "rtl/common/cw_clock_gate_low.v",
    "rtl/common/cw_latch.v",
    "rtl/common/cw_reset_sync.v",
    "rtl/common/cw_sram_256x32.v",
    "rtl/common/cw_sram_512x64.v",
    "rtl/common/cw_sync2.v",
    "rtl/shank/shank_amplitude.v",
    "rtl/shank/shank_booth_digits.v",
    "rtl/shank/shank_booth_product.v",
    "rtl/shank/shank_counter.v",
    "rtl/shank/shank_config.v",
    "rtl/shank/shank_event_queue.v",
    "rtl/shank/shank_gray_sync.v",
    "rtl/shank/shank_mac_lane.v",
    "rtl/shank/shank_mac_array.v",
    "rtl/shank/shank_serial_multiplier.v",
    "rtl/shank/shank_map_read.v",
    "rtl/shank/shank_ring_writer.v",
    "rtl/shank/shank_sample_front.v",
    "rtl/shank/shank_scan_sequencer.v",
    "rtl/shank/shank_scheduler.v",
    "rtl/shank/shank_subtractor.v",
    "rtl/shank/shank_template_bank.v",
    "rtl/shank/shank_window.v",
    "rtl/shank/shank_sorter.v",
    "rtl/top/event_queue.v",
    "rtl/top/timestamp.v",
    "rtl/top/event_merge.v",
    "rtl/top/event_output.v",
    "rtl/top/reg_port_core.v",
    "rtl/top/reg_port_reg.v",
    "rtl/top/register_block.v",
    "rtl/top/reset_control.v",
    "rtl/top/clearwing_sorter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_smp",
      "period_ns": 130.208,
      "target_ns": 130.208
    },
    {
      "port": "clk_reg",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clearwing_tb",
    "files": [
      "tb/clearwing_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=backpressure",
      "+test=lanes",
      "+test=guard_cross",
      "+test=subtract_saturation",
      "+test=crossing_rescan",
      "+test=resets",
      "+test=reset_after_ack",
      "+test=reset_in_ack_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sorter_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "shank_sorter"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/clearwing_sorter/config.mk",
    "sdc": [
      "constraints/clearwing_sorter.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
