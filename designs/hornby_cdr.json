{
  "top": "hornby_cdr",
  "files": [
    "rtl/hornby_cdr.v",
    "rtl/async_fifo.v",
    "rtl/centroid_unit.v",
    "rtl/cfg_arbiter.v",
    "rtl/cmd_exec.v",
    "rtl/cmd_parser.v",
    "rtl/estimate_unit.v",
    "rtl/peak_buffer.v",
    "rtl/peak_finder.v",
    "rtl/rate_search.v",
    "rtl/reset_handshake.v",
    "rtl/reset_sync.v",
    "rtl/search_sequencer.v",
    "rtl/serial_divider.v",
    "rtl/serial_multiplier.v",
    "rtl/sts_packer.v",
    "rtl/sync_2ff.v",
    "rtl/top_regs.v",
    "rtl/cdr_quad.v",
    "rtl/cdr_lane.v",
    "rtl/lane_regs.v",
    "rtl/clock_gate.v",
    "rtl/edge_detect.v",
    "rtl/edge_slots.v",
    "rtl/nco.v",
    "rtl/interval_count.v",
    "rtl/phase_detect.v",
    "rtl/bit_sample.v",
    "rtl/loop_filter.v",
    "rtl/lock_detect.v",
    "rtl/hist_update.v",
    "rtl/hist_ram.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.5
    },
    {
      "port": "clk_ctrl",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hornby_cdr_tb",
    "files": [
      "tb/hornby_cdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=backpressure",
      "+test=saturate",
      "+test=disable",
      "+test=idle",
      "+test=freeze",
      "+test=lock",
      "+test=test_mode",
      "+test=search"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "cdr_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hornby_cdr/setup.tcl",
    "sdc": [
      "constraints/hornby_cdr.flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
