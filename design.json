{
  "top": "jrx_top",
  "files": [
    "rtl/jrx_axi_slave.sv",
    "rtl/jrx_cgs.sv",
    "rtl/jrx_clock_merge.sv",
    "rtl/jrx_clock_monitor.sv",
    "rtl/jrx_clock_mux.sv",
    "rtl/jrx_clock_reset.sv",
    "rtl/jrx_clock_switch.sv",
    "rtl/jrx_comma_align.sv",
    "rtl/jrx_core_regs.sv",
    "rtl/jrx_counter_pipe.sv",
    "rtl/jrx_ddr_out.sv",
    "rtl/jrx_dec8b10b.sv",
    "rtl/jrx_descrambler.sv",
    "rtl/jrx_elastic_buffer.sv",
    "rtl/jrx_frame_align.sv",
    "rtl/jrx_ilas_check.sv",
    "rtl/jrx_lane_monitor.sv",
    "rtl/jrx_lane_rx.sv",
    "rtl/jrx_link.sv",
    "rtl/jrx_link_regs.sv",
    "rtl/jrx_link_sync.sv",
    "rtl/jrx_monitor_counter.sv",
    "rtl/jrx_phy_capture.sv",
    "rtl/jrx_reg_request.sv",
    "rtl/jrx_reg_response.sv",
    "rtl/jrx_regif.sv",
    "rtl/jrx_release.sv",
    "rtl/jrx_reset_sync.sv",
    "rtl/jrx_sample_delay.sv",
    "rtl/jrx_sram_1p256x32.sv",
    "rtl/jrx_sram_2p256x16.sv",
    "rtl/jrx_sync.sv",
    "rtl/jrx_sysref.sv",
    "rtl/jrx_top.sv"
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
      "tb/jrx_axi_master.sv",
      "tb/jrx_ddr_checker.sv",
      "tb/jrx_tx_lane.sv",
      "tb/jrx_tb.sv"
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
      "+test=sysref,ilas_unused_bits",
      "+test=mode_switch,polarity_clock_stop",
      "+test=errors",
      "+test=resets,polarity_resets,clock_in_reset",
      "+test=delay_training,polarity",
      "+test=regmap,request_cut",
      "+test=window",
      "+test=vectors,snapshot_soft_reset",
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