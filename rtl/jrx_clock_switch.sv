// ============================================================================
// jrx_clock_switch.sv  Glitch-free multiplexer of dev_clk_a and dev_clk_b
// ============================================================================

module jrx_clock_switch (
    input  logic dev_clk_a,
    input  logic dev_clk_b,
    input  logic rst_n,
    input  logic test_mode,
    input  logic aclk,
    input  logic aclk_rst_n,
    input  logic clock_select,
    output logic clock_active,
    output logic clock_switching,
    input  logic core_clk,
    input  logic core_rst_n,
    output logic switch_done,
    output logic clk_out
);

    // ------------------------------------------------------------------------
    // Select hold (aclk)
    // ------------------------------------------------------------------------

    // A new select is held for eight aclk cycles, longer than both branches
    // take to hand over. A quick write-back could otherwise start one branch
    // while the other still carries its request, and enable both.
    logic       select_applied;
    logic [2:0] hold_count;

    always_ff @(posedge aclk or negedge aclk_rst_n) begin
        if (!aclk_rst_n) begin
            select_applied <= 1'b0;
            hold_count     <= 3'd0;
        end else if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
        end else if (clock_select != select_applied) begin
            select_applied <= clock_select;
            hold_count     <= 3'd7;
        end
    end

    // ------------------------------------------------------------------------
    // Branches
    // ------------------------------------------------------------------------

    // The branch flops run on the device clocks also in shift, so test_mode
    // holds them in reset and they stay out of the scan chains. Branch A
    // resets enabled so that core_clk runs during reset. The raw reset needs
    // no synchronizer here, because at its release every branch flop after
    // the first synchronizer stage already holds its next value.
    logic branch_rst_n;

    assign branch_rst_n = rst_n & ~test_mode;

    logic request_a;
    logic request_b;
    logic request_a_sync;
    logic request_b_sync;
    logic enable_a;
    logic enable_b;
    logic started_a;
    logic started_b;
    logic stall_b;

    // Cross-coupled requests
    assign request_a = ~select_applied & ~enable_b;
    assign request_b = select_applied & ~enable_a;

    // Branch A
    jrx_sync #(
        .RESET_VALUE(1'b1)
    ) u_request_sync_a (
        .clk   (dev_clk_a),
        .rst_n (branch_rst_n),
        .d     (request_a),
        .q     (request_a_sync)
    );

    always_ff @(negedge dev_clk_a or negedge branch_rst_n) begin
        if (!branch_rst_n) begin
            enable_a  <= 1'b1;
            started_a <= 1'b0;
        end else begin
            enable_a  <= request_a_sync;
            started_a <= started_a ^ (request_a_sync & ~enable_a);
        end
    end

    // Branch B
    //
    // The request synchronizer is cleared while dev_clk_b is deselected and
    // enable_b is low. A request taken just before dev_clk_b stopped would
    // otherwise stay there and raise enable_b under a running branch A when
    // the clock returns. Holding the clear off while enable_b is high lets a
    // switch away from a running branch drain as before. The select hold
    // outlasts a handover to a running dev_clk_b, so the clear never lands
    // between request_b_sync rising and enable_b taking it, and request_b is
    // still low when the clear is released. Branch A needs no clear, because
    // aclk stops with dev_clk_a.
    logic request_b_rst_n;

    assign request_b_rst_n = branch_rst_n & (select_applied | enable_b);

    jrx_sync #(
        .RESET_VALUE(1'b0)
    ) u_request_sync_b (
        .clk   (dev_clk_b),
        .rst_n (request_b_rst_n),
        .d     (request_b),
        .q     (request_b_sync)
    );

    // enable_b is also cleared by stall_b (below) when dev_clk_b stopped while
    // driving core_clk. started_b keeps the branch reset alone, so that the
    // clear does not report a switch.
    logic enable_b_rst_n;

    assign enable_b_rst_n = branch_rst_n & ~stall_b;

    always_ff @(negedge dev_clk_b or negedge enable_b_rst_n) begin
        if (!enable_b_rst_n) begin
            enable_b <= 1'b0;
        end else begin
            enable_b <= request_b_sync;
        end
    end

    always_ff @(negedge dev_clk_b or negedge branch_rst_n) begin
        if (!branch_rst_n) begin
            started_b <= 1'b0;
        end else begin
            started_b <= started_b ^ (request_b_sync & ~enable_b);
        end
    end

    // Output gate
    jrx_clock_merge u_clock_merge (
        .clk0    (dev_clk_a),
        .enable0 (enable_a),
        .clk1    (dev_clk_b),
        .enable1 (enable_b),
        .clk_out (clk_out)
    );

    // ------------------------------------------------------------------------
    // Status (aclk)
    // ------------------------------------------------------------------------

    logic enable_a_seen;
    logic enable_b_seen;

    jrx_sync #(
        .RESET_VALUE(1'b1)
    ) u_enable_sync_a (
        .clk   (aclk),
        .rst_n (aclk_rst_n),
        .d     (enable_a),
        .q     (enable_a_seen)
    );

    jrx_sync #(
        .RESET_VALUE(1'b0)
    ) u_enable_sync_b (
        .clk   (aclk),
        .rst_n (aclk_rst_n),
        .d     (enable_b),
        .q     (enable_b_seen)
    );

    // Stopped branch B
    // A switch back to dev_clk_a waits for enable_b to fall, which takes a
    // dev_clk_b edge. If none comes within 32 aclk cycles (46 dev_clk_b
    // periods), dev_clk_b is taken as stopped and enable_b is cleared. Its
    // clock stands still then, so the clear cuts no phase short. The clear
    // holds until dev_clk_b is selected again, when request_b is still low
    // for two dev_clk_b edges.
    logic [4:0] stall_count;

    always_ff @(posedge aclk or negedge aclk_rst_n) begin
        if (!aclk_rst_n) begin
            stall_count <= 5'd0;
            stall_b     <= 1'b0;
        end else if (select_applied) begin
            stall_count <= 5'd0;
            stall_b     <= 1'b0;
        end else if (!enable_b_seen) begin
            stall_count <= 5'd0;
        end else if (stall_count != 5'd31) begin
            stall_count <= stall_count + 5'd1;
        end else begin
            stall_b <= 1'b1;
        end
    end

    always_ff @(posedge aclk or negedge aclk_rst_n) begin
        if (!aclk_rst_n) begin
            clock_switching <= 1'b0;
        end else begin
            clock_switching <= (clock_select != select_applied) | (select_applied ? ~enable_b_seen : ~enable_a_seen);
        end
    end

    assign clock_active = enable_b;

    // ------------------------------------------------------------------------
    // Switch completion (core_clk)
    // ------------------------------------------------------------------------

    // Each branch toggles its own flag when its enable rises. core_clk only
    // runs while one enable is high, so a level of the enable itself could be
    // missed after a switch to a stopped clock and back.
    logic started_a_seen;
    logic started_b_seen;
    logic started_a_previous;
    logic started_b_previous;

    jrx_sync u_started_sync_a (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (started_a),
        .q     (started_a_seen)
    );

    jrx_sync u_started_sync_b (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (started_b),
        .q     (started_b_seen)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            started_a_previous <= 1'b0;
            started_b_previous <= 1'b0;
        end else begin
            started_a_previous <= started_a_seen;
            started_b_previous <= started_b_seen;
        end
    end

    assign switch_done = (started_a_seen ^ started_a_previous) | (started_b_seen ^ started_b_previous);

endmodule
