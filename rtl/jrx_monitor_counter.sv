// ============================================================================
// jrx_monitor_counter.sv  Saturating 32-bit event counter with snapshot
// ============================================================================

module jrx_monitor_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  increment,
    input  logic        clear_low,
    input  logic        clear_high,
    input  logic        copy_low,
    input  logic        copy_high,
    output logic [31:0] snapshot
);

    // The count is split into two 16-bit halves with a registered carry. The
    // high half is cleared and copied one cycle after the low half, when it
    // already holds the carry that was pending, so every copy is exact.
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        carry;
    logic [16:0] low_sum;
    logic        high_full;

    assign low_sum   = {1'b0, count_low} + {15'd0, increment};
    assign high_full = &count_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_low <= '0;
            carry     <= 1'b0;
        end else if (clear_low) begin
            count_low <= '0;
            carry     <= 1'b0;
        end else if (low_sum[16] && high_full) begin
            count_low <= 16'hFFFF;
            carry     <= 1'b0;
        end else begin
            count_low <= low_sum[15:0];
            carry     <= low_sum[16];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_high <= '0;
        end else if (clear_high) begin
            count_high <= '0;
        end else if (carry) begin
            count_high <= count_high + 16'd1;
        end
    end

    // Snapshot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= '0;
        end else begin
            if (copy_low) begin
                snapshot[15:0] <= count_low;
            end
            if (copy_high) begin
                snapshot[31:16] <= count_high;
            end
        end
    end

endmodule
