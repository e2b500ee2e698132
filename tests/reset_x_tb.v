// ============================================================================
// reset_x_tb.v  Four-state reset bench of the jrx_top netlist
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real    A_HALF       = 3.636;
    localparam real    B_HALF       = 5.0;
    localparam real    ACLK_HALF    = 7.2725;
    localparam real    RX_HALF      = 7.2725;
    localparam real    RST_RELEASE  = 203.0;
    localparam real    ARST_RELEASE = 231.0;
    localparam integer START_CYCLES = 16;
    localparam integer CHECK_CYCLES = 400;
    localparam integer OUTPUTS      = 17;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg       dev_clk_a = 1'b0;
    reg       dev_clk_b = 1'b0;
    reg       aclk      = 1'b0;
    reg [7:0] rx_clk    = 8'd0;

    always #(A_HALF) dev_clk_a = ~dev_clk_a;

    initial begin
        #2.713;
        forever #(B_HALF) dev_clk_b = ~dev_clk_b;
    end

    initial begin
        #1.1;
        forever #(ACLK_HALF) aclk = ~aclk;
    end

    // Lane clocks at 68.75 MHz, each at its own phase
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_rx_clk
            initial begin
                #(0.9 * lane + 0.37);
                forever #(RX_HALF) rx_clk[lane] = ~rx_clk[lane];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg         rst_n   = 1'b0;
    reg         aresetn = 1'b0;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire        s_axi_bvalid;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_arready;
    wire        s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire [31:0] out_data_0;
    wire [31:0] out_data_1;
    wire [31:0] out_data_2;
    wire [31:0] out_data_3;
    wire [3:0]  out_clk;
    wire [3:0]  sync_n;
    wire [15:0] scan_out;

    jrx_top dut (
        .dev_clk_a     (dev_clk_a),
        .dev_clk_b     (dev_clk_b),
        .sysref        (1'b0),
        .rx_clk_0      (rx_clk[0]),
        .rx_clk_1      (rx_clk[1]),
        .rx_clk_2      (rx_clk[2]),
        .rx_clk_3      (rx_clk[3]),
        .rx_clk_4      (rx_clk[4]),
        .rx_clk_5      (rx_clk[5]),
        .rx_clk_6      (rx_clk[6]),
        .rx_clk_7      (rx_clk[7]),
        .rx_data_0     (20'd0),
        .rx_data_1     (20'd0),
        .rx_data_2     (20'd0),
        .rx_data_3     (20'd0),
        .rx_data_4     (20'd0),
        .rx_data_5     (20'd0),
        .rx_data_6     (20'd0),
        .rx_data_7     (20'd0),
        .out_data_0    (out_data_0),
        .out_data_1    (out_data_1),
        .out_data_2    (out_data_2),
        .out_data_3    (out_data_3),
        .out_clk_0     (out_clk[0]),
        .out_clk_1     (out_clk[1]),
        .out_clk_2     (out_clk[2]),
        .out_clk_3     (out_clk[3]),
        .sync_n_0      (sync_n[0]),
        .sync_n_1      (sync_n[1]),
        .sync_n_2      (sync_n[2]),
        .sync_n_3      (sync_n[3]),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------------

    // Outputs in the order of the names below, 1 where a bit is X or Z
    wire [OUTPUTS-1:0] unknown = {
        ^out_data_0 === 1'bx,
        ^out_data_1 === 1'bx,
        ^out_data_2 === 1'bx,
        ^out_data_3 === 1'bx,
        ^out_clk[0] === 1'bx,
        ^out_clk[1] === 1'bx,
        ^out_clk[2] === 1'bx,
        ^out_clk[3] === 1'bx,
        ^sync_n[0] === 1'bx,
        ^sync_n[1] === 1'bx,
        ^sync_n[2] === 1'bx,
        ^sync_n[3] === 1'bx,
        ^s_axi_awready === 1'bx,
        ^s_axi_wready === 1'bx,
        ^s_axi_bvalid === 1'bx,
        ^s_axi_arready === 1'bx,
        ^s_axi_rvalid === 1'bx
    };

    reg [16*8:1] names [0:OUTPUTS-1];

    initial begin
        names[0]  = "out_data_0";
        names[1]  = "out_data_1";
        names[2]  = "out_data_2";
        names[3]  = "out_data_3";
        names[4]  = "out_clk_0";
        names[5]  = "out_clk_1";
        names[6]  = "out_clk_2";
        names[7]  = "out_clk_3";
        names[8]  = "sync_n_0";
        names[9]  = "sync_n_1";
        names[10] = "sync_n_2";
        names[11] = "sync_n_3";
        names[12] = "s_axi_awready";
        names[13] = "s_axi_wready";
        names[14] = "s_axi_bvalid";
        names[15] = "s_axi_arready";
        names[16] = "s_axi_rvalid";
    end

    reg [OUTPUTS-1:0] seen_unknown = {OUTPUTS{1'b0}};
    integer           unknown_samples = 0;
    integer           cycle;
    integer           index;
    integer           bad;

    initial begin
        #(RST_RELEASE);
        rst_n = 1'b1;
        #(ARST_RELEASE - RST_RELEASE);
        aresetn = 1'b1;

        // Cycles of dev_clk_a, which core_clk follows after reset
        for (cycle = 0; cycle < START_CYCLES; cycle = cycle + 1) begin
            @(posedge dev_clk_a);
        end

        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge dev_clk_a);
            if (unknown != {OUTPUTS{1'b0}}) begin
                unknown_samples = unknown_samples + 1;
                for (index = 0; index < OUTPUTS; index = index + 1) begin
                    if (unknown[OUTPUTS-1-index] && !seen_unknown[OUTPUTS-1-index]) begin
                        $display("%0.3f ns: %0s unknown in core cycle %0d after reset", $realtime,
                                 names[index], START_CYCLES + cycle);
                    end
                end
                seen_unknown = seen_unknown | unknown;
            end
        end

        bad = 0;
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (seen_unknown[OUTPUTS-1-index]) begin
                bad = bad + 1;
            end
        end

        if (bad == 0) begin
            $display("reset x: PASS, %0d outputs known in core cycles %0d to %0d after both resets",
                     OUTPUTS, START_CYCLES, START_CYCLES + CHECK_CYCLES - 1);
        end else begin
            $display("reset x: FAIL, %0d of %0d outputs unknown in %0d samples, core cycles %0d to %0d after both resets",
                     bad, OUTPUTS, unknown_samples, START_CYCLES, START_CYCLES + CHECK_CYCLES - 1);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("reset x: FAIL, time-out");
        $finish;
    end

endmodule
