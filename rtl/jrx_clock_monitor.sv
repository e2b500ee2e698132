// ============================================================================
// jrx_clock_monitor.sv  core_clk activity detector on aclk
// ============================================================================

module jrx_clock_monitor (
    input  logic aclk,
    input  logic axi_rst_n,
    input  logic aresetn,
    input  logic test_mode,
    input  logic core_clk,
    output logic core_running
);

    logic       divider_rst_n;
    logic [1:0] divider;
    logic       toggle_seen;
    logic       toggle_last;
    logic [4:0] quiet_count;

    // Divider reset
    // The divider follows aresetn rather than the core reset, so that
    // core_clk still shows as running while the core domain is in reset.
    jrx_reset_sync u_divider_reset (
        .clk       (core_clk),
        .rst_n     (aresetn),
        .test_mode (test_mode),
        .rst_n_out (divider_rst_n)
    );

    // Core clock divider
    // In mode A core_clk is exactly twice aclk, and a toggle at core_clk/2
    // would be sampled at one level every aclk edge. The toggle is taken at
    // core_clk/4, so each level lasts at least two aclk cycles.
    always_ff @(posedge core_clk or negedge divider_rst_n) begin
        if (!divider_rst_n) begin
            divider <= '0;
        end else begin
            divider <= divider + 2'd1;
        end
    end

    // Activity detector
    jrx_sync u_toggle_sync (
        .clk   (aclk),
        .rst_n (axi_rst_n),
        .d     (divider[1]),
        .q     (toggle_seen)
    );

    // The count starts at zero, so core_clk counts as running right after
    // aresetn and the first access is served without waiting for a toggle.
    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            toggle_last <= 1'b0;
            quiet_count <= '0;
        end else begin
            toggle_last <= toggle_seen;
            if (toggle_seen != toggle_last) begin
                quiet_count <= '0;
            end else if (!quiet_count[4]) begin
                quiet_count <= quiet_count + 5'd1;
            end
        end
    end

    assign core_running = ~quiet_count[4];

endmodule
