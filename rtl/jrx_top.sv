// ============================================================================
// jrx_top.sv  Divot-JRX eight-lane JESD204B receiver, top level
// ============================================================================

module jrx_top (
    input  logic        dev_clk_a,
    input  logic        dev_clk_b,
    input  logic        sysref,
    input  logic        rx_clk_0,
    input  logic        rx_clk_1,
    input  logic        rx_clk_2,
    input  logic        rx_clk_3,
    input  logic        rx_clk_4,
    input  logic        rx_clk_5,
    input  logic        rx_clk_6,
    input  logic        rx_clk_7,
    input  logic [19:0] rx_data_0,
    input  logic [19:0] rx_data_1,
    input  logic [19:0] rx_data_2,
    input  logic [19:0] rx_data_3,
    input  logic [19:0] rx_data_4,
    input  logic [19:0] rx_data_5,
    input  logic [19:0] rx_data_6,
    input  logic [19:0] rx_data_7,
    output logic [31:0] out_data_0,
    output logic [31:0] out_data_1,
    output logic [31:0] out_data_2,
    output logic [31:0] out_data_3,
    output logic        out_clk_0,
    output logic        out_clk_1,
    output logic        out_clk_2,
    output logic        out_clk_3,
    output logic        sync_n_0,
    output logic        sync_n_1,
    output logic        sync_n_2,
    output logic        sync_n_3,
    input  logic        aclk,
    input  logic        aresetn,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_clk,
    input  logic        scan_en,
    // scan_in[15:12] feed the top's own chains, which scan insertion adds
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic       core_clk;
    logic       core_rst_n;
    logic       aclk_muxed;
    logic [7:0] rx_clk;
    logic [7:0] rx_rst_n;
    logic       clock_select;
    logic       clock_active;
    logic       clock_switching;
    logic       switch_done;

    jrx_clock_reset u_clock_reset (
        .dev_clk_a       (dev_clk_a),
        .dev_clk_b       (dev_clk_b),
        .aclk_in         (aclk),
        .rx_clk_in       ({rx_clk_7, rx_clk_6, rx_clk_5, rx_clk_4, rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0}),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .rst_n           (rst_n),
        .clock_select    (clock_select),
        .clock_active    (clock_active),
        .clock_switching (clock_switching),
        .switch_done     (switch_done),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .aclk            (aclk_muxed),
        .rx_clk          (rx_clk),
        .rx_rst_n        (rx_rst_n)
    );

    // ------------------------------------------------------------------------
    // PHY capture
    // ------------------------------------------------------------------------

    logic [19:0] lane_data [8];

    jrx_phy_capture u_phy_capture_0 (
        .rx_clk      (rx_clk[0]),
        .rx_rst_n    (rx_rst_n[0]),
        .rx_data_in  (rx_data_0),
        .rx_data_out (lane_data[0])
    );

    jrx_phy_capture u_phy_capture_1 (
        .rx_clk      (rx_clk[1]),
        .rx_rst_n    (rx_rst_n[1]),
        .rx_data_in  (rx_data_1),
        .rx_data_out (lane_data[1])
    );

    jrx_phy_capture u_phy_capture_2 (
        .rx_clk      (rx_clk[2]),
        .rx_rst_n    (rx_rst_n[2]),
        .rx_data_in  (rx_data_2),
        .rx_data_out (lane_data[2])
    );

    jrx_phy_capture u_phy_capture_3 (
        .rx_clk      (rx_clk[3]),
        .rx_rst_n    (rx_rst_n[3]),
        .rx_data_in  (rx_data_3),
        .rx_data_out (lane_data[3])
    );

    jrx_phy_capture u_phy_capture_4 (
        .rx_clk      (rx_clk[4]),
        .rx_rst_n    (rx_rst_n[4]),
        .rx_data_in  (rx_data_4),
        .rx_data_out (lane_data[4])
    );

    jrx_phy_capture u_phy_capture_5 (
        .rx_clk      (rx_clk[5]),
        .rx_rst_n    (rx_rst_n[5]),
        .rx_data_in  (rx_data_5),
        .rx_data_out (lane_data[5])
    );

    jrx_phy_capture u_phy_capture_6 (
        .rx_clk      (rx_clk[6]),
        .rx_rst_n    (rx_rst_n[6]),
        .rx_data_in  (rx_data_6),
        .rx_data_out (lane_data[6])
    );

    jrx_phy_capture u_phy_capture_7 (
        .rx_clk      (rx_clk[7]),
        .rx_rst_n    (rx_rst_n[7]),
        .rx_data_in  (rx_data_7),
        .rx_data_out (lane_data[7])
    );

    // ------------------------------------------------------------------------
    // Register interface
    // ------------------------------------------------------------------------

    logic         sysref_arm;
    logic         sysref_captured;
    logic         sysref_phase_error;
    logic [7:0]   sysref_edges;
    logic [3:0]   training_enable;
    logic [7:0]   training_pattern;
    logic [3:0]   reg_req;
    logic         reg_write;
    logic [5:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic [3:0]   reg_ack;
    logic [127:0] reg_rdata;

    jrx_regif u_regif (
        .aclk               (aclk_muxed),
        .aresetn            (aresetn),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .clock_select       (clock_select),
        .clock_active       (clock_active),
        .clock_switching    (clock_switching),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .sysref_arm         (sysref_arm),
        .sysref_captured    (sysref_captured),
        .sysref_phase_error (sysref_phase_error),
        .sysref_edges       (sysref_edges),
        .training_enable    (training_enable),
        .training_pattern   (training_pattern),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata)
    );

    // ------------------------------------------------------------------------
    // SYSREF and multiframe counter
    // ------------------------------------------------------------------------

    logic [7:0]  lmfc_frame;
    logic        lmfc_phase;
    logic        lmfc_valid;
    logic [31:0] link_frame;
    logic [3:0]  link_phase;
    logic [3:0]  link_valid;

    jrx_sysref u_sysref (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .sysref      (sysref),
        .arm         (sysref_arm),
        .switch_done (switch_done),
        .lmfc_frame  (lmfc_frame),
        .lmfc_phase  (lmfc_phase),
        .lmfc_valid  (lmfc_valid),
        .phase_error (sysref_phase_error),
        .edge_count  (sysref_edges)
    );

    assign sysref_captured = lmfc_valid;

    jrx_counter_pipe u_counter_pipe (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .lmfc_frame (lmfc_frame),
        .lmfc_phase (lmfc_phase),
        .lmfc_valid (lmfc_valid),
        .link_frame (link_frame),
        .link_phase (link_phase),
        .link_valid (link_valid)
    );

    // ------------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------------

    logic [31:0] frame_data [4];
    logic [3:0]  frame_valid;
    logic [3:0]  sync_req;

    jrx_link u_link_0 (
        .rx_clk_0    (rx_clk[0]),
        .rx_clk_1    (rx_clk[1]),
        .rx_data_0   (lane_data[0]),
        .rx_data_1   (lane_data[1]),
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .reg_req     (reg_req[0]),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack[0]),
        .reg_rdata   (reg_rdata[31:0]),
        .lmfc_frame  (link_frame[7:0]),
        .lmfc_phase  (link_phase[0]),
        .lmfc_valid  (link_valid[0]),
        .frame_data  (frame_data[0]),
        .frame_valid (frame_valid[0]),
        .sync_req    (sync_req[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[2:0]),
        .scan_out    (scan_out[2:0])
    );

    jrx_link u_link_1 (
        .rx_clk_0    (rx_clk[2]),
        .rx_clk_1    (rx_clk[3]),
        .rx_data_0   (lane_data[2]),
        .rx_data_1   (lane_data[3]),
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .reg_req     (reg_req[1]),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack[1]),
        .reg_rdata   (reg_rdata[63:32]),
        .lmfc_frame  (link_frame[15:8]),
        .lmfc_phase  (link_phase[1]),
        .lmfc_valid  (link_valid[1]),
        .frame_data  (frame_data[1]),
        .frame_valid (frame_valid[1]),
        .sync_req    (sync_req[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[5:3]),
        .scan_out    (scan_out[5:3])
    );

    jrx_link u_link_2 (
        .rx_clk_0    (rx_clk[4]),
        .rx_clk_1    (rx_clk[5]),
        .rx_data_0   (lane_data[4]),
        .rx_data_1   (lane_data[5]),
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .reg_req     (reg_req[2]),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack[2]),
        .reg_rdata   (reg_rdata[95:64]),
        .lmfc_frame  (link_frame[23:16]),
        .lmfc_phase  (link_phase[2]),
        .lmfc_valid  (link_valid[2]),
        .frame_data  (frame_data[2]),
        .frame_valid (frame_valid[2]),
        .sync_req    (sync_req[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[8:6]),
        .scan_out    (scan_out[8:6])
    );

    jrx_link u_link_3 (
        .rx_clk_0    (rx_clk[6]),
        .rx_clk_1    (rx_clk[7]),
        .rx_data_0   (lane_data[6]),
        .rx_data_1   (lane_data[7]),
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .reg_req     (reg_req[3]),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack[3]),
        .reg_rdata   (reg_rdata[127:96]),
        .lmfc_frame  (link_frame[31:24]),
        .lmfc_phase  (link_phase[3]),
        .lmfc_valid  (link_valid[3]),
        .frame_data  (frame_data[3]),
        .frame_valid (frame_valid[3]),
        .sync_req    (sync_req[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:9]),
        .scan_out    (scan_out[11:9])
    );

    // Chains 12 to 15 are driven low until scan insertion
    assign scan_out[15:12] = 4'd0;

    // ------------------------------------------------------------------------
    // DDR outputs and SYNC~
    // ------------------------------------------------------------------------

    jrx_ddr_out u_ddr_out_0 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .lmfc_frame       (link_frame[2:0]),
        .lmfc_phase       (link_phase[0]),
        .lmfc_valid       (link_valid[0]),
        .frame_data       (frame_data[0]),
        .frame_valid      (frame_valid[0]),
        .sync_req         (sync_req[0]),
        .training_enable  (training_enable[0]),
        .training_pattern (training_pattern),
        .out_data         (out_data_0),
        .out_clk          (out_clk_0),
        .sync_n           (sync_n_0)
    );

    jrx_ddr_out u_ddr_out_1 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .lmfc_frame       (link_frame[10:8]),
        .lmfc_phase       (link_phase[1]),
        .lmfc_valid       (link_valid[1]),
        .frame_data       (frame_data[1]),
        .frame_valid      (frame_valid[1]),
        .sync_req         (sync_req[1]),
        .training_enable  (training_enable[1]),
        .training_pattern (training_pattern),
        .out_data         (out_data_1),
        .out_clk          (out_clk_1),
        .sync_n           (sync_n_1)
    );

    jrx_ddr_out u_ddr_out_2 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .lmfc_frame       (link_frame[18:16]),
        .lmfc_phase       (link_phase[2]),
        .lmfc_valid       (link_valid[2]),
        .frame_data       (frame_data[2]),
        .frame_valid      (frame_valid[2]),
        .sync_req         (sync_req[2]),
        .training_enable  (training_enable[2]),
        .training_pattern (training_pattern),
        .out_data         (out_data_2),
        .out_clk          (out_clk_2),
        .sync_n           (sync_n_2)
    );

    jrx_ddr_out u_ddr_out_3 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .lmfc_frame       (link_frame[26:24]),
        .lmfc_phase       (link_phase[3]),
        .lmfc_valid       (link_valid[3]),
        .frame_data       (frame_data[3]),
        .frame_valid      (frame_valid[3]),
        .sync_req         (sync_req[3]),
        .training_enable  (training_enable[3]),
        .training_pattern (training_pattern),
        .out_data         (out_data_3),
        .out_clk          (out_clk_3),
        .sync_n           (sync_n_3)
    );

endmodule
