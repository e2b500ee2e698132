// ============================================================================
// jrx_sram_2p256x16.sv  Elastic buffer memory, write port A, read port B
// ============================================================================

module jrx_sram_2p256x16 (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [15:0] write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [15:0] read_data
);

    // Macro read data leaves the port about 5.2 ns after the read clock at
    // the slow corner, so it goes straight into a register here.
    logic [15:0] macro_dout;

    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK      (write_clk),
        .A_MEN      (write_enable),
        .A_WEN      (write_enable),
        .A_REN      (1'b0),
        .A_ADDR     (write_address),
        .A_DIN      (write_data),
        .A_DLY      (1'b1),
        .A_DOUT     (),
        .A_BM       (16'hFFFF),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'h00),
        .A_BIST_DIN (16'h0000),
        .A_BIST_BM  (16'h0000),
        .B_CLK      (read_clk),
        .B_MEN      (read_enable),
        .B_WEN      (1'b0),
        .B_REN      (read_enable),
        .B_ADDR     (read_address),
        .B_DIN      (16'h0000),
        .B_DLY      (1'b1),
        .B_DOUT     (macro_dout),
        .B_BM       (16'h0000),
        .B_BIST_CLK (1'b0),
        .B_BIST_EN  (1'b0),
        .B_BIST_MEN (1'b0),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR(8'h00),
        .B_BIST_DIN (16'h0000),
        .B_BIST_BM  (16'h0000)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_dout;
    end

endmodule
