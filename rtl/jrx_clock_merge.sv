// ============================================================================
// jrx_clock_merge.sv  AND-OR merge of two gated clocks
// ============================================================================

module jrx_clock_merge (
    input  logic clk0,
    input  logic enable0,
    input  logic clk1,
    input  logic enable1,
    output logic clk_out
);

    assign clk_out = (clk0 & enable0) | (clk1 & enable1);

endmodule
