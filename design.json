{
  "top": "ubr",
  "files": [
    "rtl/ubr_pkg.sv",
    "rtl/ubr.sv",
    "rtl/ubr_ahb.sv",
    "rtl/ubr_ahb_h.sv",
    "rtl/ubr_ahb_rx.sv",
    "rtl/ubr_bcoef.sv",
    "rtl/ubr_clkgate.sv",
    "rtl/ubr_coef.sv",
    "rtl/ubr_coef_noise.sv",
    "rtl/ubr_coef_pipe.sv",
    "rtl/ubr_cordic_rot.sv",
    "rtl/ubr_cordic_vec.sv",
    "rtl/ubr_cordic_vec_iter.sv",
    "rtl/ubr_ctl.sv",
    "rtl/ubr_egress.sv",
    "rtl/ubr_ingress.sv",
    "rtl/ubr_lane.sv",
    "rtl/ubr_lss.sv",
    "rtl/ubr_ntab.sv",
    "rtl/ubr_ntab_pair.sv",
    "rtl/ubr_probe.sv",
    "rtl/ubr_recip.sv",
    "rtl/ubr_rst.sv",
    "rtl/ubr_rst_sync.sv",
    "rtl/ubr_slope.sv",
    "rtl/ubr_sram_256x64.sv",
    "rtl/ubr_sram_512x64.sv",
    "rtl/ubr_sync2.sv",
    "rtl/ubr_track.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ubr_tb",
    "files": [
      "model/ubr_model_pkg.sv",
      "tb/ubr_tb_pkg.sv",
      "tb/ubr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nodes",
      "+test=backpressure",
      "+test=malformed",
      "+test=ahb",
      "+test=reset_rx",
      "+test=reset_h",
      "+test=phase",
      "+test=gap",
      "+test=track"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ubr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ubr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
