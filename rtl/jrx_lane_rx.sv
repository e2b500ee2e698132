// ============================================================================
// jrx_lane_rx.sv  JESD204B lane receiver
// ============================================================================

module jrx_lane_rx #(
    parameter int MON_COUNTERS = 8
) (
    input  logic         rx_clk,
    input  logic         rx_rst_n,
    input  logic         handshake_rst_n,
    input  logic [19:0]  rx_data,
    input  logic         polarity,
    input  logic         sync_request,
    input  logic         error_clear_toggle,
    input  logic         snapshot_toggle,
    input  logic         count_clear_toggle,
    input  logic [7:0]   expect_did,
    input  logic [3:0]   expect_bid,
    input  logic [4:0]   expect_lid,
    output logic         buffer_write,
    output logic         buffer_first,
    output logic [15:0]  buffer_data,
    output logic         cs_data,
    output logic         frame_aligned,
    output logic         ilas_done,
    output logic         config_match,
    output logic [7:0]   error_flags,
    output logic         report_toggle,
    output logic [111:0] ilas_config,
    output logic         snapshot_done_toggle,
    output logic [255:0] snapshot_counts
);

    // ------------------------------------------------------------------------
    // Core clock requests
    // ------------------------------------------------------------------------

    // The request level resets high so that a lane coming out of reset does
    // not arm the ILAS search before the link has released SYNC~.
    logic sync_level;
    logic error_clear_level;
    logic snapshot_level;
    logic count_clear_level;

    jrx_sync #(.RESET_VALUE(1'b1)) u_sync_request (
        .clk   (rx_clk),
        .rst_n (rx_rst_n),
        .d     (sync_request),
        .q     (sync_level)
    );

    jrx_sync u_sync_error_clear (
        .clk   (rx_clk),
        .rst_n (handshake_rst_n),
        .d     (error_clear_toggle),
        .q     (error_clear_level)
    );

    jrx_sync u_sync_snapshot (
        .clk   (rx_clk),
        .rst_n (handshake_rst_n),
        .d     (snapshot_toggle),
        .q     (snapshot_level)
    );

    jrx_sync u_sync_count_clear (
        .clk   (rx_clk),
        .rst_n (handshake_rst_n),
        .d     (count_clear_toggle),
        .q     (count_clear_level)
    );

    // Edge detection
    logic sync_previous;
    logic error_clear_previous;
    logic snapshot_previous;
    logic count_clear_previous;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            sync_previous <= 1'b1;
        end else begin
            sync_previous <= sync_level;
        end
    end

    always_ff @(posedge rx_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            error_clear_previous <= 1'b0;
            snapshot_previous    <= 1'b0;
            count_clear_previous <= 1'b0;
        end else begin
            error_clear_previous <= error_clear_level;
            snapshot_previous    <= snapshot_level;
            count_clear_previous <= count_clear_level;
        end
    end

    logic sync_rise;
    logic clear_errors;
    logic snapshot;
    logic clear_counts;

    assign sync_rise    = sync_level & ~sync_previous;
    assign clear_errors = error_clear_level ^ error_clear_previous;
    assign snapshot     = snapshot_level ^ snapshot_previous;
    assign clear_counts = count_clear_level ^ count_clear_previous;

    // ------------------------------------------------------------------------
    // Polarity
    // ------------------------------------------------------------------------

    logic        polarity_level;
    logic        polarity_previous;
    logic [1:0]  polarity_hold;
    logic        polarity_change;
    logic        polarity_restart;
    logic [19:0] line_data;

    jrx_sync u_sync_polarity (
        .clk   (rx_clk),
        .rst_n (rx_rst_n),
        .d     (polarity),
        .q     (polarity_level)
    );

    assign polarity_change = polarity_level ^ polarity_previous;

    // The word of the change pairs old and new bits in the comma window and
    // reaches the code group sync three cycles later. The sync is held in
    // CS_INIT for those three cycles, so that the word counts no error and
    // the lane starts again on commas of the new polarity.
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            polarity_previous <= 1'b0;
            polarity_hold     <= 2'd0;
        end else begin
            polarity_previous <= polarity_level;
            if (polarity_change) begin
                polarity_hold <= 2'd3;
            end else if (polarity_hold != 2'd0) begin
                polarity_hold <= polarity_hold - 2'd1;
            end
        end
    end

    assign polarity_restart = polarity_hold != 2'd0;
    assign line_data        = rx_data ^ {20{polarity_level}};

    // ------------------------------------------------------------------------
    // Comma alignment
    // ------------------------------------------------------------------------

    logic       cs_init;
    logic [9:0] code_group_0;
    logic [9:0] code_group_1;

    jrx_comma_align u_comma_align (
        .clk          (rx_clk),
        .rst_n        (rx_rst_n),
        .rx_data      (line_data),
        .search       (cs_init),
        .code_group_0 (code_group_0),
        .code_group_1 (code_group_1)
    );

    // ------------------------------------------------------------------------
    // 8b/10b decode
    // ------------------------------------------------------------------------

    logic       running_disparity;
    logic       disparity_middle;
    logic       disparity_end;
    logic [7:0] decoded_0;
    logic [7:0] decoded_1;
    logic       decoded_control_0;
    logic       decoded_control_1;
    logic       decoded_disparity_0;
    logic       decoded_disparity_1;
    logic       decoded_table_0;
    logic       decoded_table_1;

    jrx_dec8b10b u_decode_0 (
        .code_group      (code_group_0),
        .disparity_in    (running_disparity),
        .data            (decoded_0),
        .control         (decoded_control_0),
        .disparity_error (decoded_disparity_0),
        .not_in_table    (decoded_table_0),
        .disparity_out   (disparity_middle)
    );

    jrx_dec8b10b u_decode_1 (
        .code_group      (code_group_1),
        .disparity_in    (disparity_middle),
        .data            (decoded_1),
        .control         (decoded_control_1),
        .disparity_error (decoded_disparity_1),
        .not_in_table    (decoded_table_1),
        .disparity_out   (disparity_end)
    );

    // Decoded pair, octet 0 in [15:8] and in bit 0 of the flags
    logic [15:0] pair_octets;
    logic [1:0]  pair_control;
    logic [1:0]  pair_disparity;
    logic [1:0]  pair_table;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            running_disparity <= 1'b0;
            pair_octets       <= '0;
            pair_control      <= '0;
            pair_disparity    <= '0;
            pair_table        <= '0;
        end else begin
            running_disparity <= disparity_end;
            pair_octets       <= {decoded_0, decoded_1};
            pair_control      <= {decoded_control_1, decoded_control_0};
            pair_disparity    <= {decoded_disparity_1, decoded_disparity_0};
            pair_table        <= {decoded_table_1, decoded_table_0};
        end
    end

    // ------------------------------------------------------------------------
    // Code group synchronization
    // ------------------------------------------------------------------------

    logic [1:0] comma;
    logic [1:0] checked;
    logic       data_next;
    logic       sync_error;
    logic [1:0] sequence_error;

    assign comma[0] = pair_control[0] & (pair_octets[15:8] == 8'hBC) & ~pair_disparity[0];
    assign comma[1] = pair_control[1] & (pair_octets[7:0] == 8'hBC) & ~pair_disparity[1];

    // An ILAS sequence error or a change of polarity returns the lane to
    // CS_INIT, so the link asks for resynchronization instead of running a
    // multiframe off
    jrx_cgs u_cgs (
        .clk        (rx_clk),
        .rst_n      (rx_rst_n),
        .restart    (sync_rise | (|sequence_error) | polarity_restart),
        .comma      (comma),
        .invalid    (pair_disparity | pair_table),
        .cs_init    (cs_init),
        .cs_data    (cs_data),
        .data_next  (data_next),
        .checked    (checked),
        .sync_error (sync_error)
    );

    // ------------------------------------------------------------------------
    // Frame alignment, ILAS and user data
    // ------------------------------------------------------------------------

    logic        frame_valid;
    logic        frame_first;
    logic [1:0]  frame_control;
    logic [15:0] frame_octets;

    jrx_frame_align u_frame_align (
        .clk           (rx_clk),
        .rst_n         (rx_rst_n),
        .cs_data       (cs_data),
        .data_next     (data_next),
        .sync_request  (sync_level),
        .control       (pair_control),
        .not_in_table  (pair_table),
        .octets        (pair_octets),
        .frame_valid   (frame_valid),
        .frame_first   (frame_first),
        .frame_control (frame_control),
        .frame_octets  (frame_octets),
        .aligned       (frame_aligned)
    );

    logic       user_data;
    logic       last_frame;
    logic [1:0] ilas_control;
    logic       config_mismatch;

    jrx_ilas_check u_ilas_check (
        .clk                (rx_clk),
        .rst_n              (rx_rst_n),
        .frame_valid        (frame_valid),
        .frame_control      (frame_control),
        .frame_octets       (frame_octets),
        .expect_did         (expect_did),
        .expect_bid         (expect_bid),
        .expect_lid         (expect_lid),
        .user_data          (user_data),
        .last_frame         (last_frame),
        .sequence_error     (sequence_error),
        .unexpected_control (ilas_control),
        .config_mismatch    (config_mismatch),
        .ilas_done          (ilas_done),
        .config_match       (config_match),
        .ilas_config        (ilas_config)
    );

    logic [1:0] user_control;
    logic       replaced;

    jrx_descrambler u_descrambler (
        .clk                (rx_clk),
        .rst_n              (rx_rst_n),
        .frame_valid        (frame_valid),
        .frame_first        (frame_first),
        .user_data          (user_data),
        .last_frame         (last_frame),
        .frame_control      (frame_control),
        .frame_octets       (frame_octets),
        .unexpected_control (user_control),
        .replaced           (replaced),
        .buffer_write       (buffer_write),
        .buffer_first       (buffer_first),
        .buffer_data        (buffer_data)
    );

    // ------------------------------------------------------------------------
    // Flags and counters
    // ------------------------------------------------------------------------

    jrx_lane_monitor #(.MON_COUNTERS(MON_COUNTERS)) u_monitor (
        .clk                  (rx_clk),
        .rst_n                (rx_rst_n),
        .handshake_rst_n      (handshake_rst_n),
        .clear_errors         (clear_errors),
        .clear_counts         (clear_counts),
        .snapshot             (snapshot),
        .snapshot_level       (snapshot_level),
        .report_enable        (cs_data & ~sync_level),
        .disparity_error      (pair_disparity & checked),
        .not_in_table         (pair_table & checked),
        .unexpected_control   (ilas_control | user_control),
        .sync_error           (sync_error),
        .config_mismatch      (config_mismatch),
        .sequence_error       (sequence_error),
        .replaced             (replaced),
        .user_frame           (user_data),
        .error_flags          (error_flags),
        .report_toggle        (report_toggle),
        .snapshot_done_toggle (snapshot_done_toggle),
        .snapshot_counts      (snapshot_counts)
    );

endmodule
