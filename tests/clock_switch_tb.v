// ============================================================================
// clock_switch_tb.v  Netlist bench of the glitch-free core clock switch
// ============================================================================

`timescale 1ns/1ps

`ifndef CORE_CLK_NET
`define CORE_CLK_NET dut.u_clock_reset.u_core_clock_mux.clk_out
`endif

`ifndef SEED
`define SEED 1
`endif

module clock_switch_tb;

    localparam real A_HALF       = 3.636;
    localparam real B_HALF       = 5.0;
    localparam real B_OFFSET     = 2.713;
    localparam real ACLK_HIGH    = 7.272;
    localparam real ACLK_LOW     = 7.273;
    localparam real SHORTEST     = 3.636;
    localparam real RESOLUTION   = 0.0005;
    localparam real A_PERIOD     = 7.272;
    localparam real B_PERIOD     = 10.0;
    localparam integer SWITCHES  = 50;
    localparam integer SETTLE_NS = 400;

    // ------------------------------------------------------------------------
    // Clocks and pins
    // ------------------------------------------------------------------------

    reg dev_clk_a = 1'b0;
    reg dev_clk_b = 1'b0;
    reg aclk      = 1'b0;
    reg b_running = 1'b1;

    always #(A_HALF) dev_clk_a = ~dev_clk_a;

    initial begin
        #(B_OFFSET);
        forever begin
            if (b_running) begin
                dev_clk_b = ~dev_clk_b;
            end
            #(B_HALF);
        end
    end

    initial begin
        #1.1;
        forever begin
            aclk = 1'b1;
            #(ACLK_HIGH);
            aclk = 1'b0;
            #(ACLK_LOW);
        end
    end

    reg         rst_n         = 1'b0;
    reg         aresetn       = 1'b0;
    reg         s_axi_awvalid = 1'b0;
    reg  [11:0] s_axi_awaddr  = 12'd0;
    reg         s_axi_wvalid  = 1'b0;
    reg  [31:0] s_axi_wdata   = 32'd0;
    reg         s_axi_bready  = 1'b0;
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
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (4'hF),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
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
    // Phase measurement at the core clock net
    // ------------------------------------------------------------------------

    wire core_clk = `CORE_CLK_NET;

    reg     measuring     = 1'b0;
    reg     last_level    = 1'b0;
    reg     last_valid    = 1'b0;
    real    last_edge     = 0.0;
    real    shortest_high = 1.0e9;
    real    shortest_low  = 1.0e9;
    real    phase         = 0.0;
    real    last_rise     = 0.0;
    real    rise_period   = 0.0;
    integer high_phases   = 0;
    integer low_phases    = 0;
    integer short_phases  = 0;
    integer unknown_count = 0;
    integer edge_count    = 0;
    integer rise_count    = 0;
    integer errors        = 0;

    always @(core_clk) begin
        if (measuring) begin
            if (core_clk !== 1'b0 && core_clk !== 1'b1) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= 5) begin
                    $display("%0.3f ns: core_clk is %b", $realtime, core_clk);
                end
                last_valid = 1'b0;
            end else begin
                if (last_valid) begin
                    phase = $realtime - last_edge;
                    if (last_level) begin
                        high_phases = high_phases + 1;
                        if (phase < shortest_high) shortest_high = phase;
                    end else begin
                        low_phases = low_phases + 1;
                        if (phase < shortest_low) shortest_low = phase;
                    end
                    if (phase < SHORTEST - RESOLUTION) begin
                        short_phases = short_phases + 1;
                        if (short_phases <= 5) begin
                            $display("%0.3f ns: core_clk %s phase of %0.3f ns", $realtime,
                                     last_level ? "high" : "low", phase);
                        end
                    end
                end
                if (core_clk) begin
                    if (rise_count > 0) rise_period = $realtime - last_rise;
                    last_rise  = $realtime;
                    rise_count = rise_count + 1;
                end
                edge_count = edge_count + 1;
                last_level = core_clk;
                last_edge  = $realtime;
                last_valid = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register write and clock checks
    // ------------------------------------------------------------------------

    task axi_write;
        input [11:0] address;
        input [31:0] data;
        integer cycles;
        begin
            @(posedge aclk);
            #1;
            s_axi_awaddr  = address;
            s_axi_wdata   = data;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid  = 1'b1;
            cycles = 0;
            @(posedge aclk);
            while (s_axi_awready !== 1'b1 && cycles < 64) begin
                cycles = cycles + 1;
                @(posedge aclk);
            end
            #1;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            s_axi_bready  = 1'b1;
            @(posedge aclk);
            while (s_axi_bvalid !== 1'b1 && cycles < 64) begin
                cycles = cycles + 1;
                @(posedge aclk);
            end
            if (cycles >= 64 || s_axi_bresp !== 2'b00) begin
                $display("%0.3f ns: write of 0x%h to 0x%h failed (response %b)", $realtime,
                         data, address, s_axi_bresp);
                errors = errors + 1;
            end
            #1;
            s_axi_bready = 1'b0;
        end
    endtask

    task expect_period;
        input real    period;
        input [8*12:1] name;
        integer start;
        integer waited;
        begin
            start  = rise_count;
            waited = 0;
            while (rise_count < start + 4 && waited < 200) begin
                #1;
                waited = waited + 1;
            end
            if (rise_count < start + 4) begin
                $display("%0.3f ns: core_clk stopped, %0s expected", $realtime, name);
                errors = errors + 1;
            end else if (rise_period < period - 0.01 || rise_period > period + 0.01) begin
                $display("%0.3f ns: core_clk period %0.3f ns, %0s expected", $realtime,
                         rise_period, name);
                errors = errors + 1;
            end
        end
    endtask

    task expect_stopped;
        integer start;
        begin
            #(SETTLE_NS);
            start = edge_count;
            #(SETTLE_NS);
            if (edge_count != start || core_clk !== 1'b0) begin
                $display("%0.3f ns: core_clk not stopped low (%0d edges, level %b)", $realtime,
                         edge_count - start, core_clk);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Switch sequence
    // ------------------------------------------------------------------------

    integer seed;
    integer index;
    integer stop_level;
    integer switches_running = 0;
    integer switches_stopped = 0;
    integer switches_stalled = 0;

    initial begin
        seed = `SEED;

        #200;
        rst_n   = 1'b1;
        aresetn = 1'b1;
        measuring = 1'b1;
        #1000;
        expect_period(A_PERIOD, "dev_clk_a");

        // dev_clk_b running
        for (index = 0; index < SWITCHES; index = index + 1) begin
            #({$random(seed)} % 40);
            axi_write(12'h004, 32'd1);
            #(SETTLE_NS);
            expect_period(B_PERIOD, "dev_clk_b");
            #({$random(seed)} % 40);
            axi_write(12'h004, 32'd0);
            #(SETTLE_NS);
            expect_period(A_PERIOD, "dev_clk_a");
            switches_running = switches_running + 2;
        end

        // dev_clk_b stopped while deselected
        for (index = 0; index < SWITCHES; index = index + 1) begin
            #({$random(seed)} % 40);
            stop_level = {$random(seed)} % 2;
            wait (dev_clk_b === stop_level[0]);
            b_running = 1'b0;
            #({$random(seed)} % 40);
            axi_write(12'h004, 32'd1);
            expect_stopped;
            axi_write(12'h004, 32'd0);
            #(SETTLE_NS);
            expect_period(A_PERIOD, "dev_clk_a");
            b_running = 1'b1;
            switches_stopped = switches_stopped + 2;
        end

        // dev_clk_b stopped while it drives core_clk, then a switch back
        for (index = 0; index < SWITCHES; index = index + 1) begin
            #({$random(seed)} % 40);
            axi_write(12'h004, 32'd1);
            #(SETTLE_NS);
            expect_period(B_PERIOD, "dev_clk_b");
            stop_level = {$random(seed)} % 2;
            wait (dev_clk_b === stop_level[0]);
            #({$random(seed)} % 5);
            b_running = 1'b0;
            #({$random(seed)} % 40);
            axi_write(12'h004, 32'd0);
            #(3 * SETTLE_NS);
            expect_period(A_PERIOD, "dev_clk_a");
            b_running = 1'b1;
            switches_stalled = switches_stalled + 2;
        end

        #100;
        measuring = 1'b0;
        if (short_phases == 0 && unknown_count == 0 && errors == 0 && high_phases > 0 && low_phases > 0) begin
            $display("clock switch: PASS, shortest high %0.3f ns, shortest low %0.3f ns, %0d high and %0d low phases, %0d switches with dev_clk_b running, %0d with it stopped, %0d with it stopped while selected, %0d short, %0d unknown",
                     shortest_high, shortest_low, high_phases, low_phases, switches_running,
                     switches_stopped, switches_stalled, short_phases, unknown_count);
        end else begin
            $display("clock switch: FAIL, shortest high %0.3f ns, shortest low %0.3f ns, %0d high and %0d low phases, %0d switches with dev_clk_b running, %0d with it stopped, %0d with it stopped while selected, %0d short, %0d unknown, %0d other errors",
                     shortest_high, shortest_low, high_phases, low_phases, switches_running,
                     switches_stopped, switches_stalled, short_phases, unknown_count, errors);
        end
        $finish;
    end

    initial begin
        #4000000;
        $display("clock switch: FAIL, time-out");
        $finish;
    end

endmodule
