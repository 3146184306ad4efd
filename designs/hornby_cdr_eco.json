{
  "top": "hornby_cdr",
  "files": [
    "build/hornby_cdr_eco/src/rtl/hornby_cdr.v",
    "build/hornby_cdr_eco/src/rtl/async_fifo.v",
    "build/hornby_cdr_eco/src/rtl/centroid_unit.v",
    "build/hornby_cdr_eco/src/rtl/cfg_arbiter.v",
    "build/hornby_cdr_eco/src/rtl/cmd_exec.v",
    "build/hornby_cdr_eco/src/rtl/cmd_parser.v",
    "build/hornby_cdr_eco/src/rtl/estimate_unit.v",
    "build/hornby_cdr_eco/src/rtl/peak_buffer.v",
    "build/hornby_cdr_eco/src/rtl/peak_finder.v",
    "build/hornby_cdr_eco/src/rtl/rate_search.v",
    "build/hornby_cdr_eco/src/rtl/reset_handshake.v",
    "build/hornby_cdr_eco/src/rtl/reset_sync.v",
    "build/hornby_cdr_eco/src/rtl/search_sequencer.v",
    "build/hornby_cdr_eco/src/rtl/serial_divider.v",
    "build/hornby_cdr_eco/src/rtl/serial_multiplier.v",
    "build/hornby_cdr_eco/src/rtl/sts_packer.v",
    "build/hornby_cdr_eco/src/rtl/sync_2ff.v",
    "build/hornby_cdr_eco/src/rtl/top_regs.v",
    "build/hornby_cdr_eco/src/rtl/cdr_quad.v",
    "build/hornby_cdr_eco/src/rtl/cdr_lane.v",
    "build/hornby_cdr_eco/src/rtl/lane_regs.v",
    "build/hornby_cdr_eco/src/rtl/clock_gate.v",
    "build/hornby_cdr_eco/src/rtl/edge_detect.v",
    "build/hornby_cdr_eco/src/rtl/edge_slots.v",
    "build/hornby_cdr_eco/src/rtl/nco.v",
    "build/hornby_cdr_eco/src/rtl/interval_count.v",
    "build/hornby_cdr_eco/src/rtl/phase_detect.v",
    "build/hornby_cdr_eco/src/rtl/bit_sample.v",
    "build/hornby_cdr_eco/src/rtl/loop_filter.v",
    "build/hornby_cdr_eco/src/rtl/lock_detect.v",
    "build/hornby_cdr_eco/src/rtl/hist_update.v",
    "build/hornby_cdr_eco/src/rtl/hist_ram.v"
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
      "build/hornby_cdr_eco/src/tb/hornby_cdr_tb.sv"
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
