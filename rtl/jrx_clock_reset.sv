// ============================================================================
// jrx_clock_reset.sv  Clock multiplexers and reset synchronizers of the top
// ============================================================================

module jrx_clock_reset (
    input  logic       dev_clk_a,
    input  logic       dev_clk_b,
    input  logic       aclk_in,
    input  logic [7:0] rx_clk_in,
    input  logic       scan_clk,
    input  logic       test_mode,
    input  logic       rst_n,
    input  logic       clock_select,
    output logic       clock_active,
    output logic       clock_switching,
    output logic       switch_done,
    output logic       core_clk,
    output logic       core_rst_n,
    output logic       aclk,
    output logic [7:0] rx_clk,
    output logic [7:0] rx_rst_n
);

    // ------------------------------------------------------------------------
    // Core clock
    // ------------------------------------------------------------------------

    logic device_clk;
    logic aclk_rst_n;

    jrx_clock_switch u_clock_switch (
        .dev_clk_a       (dev_clk_a),
        .dev_clk_b       (dev_clk_b),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .aclk            (aclk),
        .aclk_rst_n      (aclk_rst_n),
        .clock_select    (clock_select),
        .clock_active    (clock_active),
        .clock_switching (clock_switching),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .switch_done     (switch_done),
        .clk_out         (device_clk)
    );

    jrx_clock_mux u_core_clock_mux (
        .clk0    (device_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (core_clk)
    );

    jrx_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // AXI4-Lite clock
    // ------------------------------------------------------------------------

    jrx_clock_mux u_aclk_mux (
        .clk0    (aclk_in),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (aclk)
    );

    jrx_reset_sync u_aclk_reset_sync (
        .clk       (aclk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (aclk_rst_n)
    );

    // ------------------------------------------------------------------------
    // Lane clocks
    // ------------------------------------------------------------------------

    jrx_clock_mux u_rx_clock_mux_0 (
        .clk0    (rx_clk_in[0]),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (rx_clk[0])
    );

    jrx_reset_sync u_rx_reset_sync_0 (
        .clk       (rx_clk[0]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n[0])
    );

    jrx_clock_mux u_rx_clock_mux_1 (
        .clk0    (rx_clk_in[1]),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (rx_clk[1])
    );

    jrx_reset_sync u_rx_reset_sync_1 (
        .clk       (rx_clk[1]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n[1])
    );

    jrx_clock_mux u_rx_clock_mux_2 (
        .clk0    (rx_clk_in[2]),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (rx_clk[2])
    );

    jrx_reset_sync u_rx_reset_sync_2 (
        .clk       (rx_clk[2]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n[2])
    );

    jrx_clock_mux u_rx_clock_mux_3 (
        .clk0    (rx_clk_in[3]),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (rx_clk[3])
    );

    jrx_reset_sync u_rx_reset_sync_3 (
        .clk       (rx_clk[3]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n[3])
    );

    jrx_clock_mux u_rx_clock_mux_4 (
        .clk0    (rx_clk_in[4]),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (rx_clk[4])
    );

    jrx_reset_sync u_rx_reset_sync_4 (
        .clk       (rx_clk[4]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n[4])
    );

    jrx_clock_mux u_rx_clock_mux_5 (
        .clk0    (rx_clk_in[5]),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (rx_clk[5])
    );

    jrx_reset_sync u_rx_reset_sync_5 (
        .clk       (rx_clk[5]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n[5])
    );

    jrx_clock_mux u_rx_clock_mux_6 (
        .clk0    (rx_clk_in[6]),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (rx_clk[6])
    );

    jrx_reset_sync u_rx_reset_sync_6 (
        .clk       (rx_clk[6]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n[6])
    );

    jrx_clock_mux u_rx_clock_mux_7 (
        .clk0    (rx_clk_in[7]),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (rx_clk[7])
    );

    jrx_reset_sync u_rx_reset_sync_7 (
        .clk       (rx_clk[7]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n[7])
    );

endmodule
