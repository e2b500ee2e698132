// ============================================================================
// jrx_link_stub.v  Empty link partition for the clock switch check
// ============================================================================

module jrx_link (
    input         rx_clk_0,
    input         rx_clk_1,
    input  [19:0] rx_data_0,
    input  [19:0] rx_data_1,
    input         core_clk,
    input         rst_n,
    input         reg_req,
    input         reg_write,
    input  [5:0]  reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,
    input  [7:0]  lmfc_frame,
    input         lmfc_phase,
    input         lmfc_valid,
    output [31:0] frame_data,
    output        frame_valid,
    output        sync_req,
    input         test_mode,
    input         scan_en,
    input  [2:0]  scan_in,
    output [2:0]  scan_out
);

    assign reg_ack     = 1'b0;
    assign reg_rdata   = 32'd0;
    assign frame_data  = 32'd0;
    assign frame_valid = 1'b0;
    assign sync_req    = 1'b1;
    assign scan_out    = 3'd0;

endmodule
