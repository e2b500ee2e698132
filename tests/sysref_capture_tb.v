// ============================================================================
// sysref_capture_tb.v  SDF netlist bench of the SYSREF capture edge
// ============================================================================

`timescale 1ns/1ps

// Probe paths in the netlist, written by the check script
`include "sysref_probes.vh"

module sysref_capture_tb;

    localparam real    A_PERIOD     = 7.272;
    localparam real    B_PERIOD     = 10.0;
    localparam real    B_OFFSET     = 2.713;
    localparam real    ACLK_HALF    = 7.2725;
    localparam integer LEAD_CYCLES  = 64;
    localparam integer HIGH_CYCLES  = 16;
    localparam integer TRACE_EDGES  = 48;
    localparam integer AXI_LIMIT    = 64;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    reg [8*16:1]  mode_name;
    reg [8*16:1]  corner_name;
    reg [8*512:1] top_sdf;
    reg [8*512:1] link_sdf;
    real          arrival;
    real          setup_time;
    real          hold_time;
    reg           mode_b;
    real          period;

    initial begin
        if (!$value$plusargs("mode=%s", mode_name)) mode_name = "a";
        if (!$value$plusargs("corner=%s", corner_name)) corner_name = "none";
        if (!$value$plusargs("arrival=%f", arrival)) arrival = 0.4;
        if (!$value$plusargs("setup=%f", setup_time)) setup_time = 0.0;
        if (!$value$plusargs("hold=%f", hold_time)) hold_time = 0.0;
        if (!$value$plusargs("top_sdf=%s", top_sdf)) top_sdf = "";
        if (!$value$plusargs("link_sdf=%s", link_sdf)) link_sdf = "";
        mode_b = (mode_name == "b");
        period = mode_b ? B_PERIOD : A_PERIOD;
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg dev_clk_a = 1'b0;
    reg dev_clk_b = 1'b0;
    reg aclk      = 1'b0;

    always #(A_PERIOD / 2.0) dev_clk_a = ~dev_clk_a;

    initial begin
        #(B_OFFSET);
        forever #(B_PERIOD / 2.0) dev_clk_b = ~dev_clk_b;
    end

    initial begin
        #1.1;
        forever #(ACLK_HALF) aclk = ~aclk;
    end

    wire device_clock = mode_b ? dev_clk_b : dev_clk_a;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg         sysref        = 1'b0;
    reg         rst_n         = 1'b0;
    reg         aresetn       = 1'b0;
    reg         s_axi_awvalid = 1'b0;
    reg  [11:0] s_axi_awaddr  = 12'd0;
    reg         s_axi_wvalid  = 1'b0;
    reg  [31:0] s_axi_wdata   = 32'd0;
    reg         s_axi_bready  = 1'b0;
    reg         s_axi_arvalid = 1'b0;
    reg  [11:0] s_axi_araddr  = 12'd0;
    reg         s_axi_rready  = 1'b0;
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
        .sysref        (sysref),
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
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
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
    // Delays
    // ------------------------------------------------------------------------

    initial begin
        $sdf_annotate(top_sdf, dut);
        $sdf_annotate(link_sdf, dut.u_link_0);
        $sdf_annotate(link_sdf, dut.u_link_1);
        $sdf_annotate(link_sdf, dut.u_link_2);
        $sdf_annotate(link_sdf, dut.u_link_3);
    end

    // ------------------------------------------------------------------------
    // Device clock edges at the pin
    // ------------------------------------------------------------------------
    // Edge 0 is the pin edge that SYSREF is launched from. A register edge
    // belongs to the last pin edge before it, which holds while the clock
    // insertion is shorter than a period (checked against static timing).

    reg     tracking    = 1'b0;
    integer pin_count   = 0;
    integer first_count = 0;
    real    pin_time    = 0.0;
    real    sysref_time = 0.0;
    integer errors      = 0;

    always @(posedge device_clock) begin
        pin_count = pin_count + 1;
        pin_time  = $realtime;
    end

    // ------------------------------------------------------------------------
    // Sample register
    // ------------------------------------------------------------------------

    real    sample_insertion_min = 1.0e9;
    real    sample_insertion_max = 0.0;
    real    sample_clock_time    = -1.0e9;
    integer sample_clock_edge    = 0;
    real    data_time            = 0.0;
    real    data_previous_clock  = 0.0;
    real    data_next_clock      = 0.0;
    reg     data_seen            = 1'b0;
    reg     data_waiting         = 1'b0;
    integer capture_edge         = -1000;
    real    insertion;

    always @(posedge `SAMPLE_CELL .CLK) begin
        if (tracking) begin
            insertion = $realtime - pin_time;
            if (insertion < sample_insertion_min) sample_insertion_min = insertion;
            if (insertion > sample_insertion_max) sample_insertion_max = insertion;
            sample_clock_time = $realtime;
            sample_clock_edge = pin_count - first_count;
            if (data_waiting) begin
                data_next_clock = $realtime;
                data_waiting    = 1'b0;
            end
        end
    end

    always @(posedge `SAMPLE_CELL .D) begin
        if (tracking && !data_seen) begin
            data_time           = $realtime;
            data_previous_clock = sample_clock_time;
            data_seen           = 1'b1;
            data_waiting        = 1'b1;
        end
    end

    always @(posedge `SAMPLE_CELL .Q) begin
        if (tracking && capture_edge == -1000) capture_edge = sample_clock_edge;
    end

    // ------------------------------------------------------------------------
    // Counter
    // ------------------------------------------------------------------------
    // At a counter clock edge the outputs still hold the value of the edge
    // before, because every clock-to-output delay is positive.

    reg  [9:0] trace [0:TRACE_EDGES - 1];
    integer    counter_edge         = -1;
    integer    zero_edge            = -1000;
    integer    index;
    real       counter_insertion    = 0.0;
    wire [9:0] counter_value        = {`VALID, `FRAME, `PHASE};

    initial begin
        for (index = 0; index < TRACE_EDGES; index = index + 1) trace[index] = 10'bx;
    end

    always @(posedge `COUNTER_CELL .CLK) begin
        if (tracking) begin
            if (counter_edge >= 0 && counter_edge < TRACE_EDGES) begin
                trace[counter_edge] = counter_value;
                if (zero_edge == -1000 && counter_value === 10'b1_0000_0000_0) zero_edge = counter_edge;
            end
            counter_edge      = pin_count - first_count;
            counter_insertion = $realtime - pin_time;
        end
    end

    // ------------------------------------------------------------------------
    // Partition register
    // ------------------------------------------------------------------------
    // The port register of lmfc_phase in the first partition, timed from the
    // partition's own ports

    real link_clock_time = 0.0;
    real link_data_time  = 0.0;
    real link_insertion  = 0.0;
    real link_path       = 0.0;

    always @(posedge dut.u_link_0.core_clk) link_clock_time = $realtime;
    always @(posedge dut.u_link_0.lmfc_phase) link_data_time = $realtime;

    always @(posedge `LINK_CELL .CLK) begin
        if (tracking) link_insertion = $realtime - link_clock_time;
    end

    always @(posedge `LINK_CELL .D) begin
        if (tracking) link_path = $realtime - link_data_time;
    end

    // ------------------------------------------------------------------------
    // Register access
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
            while (s_axi_awready !== 1'b1 && cycles < AXI_LIMIT) begin
                cycles = cycles + 1;
                @(posedge aclk);
            end
            #1;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            s_axi_bready  = 1'b1;
            @(posedge aclk);
            while (s_axi_bvalid !== 1'b1 && cycles < AXI_LIMIT) begin
                cycles = cycles + 1;
                @(posedge aclk);
            end
            if (cycles >= AXI_LIMIT || s_axi_bresp !== 2'b00) begin
                $display("error: write of 0x%h to 0x%h failed (response %b)", data, address, s_axi_bresp);
                errors = errors + 1;
            end
            #1;
            s_axi_bready = 1'b0;
        end
    endtask

    task axi_read;
        input  [11:0] address;
        output [31:0] data;
        integer cycles;
        begin
            @(posedge aclk);
            #1;
            s_axi_araddr  = address;
            s_axi_arvalid = 1'b1;
            cycles = 0;
            @(posedge aclk);
            while (s_axi_arready !== 1'b1 && cycles < AXI_LIMIT) begin
                cycles = cycles + 1;
                @(posedge aclk);
            end
            #1;
            s_axi_arvalid = 1'b0;
            s_axi_rready  = 1'b1;
            @(posedge aclk);
            while (s_axi_rvalid !== 1'b1 && cycles < AXI_LIMIT) begin
                cycles = cycles + 1;
                @(posedge aclk);
            end
            data = s_axi_rdata;
            if (cycles >= AXI_LIMIT || s_axi_rresp !== 2'b00) begin
                $display("error: read of 0x%h failed (response %b)", address, s_axi_rresp);
                errors = errors + 1;
            end
            #1;
            s_axi_rready = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [31:0] status;
    integer    polls;
    real       data_delay;

    initial begin
        #1;
        $display("run: mode %0s, corner %0s, SYSREF %0.3f ns after the %0s pin edge",
                 mode_name, corner_name, arrival, mode_b ? "dev_clk_b" : "dev_clk_a");
        $display("sdf: top %0s", top_sdf);
        $display("sdf: link %0s", link_sdf);

        #200;
        rst_n   = 1'b1;
        aresetn = 1'b1;
        #300;

        // Mode B: core_clk from dev_clk_b, which also re-arms the counter
        if (mode_b) begin
            axi_write(12'h004, 32'd1);
            polls = 0;
            status = 32'd0;
            while (!(status[0] === 1'b1 && status[1] === 1'b1 && status[3] === 1'b0) && polls < 32) begin
                axi_read(12'h008, status);
                polls = polls + 1;
            end
            if (polls >= 32) begin
                $display("error: clock switch to dev_clk_b not completed, CLOCK_STATUS 0x%h", status);
                errors = errors + 1;
            end
        end

        repeat (LEAD_CYCLES) @(posedge device_clock);
        if (`VALID !== 1'b0) begin
            $display("error: counter not armed before SYSREF (lmfc_valid %b)", `VALID);
            errors = errors + 1;
        end

        // SYSREF after pin edge 0, held for HIGH_CYCLES core cycles. The
        // wait is on the edge count, so that the edge time is already taken.
        @(pin_count);
        first_count = pin_count;
        tracking    = 1'b1;
        sysref_time = pin_time + arrival;
        sysref <= #(arrival) 1'b1;
        repeat (HIGH_CYCLES) @(posedge device_clock);
        #(arrival);
        sysref = 1'b0;
        while (pin_count - first_count < TRACE_EDGES + 1) @(posedge device_clock);
        #(period / 2.0);
        tracking = 1'b0;

        // Results
        $display("insertion: sample register %0.4f ns (%0.4f to %0.4f), counter register %0.4f ns",
                 (sample_insertion_min + sample_insertion_max) / 2.0, sample_insertion_min,
                 sample_insertion_max, counter_insertion);
        $display("partition: u_link_0, insertion %0.4f ns, path %0.4f ns", link_insertion, link_path);
        if (!data_seen) begin
            $display("error: SYSREF never reached the sample register");
            errors = errors + 1;
        end else begin
            data_delay = data_time - sysref_time;
            $display("sysref: at the sample register %0.4f ns after the pin edge, path %0.4f ns",
                     data_time - (sysref_time - arrival), data_delay);
            $display("window: %0.4f ns before the next sample clock, %0.4f ns after the previous one, setup %0.4f ns, hold %0.4f ns",
                     data_next_clock - data_time, data_time - data_previous_clock, setup_time, hold_time);
            if (data_next_clock - data_time < setup_time ||
                data_time - data_previous_clock < (hold_time > 0.0 ? hold_time : 0.0)) begin
                $display("error: SYSREF changes inside the sample register's setup and hold window, the capture edge is not decided");
                errors = errors + 1;
            end
        end
        if (capture_edge == -1000) begin
            $display("error: the sample register never took SYSREF");
            errors = errors + 1;
        end
        if (zero_edge == -1000) begin
            $display("error: the counter never showed frame 0, phase 0 with lmfc_valid");
            errors = errors + 1;
        end
        $write("trace:");
        for (index = 0; index < TRACE_EDGES; index = index + 1) begin
            if (trace[index][9] === 1'b1) begin
                $write(" %0d.%0d", trace[index][8:1], trace[index][0]);
            end else if (trace[index][9] === 1'b0) begin
                $write(" -");
            end else begin
                $write(" x");
            end
        end
        $write("\n");
        $display("result: capture edge %0d, counter at frame 0 phase 0 after edge %0d, %0d errors",
                 capture_edge, zero_edge, errors);
        $finish;
    end

    initial begin
        #20000;
        $display("error: time-out");
        $display("result: capture edge %0d, counter at frame 0 phase 0 after edge %0d, %0d errors",
                 capture_edge, zero_edge, errors + 1);
        $finish;
    end

endmodule
