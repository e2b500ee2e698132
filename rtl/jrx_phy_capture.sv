// ============================================================================
// jrx_phy_capture.sv  Input register of one PHY lane
// ============================================================================

module jrx_phy_capture (
    input  logic        rx_clk,
    input  logic        rx_rst_n,
    input  logic [19:0] rx_data_in,
    output logic [19:0] rx_data_out
);

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            rx_data_out <= 20'd0;
        end else begin
            rx_data_out <= rx_data_in;
        end
    end

endmodule
