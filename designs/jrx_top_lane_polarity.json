{
  "top": "jrx_top",
  "files": [
    "build/lane_polarity/src/rtl/jrx_axi_slave.sv",
    "build/lane_polarity/src/rtl/jrx_cgs.sv",
    "build/lane_polarity/src/rtl/jrx_clock_merge.sv",
    "build/lane_polarity/src/rtl/jrx_clock_monitor.sv",
    "build/lane_polarity/src/rtl/jrx_clock_mux.sv",
    "build/lane_polarity/src/rtl/jrx_clock_reset.sv",
    "build/lane_polarity/src/rtl/jrx_clock_switch.sv",
    "build/lane_polarity/src/rtl/jrx_comma_align.sv",
    "build/lane_polarity/src/rtl/jrx_core_regs.sv",
    "build/lane_polarity/src/rtl/jrx_counter_pipe.sv",
    "build/lane_polarity/src/rtl/jrx_ddr_out.sv",
    "build/lane_polarity/src/rtl/jrx_dec8b10b.sv",
    "build/lane_polarity/src/rtl/jrx_descrambler.sv",
    "build/lane_polarity/src/rtl/jrx_elastic_buffer.sv",
    "build/lane_polarity/src/rtl/jrx_frame_align.sv",
    "build/lane_polarity/src/rtl/jrx_ilas_check.sv",
    "build/lane_polarity/src/rtl/jrx_lane_monitor.sv",
    "build/lane_polarity/src/rtl/jrx_lane_rx.sv",
    "build/lane_polarity/src/rtl/jrx_link.sv",
    "build/lane_polarity/src/rtl/jrx_link_regs.sv",
    "build/lane_polarity/src/rtl/jrx_link_sync.sv",
    "build/lane_polarity/src/rtl/jrx_monitor_counter.sv",
    "build/lane_polarity/src/rtl/jrx_phy_capture.sv",
    "build/lane_polarity/src/rtl/jrx_reg_request.sv",
    "build/lane_polarity/src/rtl/jrx_reg_response.sv",
    "build/lane_polarity/src/rtl/jrx_regif.sv",
    "build/lane_polarity/src/rtl/jrx_release.sv",
    "build/lane_polarity/src/rtl/jrx_reset_sync.sv",
    "build/lane_polarity/src/rtl/jrx_sample_delay.sv",
    "build/lane_polarity/src/rtl/jrx_sram_1p256x32.sv",
    "build/lane_polarity/src/rtl/jrx_sram_2p256x16.sv",
    "build/lane_polarity/src/rtl/jrx_sync.sv",
    "build/lane_polarity/src/rtl/jrx_sysref.sv",
    "build/lane_polarity/src/rtl/jrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dev_clk_a",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "dev_clk_b",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "aclk",
      "period_ns": 14.545,
      "target_ns": 14.545
    },
    {
      "port": "rx_clk_0",
      "period_ns": 14.545,
      "target_ns": 14.545
    },
    {
      "port": "rx_clk_1",
      "period_ns": 14.545,
      "target_ns": 14.545
    },
    {
      "port": "rx_clk_2",
      "period_ns": 14.545,
      "target_ns": 14.545
    },
    {
      "port": "rx_clk_3",
      "period_ns": 14.545,
      "target_ns": 14.545
    },
    {
      "port": "rx_clk_4",
      "period_ns": 14.545,
      "target_ns": 14.545
    },
    {
      "port": "rx_clk_5",
      "period_ns": 14.545,
      "target_ns": 14.545
    },
    {
      "port": "rx_clk_6",
      "period_ns": 14.545,
      "target_ns": 14.545
    },
    {
      "port": "rx_clk_7",
      "period_ns": 14.545,
      "target_ns": 14.545
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jrx_tb",
    "files": [
      "build/lane_polarity/src/tb/jrx_axi_master.sv",
      "build/lane_polarity/src/tb/jrx_ddr_checker.sv",
      "build/lane_polarity/src/tb/jrx_tx_lane.sv",
      "build/lane_polarity/src/tb/jrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resync_a,polarity_resync",
      "+test=resync_b",
      "+test=sysref",
      "+test=mode_switch,polarity_clock_stop",
      "+test=errors",
      "+test=resets,polarity_resets",
      "+test=delay_training,polarity",
      "+test=regmap,request_cut",
      "+test=window",
      "+test=vectors",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jrx_link_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "jrx_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jrx_top/config.tcl",
    "sdc": [
      "constraints/jrx_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "JESD204B link-layer overview"
    ]
  }
}
