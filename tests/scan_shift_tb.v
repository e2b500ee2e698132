// ============================================================================
// scan_shift_tb.v  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = `SCAN_CHAINS;
    localparam WINDOW = 96;
    localparam HALF_PERIOD = 20.0;

    integer length [0:CHAINS-1];
    integer longest;
    integer cycles;
    integer chain;
    integer cycle;
    integer shift;
    integer errors;
    integer failed;
    integer found;

    reg               clock;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    reg  [15:0]       pattern [0:CHAINS-1];

    // Bits driven and seen, one row of CHAINS bits per cycle
    reg  [CHAINS-1:0] driven [0:4095];
    reg  [CHAINS-1:0] seen   [0:4095];

    // ------------------------------------------------------------------------
    // Netlist in shift
    // ------------------------------------------------------------------------

`ifdef SCAN_TOP
    jrx_top dut (
        .dev_clk_a     (1'b0),
        .dev_clk_b     (1'b0),
        .sysref        (1'b0),
        .rx_clk_0      (1'b0),
        .rx_clk_1      (1'b0),
        .rx_clk_2      (1'b0),
        .rx_clk_3      (1'b0),
        .rx_clk_4      (1'b0),
        .rx_clk_5      (1'b0),
        .rx_clk_6      (1'b0),
        .rx_clk_7      (1'b0),
        .rx_data_0     (20'd0),
        .rx_data_1     (20'd0),
        .rx_data_2     (20'd0),
        .rx_data_3     (20'd0),
        .rx_data_4     (20'd0),
        .rx_data_5     (20'd0),
        .rx_data_6     (20'd0),
        .rx_data_7     (20'd0),
        .aclk          (1'b0),
        .aresetn       (1'b1),
        .s_axi_awvalid (1'b0),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bready  (1'b0),
        .s_axi_arvalid (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_rready  (1'b0),
        .rst_n         (1'b1),
        .test_mode     (1'b1),
        .scan_clk      (clock),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    // Every clock port of the partition carries the shift clock
    jrx_link dut (
        .rx_clk_0    (clock),
        .rx_clk_1    (clock),
        .rx_data_0   (20'd0),
        .rx_data_1   (20'd0),
        .core_clk    (clock),
        .rst_n       (1'b1),
        .reg_req     (1'b0),
        .reg_write   (1'b0),
        .reg_addr    (6'd0),
        .reg_wdata   (32'd0),
        .lmfc_frame  (8'd0),
        .lmfc_phase  (1'b0),
        .lmfc_valid  (1'b0),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each chain gets its own 16-bit LFSR sequence, so a chain that is one
    // register short or long can't match by the period of the pattern. The
    // outputs are read and the inputs changed while the clock is low, half
    // a period away from the rising edge.

    initial begin
`include "scan_lengths.vh"

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] > longest) longest = length[chain];
            pattern[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
        end
        cycles = longest + WINDOW;
        if (cycles > 4096) begin
            $display("scan shift: FAIL, chain of %0d registers is longer than the bench holds", longest);
            $finish;
        end

        clock = 1'b0;
        scan_in = {CHAINS{1'b0}};
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            seen[cycle] = scan_out;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern[chain][0];
                pattern[chain] = {1'b0, pattern[chain][15:1]} ^ (pattern[chain][0] ? 16'hB400 : 16'h0000);
            end
            driven[cycle] = scan_in;
            #(HALF_PERIOD) clock = 1'b1;
            #(HALF_PERIOD) clock = 1'b0;
        end

        // ------------------------------------------------------------------------
        // Check
        // ------------------------------------------------------------------------
        // The bit driven in cycle c must come out in cycle c + length, for
        // every cycle once the chain is full. A chain that fails is searched
        // for the delay at which its output does match the input.

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors = 0;
            for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
                if (seen[cycle][chain] !== driven[cycle - length[chain]][chain]) errors = errors + 1;
            end
            if (errors == 0) begin
                $display("chain %2d: %5d registers, %0d bits checked, PASS",
                         chain, length[chain], cycles - length[chain]);
            end else begin
                failed = failed + 1;
                found = -1;
                for (shift = 0; shift <= longest && found < 0; shift = shift + 1) begin
                    errors = 0;
                    for (cycle = shift; cycle < cycles; cycle = cycle + 1) begin
                        if (seen[cycle][chain] !== driven[cycle - shift][chain]) errors = errors + 1;
                    end
                    if (errors == 0) found = shift;
                end
                if (found >= 0) begin
                    $display("chain %2d: %5d registers expected, pattern comes out after %0d, FAIL",
                             chain, length[chain], found);
                end else begin
                    $display("chain %2d: %5d registers expected, pattern never comes out, FAIL",
                             chain, length[chain]);
                end
            end
        end

        if (failed == 0) begin
            $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, cycles);
        end else begin
            $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

endmodule
