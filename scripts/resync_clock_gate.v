// ============================================================================
// resync_clock_gate.v  Clock gate models for the Verilator netlist runs
// ============================================================================

// The Liberty views describe these cells by a statetable alone, which yosys
// does not turn into a model. The enable latch is open while CLK is low.

module sg13g2_lgcp_1 (GCLK, GATE, CLK);

    output GCLK;
    input  GATE;
    input  CLK;

    reg enable;

    always_latch begin
        if (!CLK) enable = GATE;
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
