{
  "top": "snt_quad",
  "files": [
    "rtl/lane/gf10_pkg.sv",
    "rtl/lane/line_pkg.sv",
    "rtl/common/clock_and.sv",
    "rtl/common/clock_buf.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/clock_or.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_bit_clear.sv",
    "rtl/lane/coef_mirror.sv",
    "rtl/lane/decoder_8b10b.sv",
    "rtl/lane/elastic_buffer.sv",
    "rtl/lane/event_queue.sv",
    "rtl/lane/fec_chien.sv",
    "rtl/lane/fec_counters.sv",
    "rtl/lane/fec_decoder.sv",
    "rtl/lane/fec_syndrome.sv",
    "rtl/lane/gearbox.sv",
    "rtl/lane/oob_detect.sv",
    "rtl/lane/rate_gate.sv",
    "rtl/lane/rclk_mux.sv",
    "rtl/lane/rx_front.sv",
    "rtl/lane/rx_side.sv",
    "rtl/lane/sn_timers.sv",
    "rtl/lane/snt_lane.sv",
    "rtl/lane/status_sync.sv",
    "rtl/lane/train_detect.sv",
    "rtl/lane/tx_out.sv",
    "rtl/quad/axi_slave.sv",
    "rtl/quad/cfg_core_bridge.sv",
    "rtl/quad/clock_root.sv",
    "rtl/quad/core_clock_mux.sv",
    "rtl/quad/event_arbiter.sv",
    "rtl/quad/lane_regs.sv",
    "rtl/quad/quad_regs.sv",
    "rtl/quad/snt_quad.sv",
    "rtl/quad/sram_log.sv",
    "rtl/quad/timestamp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll22_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "pll12_clk",
      "period_ns": 1.666667,
      "target_ns": 1.666667
    },
    {
      "port": "lane0_a_rclk",
      "period_ns": 0.888889,
      "target_ns": 0.8867
    },
    {
      "port": "lane0_b_rclk",
      "period_ns": 0.888889,
      "target_ns": 0.8867
    },
    {
      "port": "lane1_a_rclk",
      "period_ns": 0.888889,
      "target_ns": 0.8867
    },
    {
      "port": "lane1_b_rclk",
      "period_ns": 0.888889,
      "target_ns": 0.8867
    },
    {
      "port": "lane2_a_rclk",
      "period_ns": 0.888889,
      "target_ns": 0.8867
    },
    {
      "port": "lane2_b_rclk",
      "period_ns": 0.888889,
      "target_ns": 0.8867
    },
    {
      "port": "lane3_a_rclk",
      "period_ns": 0.888889,
      "target_ns": 0.8867
    },
    {
      "port": "lane3_b_rclk",
      "period_ns": 0.888889,
      "target_ns": 0.8867
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snt_quad_tb",
    "files": [
      "model/snt_code_pkg.sv",
      "model/snt_model_pkg.sv",
      "tb/snt_stim_pkg.sv",
      "tb/snt_quad_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload22",
      "+test=workload12",
      "+test=nodelete",
      "+test=ratestep",
      "+test=cdr",
      "+test=oob",
      "+test=train",
      "+test=fec",
      "+test=resets",
      "+test=regs",
      "+test=cfgreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/snt_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "snt_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/quad.tcl",
    "sdc": [
      "constraints/quad/func22.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
