// ============================================================================
// jrx_link.sv  Two-lane link partition
// ============================================================================

module jrx_link #(
    parameter int MON_COUNTERS = 10
) (
    input  logic        rx_clk_0,
    input  logic        rx_clk_1,
    input  logic [19:0] rx_data_0,
    input  logic [19:0] rx_data_1,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic [7:0]  lmfc_frame,
    input  logic        lmfc_phase,
    input  logic        lmfc_valid,
    output logic [31:0] frame_data,
    output logic        frame_valid,
    output logic        sync_req,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan ports are connected by scan insertion
    input  logic        scan_en,
    input  logic [2:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [2:0]  scan_out
);

    assign scan_out = 3'b000;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic       core_rst_n;
    logic [1:0] lane_reset;
    logic [1:0] lane_reset_raw_n;
    logic [1:0] lane_rst_n;
    logic [1:0] handshake_rst_n;

    jrx_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // The soft reset bits are blocked in test mode, because shifting the
    // core chain would otherwise reset the lane chains asynchronously.
    assign lane_reset_raw_n = {2{rst_n}} & ~(lane_reset & {2{~test_mode}});

    jrx_reset_sync u_lane_reset_0 (
        .clk       (rx_clk_0),
        .rst_n     (lane_reset_raw_n[0]),
        .test_mode (test_mode),
        .rst_n_out (lane_rst_n[0])
    );

    jrx_reset_sync u_lane_reset_1 (
        .clk       (rx_clk_1),
        .rst_n     (lane_reset_raw_n[1]),
        .test_mode (test_mode),
        .rst_n_out (lane_rst_n[1])
    );

    // The lane halves of the handshakes with the core take the chip reset
    // alone, as the core halves do. A soft reset that cleared only the lane
    // half would lose or invent a snapshot, clear, report or buffer start.
    jrx_reset_sync u_handshake_reset_0 (
        .clk       (rx_clk_0),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (handshake_rst_n[0])
    );

    jrx_reset_sync u_handshake_reset_1 (
        .clk       (rx_clk_1),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (handshake_rst_n[1])
    );

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic        bus_request;
    logic        bus_write;
    logic [5:0]  bus_address;
    logic [31:0] bus_write_data;
    logic [7:0]  counter_frame;
    logic        counter_phase;
    logic        counter_valid;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bus_request    <= 1'b0;
            bus_write      <= 1'b0;
            bus_address    <= 6'd0;
            bus_write_data <= 32'd0;
            counter_frame  <= 8'd0;
            counter_phase  <= 1'b0;
            counter_valid  <= 1'b0;
        end else begin
            bus_request    <= reg_req;
            bus_write      <= reg_write;
            bus_address    <= reg_addr;
            bus_write_data <= reg_wdata;
            counter_frame  <= lmfc_frame;
            counter_phase  <= lmfc_phase;
            counter_valid  <= lmfc_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Lane receivers
    // ------------------------------------------------------------------------

    logic              sync_request;
    logic [1:0]        error_clear_toggle;
    logic              snapshot_toggle;
    logic              count_clear_toggle;
    logic [7:0]        expect_did;
    logic [3:0]        expect_bid;
    logic [1:0][4:0]   expect_lid;
    logic [1:0]        buffer_write;
    logic [1:0]        buffer_first;
    logic [1:0][15:0]  buffer_data;
    logic [1:0]        lane_cs_data;
    logic [1:0]        lane_frame_aligned;
    logic [1:0]        lane_ilas_done;
    logic [1:0]        lane_config_match;
    logic [1:0][7:0]   lane_error_flags;
    logic [1:0]        lane_report_toggle;
    logic [1:0][111:0] ilas_config;
    logic [1:0]        lane_snapshot_done;
    logic [1:0][255:0] snapshot_counts;
    logic [1:0]        lane_polarity;

    jrx_lane_rx #(
        .MON_COUNTERS (MON_COUNTERS)
    ) u_lane_0 (
        .rx_clk               (rx_clk_0),
        .rx_rst_n             (lane_rst_n[0]),
        .handshake_rst_n      (handshake_rst_n[0]),
        .rx_data              (rx_data_0),
        .polarity             (lane_polarity[0]),
        .sync_request         (sync_request),
        .error_clear_toggle   (error_clear_toggle[0]),
        .snapshot_toggle      (snapshot_toggle),
        .count_clear_toggle   (count_clear_toggle),
        .expect_did           (expect_did),
        .expect_bid           (expect_bid),
        .expect_lid           (expect_lid[0]),
        .buffer_write         (buffer_write[0]),
        .buffer_first         (buffer_first[0]),
        .buffer_data          (buffer_data[0]),
        .cs_data              (lane_cs_data[0]),
        .frame_aligned        (lane_frame_aligned[0]),
        .ilas_done            (lane_ilas_done[0]),
        .config_match         (lane_config_match[0]),
        .error_flags          (lane_error_flags[0]),
        .report_toggle        (lane_report_toggle[0]),
        .ilas_config          (ilas_config[0]),
        .snapshot_done_toggle (lane_snapshot_done[0]),
        .snapshot_counts      (snapshot_counts[0])
    );

    jrx_lane_rx #(
        .MON_COUNTERS (MON_COUNTERS)
    ) u_lane_1 (
        .rx_clk               (rx_clk_1),
        .rx_rst_n             (lane_rst_n[1]),
        .handshake_rst_n      (handshake_rst_n[1]),
        .rx_data              (rx_data_1),
        .polarity             (lane_polarity[1]),
        .sync_request         (sync_request),
        .error_clear_toggle   (error_clear_toggle[1]),
        .snapshot_toggle      (snapshot_toggle),
        .count_clear_toggle   (count_clear_toggle),
        .expect_did           (expect_did),
        .expect_bid           (expect_bid),
        .expect_lid           (expect_lid[1]),
        .buffer_write         (buffer_write[1]),
        .buffer_first         (buffer_first[1]),
        .buffer_data          (buffer_data[1]),
        .cs_data              (lane_cs_data[1]),
        .frame_aligned        (lane_frame_aligned[1]),
        .ilas_done            (lane_ilas_done[1]),
        .config_match         (lane_config_match[1]),
        .error_flags          (lane_error_flags[1]),
        .report_toggle        (lane_report_toggle[1]),
        .ilas_config          (ilas_config[1]),
        .snapshot_done_toggle (lane_snapshot_done[1]),
        .snapshot_counts      (snapshot_counts[1])
    );

    // ------------------------------------------------------------------------
    // Lane status synchronizers
    // ------------------------------------------------------------------------

    // Bits 5 and 6 of the lane flags are driven 0, the buffer owns them
    logic [1:0][11:0] lane_levels;
    logic [1:0][11:0] lane_synced;
    logic [1:0]       cs_data_synced;
    logic [1:0]       report_synced;
    logic [1:0]       snapshot_done_synced;
    logic [1:0][7:0]  lane_errors;
    logic [1:0][4:0]  lane_status;
    logic [1:0]       buffer_started;

    for (genvar lane = 0; lane < 2; lane++) begin : gen_lane_sync
        assign lane_levels[lane] = {lane_error_flags[lane][7],
                                    lane_error_flags[lane][4:0],
                                    lane_config_match[lane],
                                    lane_ilas_done[lane],
                                    lane_frame_aligned[lane],
                                    lane_cs_data[lane],
                                    lane_report_toggle[lane],
                                    lane_snapshot_done[lane]};

        for (genvar index = 0; index < 12; index++) begin : gen_bit
            jrx_sync u_sync (
                .clk   (core_clk),
                .rst_n (core_rst_n),
                .d     (lane_levels[lane][index]),
                .q     (lane_synced[lane][index])
            );
        end

        assign snapshot_done_synced[lane] = lane_synced[lane][0];
        assign report_synced[lane]        = lane_synced[lane][1];
        assign cs_data_synced[lane]       = lane_synced[lane][2];
        assign lane_errors[lane]          = {lane_synced[lane][11], 2'b00, lane_synced[lane][10:6]};
        assign lane_status[lane]          = {buffer_started[lane], lane_synced[lane][5:2]};
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic       link_enable;
    logic       resync;
    logic       report_enable;
    logic       datapath_reset;
    logic [2:0] sync_slot;
    logic [4:0] sync_offset;
    logic [7:0] release_delay;
    logic [7:0] sample_delay;
    logic [1:0] buffer_overflow;
    logic [1:0] buffer_underflow;

    jrx_link_regs #(
        .MON_COUNTERS (MON_COUNTERS)
    ) u_regs (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_write_data     (bus_write_data),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .link_enable        (link_enable),
        .resync             (resync),
        .report_enable      (report_enable),
        .datapath_reset     (datapath_reset),
        .lane_reset         (lane_reset),
        .lane_polarity      (lane_polarity),
        .sync_slot          (sync_slot),
        .sync_offset        (sync_offset),
        .release_delay      (release_delay),
        .sample_delay       (sample_delay),
        .expect_did         (expect_did),
        .expect_bid         (expect_bid),
        .expect_lid         (expect_lid),
        .error_clear_toggle (error_clear_toggle),
        .snapshot_toggle    (snapshot_toggle),
        .count_clear_toggle (count_clear_toggle),
        .lane_status        (lane_status),
        .frame_valid        (frame_valid),
        .sync_req           (sync_req),
        .lane_errors        (lane_errors),
        .overflow           (buffer_overflow),
        .underflow          (buffer_underflow),
        .ilas_config        (ilas_config),
        .snapshot_counts    (snapshot_counts),
        .snapshot_done      (snapshot_done_synced)
    );

    // ------------------------------------------------------------------------
    // SYNC~ control
    // ------------------------------------------------------------------------

    logic [2:0] start_slot;

    jrx_link_sync u_sync (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .frame          (counter_frame),
        .phase          (counter_phase),
        .counter_valid  (counter_valid),
        .link_enable    (link_enable),
        .resync         (resync),
        .datapath_reset (datapath_reset),
        .lane_in_data   (cs_data_synced),
        .report_toggle  (report_synced),
        .report_enable  (report_enable),
        .slot           (sync_slot),
        .offset         (sync_offset),
        .sync_request   (sync_request),
        .sync_req       (sync_req),
        .start_slot     (start_slot)
    );

    // ------------------------------------------------------------------------
    // Elastic buffers and release
    // ------------------------------------------------------------------------

    logic             datapath_clear;
    logic             read_enable;
    logic [7:0]       read_address;
    logic [9:0]       fill_start;
    logic             release_valid;
    logic [1:0][15:0] release_data;

    assign datapath_clear = sync_request | datapath_reset;

    jrx_elastic_buffer u_buffer_0 (
        .write_clk    (rx_clk_0),
        .write_rst_n  (lane_rst_n[0]),
        .toggle_rst_n (handshake_rst_n[0]),
        .buffer_write (buffer_write[0]),
        .buffer_first (buffer_first[0]),
        .buffer_data  (buffer_data[0]),
        .start_slot   (start_slot),
        .read_clk     (core_clk),
        .read_rst_n   (core_rst_n),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (release_data[0]),
        .clear        (datapath_clear),
        .fill_start   (fill_start),
        .started      (buffer_started[0]),
        .overflow     (buffer_overflow[0]),
        .underflow    (buffer_underflow[0])
    );

    jrx_elastic_buffer u_buffer_1 (
        .write_clk    (rx_clk_1),
        .write_rst_n  (lane_rst_n[1]),
        .toggle_rst_n (handshake_rst_n[1]),
        .buffer_write (buffer_write[1]),
        .buffer_first (buffer_first[1]),
        .buffer_data  (buffer_data[1]),
        .start_slot   (start_slot),
        .read_clk     (core_clk),
        .read_rst_n   (core_rst_n),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (release_data[1]),
        .clear        (datapath_clear),
        .fill_start   (fill_start),
        .started      (buffer_started[1]),
        .overflow     (buffer_overflow[1]),
        .underflow    (buffer_underflow[1])
    );

    jrx_release u_release (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .frame         (counter_frame),
        .phase         (counter_phase),
        .release_delay (release_delay),
        .sync_offset   (sync_offset),
        .start_slot    (start_slot),
        .clear         (datapath_clear),
        .lane_started  (buffer_started),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .fill_start    (fill_start),
        .release_valid (release_valid)
    );

    // ------------------------------------------------------------------------
    // Sample delay and output
    // ------------------------------------------------------------------------

    jrx_sample_delay u_sample_delay (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .frame         (counter_frame),
        .phase         (counter_phase),
        .sample_delay  (sample_delay),
        .release_data  ({release_data[1], release_data[0]}),
        .release_valid (release_valid),
        .clear         (datapath_clear),
        .frame_data    (frame_data),
        .frame_valid   (frame_valid)
    );

endmodule
