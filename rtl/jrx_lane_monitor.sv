// ============================================================================
// jrx_lane_monitor.sv  Lane error flags, monitor counters and snapshot
// ============================================================================

module jrx_lane_monitor #(
    parameter int MON_COUNTERS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         handshake_rst_n,
    input  logic         clear_errors,
    input  logic         clear_counts,
    input  logic         snapshot,
    input  logic         snapshot_level,
    input  logic         report_enable,
    input  logic [1:0]   disparity_error,
    input  logic [1:0]   not_in_table,
    input  logic [1:0]   unexpected_control,
    input  logic         sync_error,
    input  logic         config_mismatch,
    input  logic [1:0]   sequence_error,
    input  logic         replaced,
    input  logic         user_frame,
    output logic [7:0]   error_flags,
    output logic         report_toggle,
    output logic         snapshot_done_toggle,
    output logic [255:0] snapshot_counts
);

    // Event register
    logic [1:0] disparity_seen;
    logic [1:0] table_seen;
    logic [1:0] control_seen;
    logic       sync_seen;
    logic       config_seen;
    logic [1:0] sequence_seen;
    logic       replaced_seen;
    logic       frame_seen;
    logic       report_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disparity_seen <= '0;
            table_seen     <= '0;
            control_seen   <= '0;
            sync_seen      <= 1'b0;
            config_seen    <= 1'b0;
            sequence_seen  <= '0;
            replaced_seen  <= 1'b0;
            frame_seen     <= 1'b0;
            report_request <= 1'b0;
        end else begin
            disparity_seen <= disparity_error;
            table_seen     <= not_in_table;
            control_seen   <= unexpected_control;
            sync_seen      <= sync_error;
            config_seen    <= config_mismatch;
            sequence_seen  <= sequence_error;
            replaced_seen  <= replaced;
            frame_seen     <= user_frame;
            report_request <= report_enable
                            & (|{disparity_error, not_in_table, unexpected_control});
        end
    end

    // Sticky flags. An error in the clear cycle sets its flag again. The
    // buffer flags (bits 5 and 6) belong to the link.
    logic [5:0] flag_events;
    logic [5:0] flags;

    assign flag_events = {|sequence_seen, config_seen, sync_seen,
                          |control_seen, |table_seen, |disparity_seen};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= '0;
        end else if (clear_errors) begin
            flags <= flag_events;
        end else begin
            flags <= flags | flag_events;
        end
    end

    assign error_flags = {flags[5], 2'b00, flags[4:0]};

    // Error report, at most one toggle in two frames
    logic reported;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reported <= 1'b0;
        end else begin
            reported <= report_request & ~reported;
        end
    end

    always_ff @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            report_toggle <= 1'b0;
        end else if (report_request && !reported) begin
            report_toggle <= ~report_toggle;
        end
    end

    // Snapshot and clear timing of the high halves
    // These keep their values through a lane soft reset, so that a snapshot
    // taken while the lane is reset is still answered by its done toggle.
    logic copy_high;
    logic clear_high;

    always_ff @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            copy_high            <= 1'b0;
            clear_high           <= 1'b0;
            snapshot_done_toggle <= 1'b0;
        end else begin
            copy_high  <= snapshot;
            clear_high <= clear_counts;
            if (copy_high) begin
                snapshot_done_toggle <= snapshot_level;
            end
        end
    end

    // Counters
    logic [1:0] increment [8];

    always_comb begin
        increment[0] = {&disparity_seen, ^disparity_seen};
        increment[1] = {&table_seen, ^table_seen};
        increment[2] = {&control_seen, ^control_seen};
        increment[3] = {1'b0, sync_seen};
        increment[4] = {1'b0, config_seen};
        increment[5] = {&sequence_seen, ^sequence_seen};
        increment[6] = {1'b0, replaced_seen};
        increment[7] = {1'b0, frame_seen};
    end

    for (genvar index = 0; index < 8; index++) begin : g_counter
        if (index < MON_COUNTERS) begin : g_built
            jrx_monitor_counter u_counter (
                .clk        (clk),
                .rst_n      (rst_n),
                .increment  (increment[index]),
                .clear_low  (clear_counts),
                .clear_high (clear_high),
                .copy_low   (snapshot),
                .copy_high  (copy_high),
                .snapshot   (snapshot_counts[32 * index +: 32])
            );
        end else begin : g_absent
            assign snapshot_counts[32 * index +: 32] = '0;
        end
    end

endmodule
