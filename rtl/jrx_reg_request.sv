// ============================================================================
// jrx_reg_request.sv  aclk half of the register handshake
// ============================================================================

module jrx_reg_request (
    input  logic        aclk,
    input  logic        axi_rst_n,
    input  logic        chip_rst_n,

    input  logic        access_start,
    input  logic        access_write,
    input  logic [8:0]  access_address,
    input  logic [31:0] access_wdata,
    output logic        access_capture,
    output logic        access_done,
    output logic        access_error,

    input  logic        core_running,
    output logic        core_in_reset_seen,
    output logic        stale_pending,
    output logic        timeout_event,

    output logic        request,
    output logic        request_write,
    output logic [8:0]  request_address,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic        core_busy,
    input  logic        core_in_reset,
    input  logic        response_error
);

    // Ends a wait so that the response comes within 64 aclk cycles of the
    // address handshake, including the three cycles of answer confirmation.
    localparam logic [5:0] WAIT_LIMIT = 6'd56;

    logic       acknowledge_seen;
    logic       busy_seen;
    logic       pending;
    logic [5:0] wait_count;
    logic [1:0] confirm_count;
    logic       captured_error;
    logic       refused;
    logic       at_limit;
    logic       reset_lost;
    logic       answer_seen;
    logic       confirmed;
    logic       expired;
    logic       raise;

    // Synchronizers
    // All three reset to 1, so after aresetn the first request waits until
    // the core half is seen idle with its acknowledge low.
    jrx_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk   (aclk),
        .rst_n (axi_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    jrx_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
        .clk   (aclk),
        .rst_n (axi_rst_n),
        .d     (core_busy),
        .q     (busy_seen)
    );

    jrx_sync #(.RESET_VALUE(1'b1)) u_reset_sync (
        .clk   (aclk),
        .rst_n (axi_rst_n),
        .d     (core_in_reset),
        .q     (core_in_reset_seen)
    );

    // Access outcome
    // Response data is sampled with the first acknowledge seen, and the
    // access ends three cycles later unless the core domain has been seen in
    // reset by then. A core reset clears the data while it may be sampled,
    // and its status can take three cycles to pass the synchronizer.
    assign refused     = pending & (wait_count == 6'd0) & (stale_pending | ~core_running);
    assign at_limit    = (wait_count == WAIT_LIMIT);
    assign reset_lost  = pending & request & core_in_reset_seen;
    assign answer_seen = pending & request & acknowledge_seen & ~core_in_reset_seen
                       & (confirm_count == 2'd0) & ~at_limit;
    assign confirmed   = pending & ~reset_lost & (confirm_count == 2'd3);
    assign expired     = pending & ~reset_lost & (confirm_count == 2'd0) & at_limit;
    assign raise       = pending & ~refused & ~request & ~acknowledge_seen & ~busy_seen
                       & ~core_in_reset_seen & core_running & ~at_limit;

    assign access_capture = answer_seen;
    assign access_done    = refused | reset_lost | expired | confirmed;
    assign access_error   = refused | reset_lost | expired | (confirmed & captured_error);
    assign timeout_event  = expired | (refused & ~core_running);

    // Handshake control
    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            pending        <= 1'b0;
            wait_count     <= '0;
            confirm_count  <= '0;
            captured_error <= 1'b0;
            request        <= 1'b0;
            stale_pending  <= 1'b0;
        end else begin
            if (access_start) begin
                pending    <= 1'b1;
                wait_count <= '0;
            end else if (refused || reset_lost || expired || confirmed) begin
                pending <= 1'b0;
            end else if (pending) begin
                wait_count <= wait_count + 6'd1;
            end

            if (answer_seen) begin
                confirm_count  <= 2'd1;
                captured_error <= response_error;
            end else if (reset_lost || confirmed) begin
                confirm_count <= 2'd0;
            end else if (confirm_count != 2'd0) begin
                confirm_count <= confirm_count + 2'd1;
            end

            // A timed-out request stays high until the core half answers it
            // or is seen in reset, so a late acknowledge is never taken for
            // the answer to a newer request.
            if (raise) begin
                request <= 1'b1;
            end else if (reset_lost || confirmed) begin
                request <= 1'b0;
            end else if (stale_pending && (acknowledge_seen || core_in_reset_seen)) begin
                request <= 1'b0;
            end

            if (expired && request) begin
                stale_pending <= 1'b1;
            end else if (core_in_reset_seen || (!request && !acknowledge_seen)) begin
                stale_pending <= 1'b0;
            end
        end
    end

    // Request payload
    // The payload follows the chip reset, not aresetn, because the core half
    // may still be reading it when an aresetn drops the request.
    always_ff @(posedge aclk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            request_write   <= 1'b0;
            request_address <= '0;
            request_wdata   <= '0;
        end else if (raise) begin
            request_write   <= access_write;
            request_address <= access_address;
            request_wdata   <= access_wdata;
        end
    end

endmodule
