// ============================================================================
// jrx_link_regs.sv  Link registers, status and counter snapshots
// ============================================================================

module jrx_link_regs #(
    parameter int MON_COUNTERS = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              bus_request,
    input  logic              bus_write,
    input  logic [5:0]        bus_address,
    // Reserved bits of the written word are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]       bus_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic              reg_ack,
    output logic [31:0]       reg_rdata,
    output logic              link_enable,
    output logic              resync,
    output logic              report_enable,
    output logic              datapath_reset,
    output logic [1:0]        lane_reset,
    output logic [1:0]        lane_polarity,
    output logic [2:0]        sync_slot,
    output logic [4:0]        sync_offset,
    output logic [7:0]        release_delay,
    output logic [7:0]        sample_delay,
    output logic [7:0]        expect_did,
    output logic [3:0]        expect_bid,
    output logic [1:0][4:0]   expect_lid,
    output logic [1:0]        error_clear_toggle,
    output logic              snapshot_toggle,
    output logic              count_clear_toggle,
    input  logic [1:0][4:0]   lane_status,
    input  logic              frame_valid,
    input  logic              sync_req,
    input  logic [1:0][7:0]   lane_errors,
    input  logic [1:0]        overflow,
    input  logic [1:0]        underflow,
    input  logic [1:0][111:0] ilas_config,
    input  logic [1:0][255:0] snapshot_counts,
    input  logic [1:0]        snapshot_done
);

    // Word addresses
    localparam logic [5:0] ADDRESS_LINK_CTRL     = 6'h00;
    localparam logic [5:0] ADDRESS_SYNC_CFG      = 6'h01;
    localparam logic [5:0] ADDRESS_RELEASE_DELAY = 6'h02;
    localparam logic [5:0] ADDRESS_SAMPLE_DELAY  = 6'h03;
    localparam logic [5:0] ADDRESS_EXPECT_ID     = 6'h04;
    localparam logic [5:0] ADDRESS_LINK_STATUS   = 6'h05;
    localparam logic [5:0] ADDRESS_LINK_ERRORS   = 6'h06;
    localparam logic [5:0] ADDRESS_SNAPSHOT      = 6'h07;
    localparam logic [5:0] ADDRESS_COUNT_CLEAR   = 6'h30;

    // Lane error bits that live in the lane receiver
    localparam logic [7:0] LANE_ERROR_BITS = 8'b1001_1111;

    // ------------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------------

    logic bus_store;
    logic write_link_ctrl;
    logic write_sync_cfg;
    logic write_release_delay;
    logic write_sample_delay;
    logic write_expect_id;
    logic write_link_errors;
    logic write_snapshot;
    logic write_count_clear;

    assign bus_store           = bus_request & bus_write;
    assign write_link_ctrl     = bus_store & (bus_address == ADDRESS_LINK_CTRL);
    assign write_sync_cfg      = bus_store & (bus_address == ADDRESS_SYNC_CFG);
    assign write_release_delay = bus_store & (bus_address == ADDRESS_RELEASE_DELAY);
    assign write_sample_delay  = bus_store & (bus_address == ADDRESS_SAMPLE_DELAY);
    assign write_expect_id     = bus_store & (bus_address == ADDRESS_EXPECT_ID);
    assign write_link_errors   = bus_store & (bus_address == ADDRESS_LINK_ERRORS);
    assign write_snapshot      = bus_store & (bus_address == ADDRESS_SNAPSHOT);
    assign write_count_clear   = bus_store & (bus_address == ADDRESS_COUNT_CLEAR);

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_enable    <= 1'b0;
            resync         <= 1'b0;
            report_enable  <= 1'b1;
            datapath_reset <= 1'b0;
            lane_reset     <= 2'b00;
            lane_polarity  <= 2'b00;
            sync_slot      <= 3'd0;
            sync_offset    <= 5'd8;
            release_delay  <= 8'h40;
            sample_delay   <= 8'h00;
            expect_did     <= 8'h00;
            expect_bid     <= 4'h0;
            expect_lid[0]  <= 5'd0;
            expect_lid[1]  <= 5'd1;
        end else begin
            resync <= write_link_ctrl & bus_write_data[1];
            if (write_link_ctrl) begin
                link_enable    <= bus_write_data[0];
                report_enable  <= bus_write_data[2];
                datapath_reset <= bus_write_data[4];
                lane_reset     <= bus_write_data[6:5];
                lane_polarity  <= bus_write_data[9:8];
            end
            if (write_sync_cfg) begin
                sync_slot   <= bus_write_data[2:0];
                sync_offset <= bus_write_data[12:8];
            end
            if (write_release_delay) begin
                release_delay <= bus_write_data[7:0];
            end
            if (write_sample_delay) begin
                sample_delay <= bus_write_data[7:0];
            end
            if (write_expect_id) begin
                expect_did    <= bus_write_data[7:0];
                expect_bid    <= bus_write_data[11:8];
                expect_lid[0] <= bus_write_data[20:16];
                expect_lid[1] <= bus_write_data[28:24];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------

    // The lane flags can only be cleared as a group, by a toggle into the
    // lane, so a 1 in any of a lane's own bits clears all of them.
    logic [1:0] overflow_flag;
    logic [1:0] underflow_flag;
    logic [1:0] clear_overflow;
    logic [1:0] clear_underflow;
    logic [1:0] clear_lane;

    for (genvar lane = 0; lane < 2; lane++) begin : gen_error_clear
        assign clear_overflow[lane]  = write_link_errors & bus_write_data[8 * lane + 5];
        assign clear_underflow[lane] = write_link_errors & bus_write_data[8 * lane + 6];
        assign clear_lane[lane]      = write_link_errors & (|(bus_write_data[8 * lane +: 8] & LANE_ERROR_BITS));
    end

    // A buffer event in the clearing cycle keeps its flag set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_flag      <= 2'b00;
            underflow_flag     <= 2'b00;
            error_clear_toggle <= 2'b00;
        end else begin
            overflow_flag      <= overflow | (overflow_flag & ~clear_overflow);
            underflow_flag     <= underflow | (underflow_flag & ~clear_underflow);
            error_clear_toggle <= error_clear_toggle ^ clear_lane;
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot and clear
    // ------------------------------------------------------------------------

    // A second SNAPSHOT write while one is running is ignored. Two toggles
    // in quick succession could cancel in the lane synchronizer.
    logic [1:0] snapshot_busy;
    logic       snapshot_take;
    logic       count_clear;

    assign snapshot_busy = snapshot_done ^ {2{snapshot_toggle}};
    assign snapshot_take = write_snapshot & bus_write_data[0] & ~(|snapshot_busy);
    assign count_clear   = write_count_clear & bus_write_data[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_toggle    <= 1'b0;
            count_clear_toggle <= 1'b0;
        end else begin
            snapshot_toggle    <= snapshot_toggle ^ snapshot_take;
            count_clear_toggle <= count_clear_toggle ^ count_clear;
        end
    end

    // ------------------------------------------------------------------------
    // Buffer counters 8 and 9
    // ------------------------------------------------------------------------

    logic [1:0][31:0] overflow_snapshot;
    logic [1:0][31:0] underflow_snapshot;

    if (MON_COUNTERS > 8) begin : gen_overflow_counter
        logic [1:0][31:0] overflow_count;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                overflow_count    <= '0;
                overflow_snapshot <= '0;
            end else begin
                for (int lane = 0; lane < 2; lane++) begin
                    if (count_clear) begin
                        overflow_count[lane] <= 32'd0;
                    end else if (overflow[lane] & ~(&overflow_count[lane])) begin
                        overflow_count[lane] <= overflow_count[lane] + 32'd1;
                    end
                    if (snapshot_take) begin
                        overflow_snapshot[lane] <= overflow_count[lane];
                    end
                end
            end
        end
    end else begin : gen_no_overflow_counter
        assign overflow_snapshot = '0;
    end

    if (MON_COUNTERS > 9) begin : gen_underflow_counter
        logic [1:0][31:0] underflow_count;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                underflow_count    <= '0;
                underflow_snapshot <= '0;
            end else begin
                for (int lane = 0; lane < 2; lane++) begin
                    if (count_clear) begin
                        underflow_count[lane] <= 32'd0;
                    end else if (underflow[lane] & ~(&underflow_count[lane])) begin
                        underflow_count[lane] <= underflow_count[lane] + 32'd1;
                    end
                    if (snapshot_take) begin
                        underflow_snapshot[lane] <= underflow_count[lane];
                    end
                end
            end
        end
    end else begin : gen_no_underflow_counter
        assign underflow_snapshot = '0;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // ILAS octets are read only once the lane reports ILAS done, and lane
    // counters only while no snapshot of that lane is running, because both
    // are lane clock registers that are stable only then.
    logic [255:0]          ilas_words;
    logic [1023:0]         counter_words;
    logic [1:0][7:0]       error_value;
    logic [31:0]           ilas_word;
    logic [31:0]           counter_word;
    logic [31:0]           read_value;

    for (genvar lane = 0; lane < 2; lane++) begin : gen_read_lane
        assign ilas_words[128 * lane +: 128] = lane_status[lane][2] ? {16'd0, ilas_config[lane]} : 128'd0;
        assign error_value[lane] = (lane_errors[lane] & LANE_ERROR_BITS)
                                 | {1'b0, underflow_flag[lane], overflow_flag[lane], 5'd0};

        for (genvar index = 0; index < 8; index++) begin : gen_lane_counter
            if (index < MON_COUNTERS) begin : gen_built
                assign counter_words[512 * lane + 32 * index +: 32] = snapshot_busy[lane] ? 32'd0 : snapshot_counts[lane][32 * index +: 32];
            end else begin : gen_absent
                assign counter_words[512 * lane + 32 * index +: 32] = 32'd0;
            end
        end

        assign counter_words[512 * lane + 256 +: 32] = overflow_snapshot[lane];
        assign counter_words[512 * lane + 288 +: 32] = underflow_snapshot[lane];
        assign counter_words[512 * lane + 320 +: 192] = 192'd0;
    end

    assign ilas_word    = ilas_words[{bus_address[2:0], 5'd0} +: 32];
    assign counter_word = counter_words[{bus_address[5], bus_address[3:0], 5'd0} +: 32];

    always_comb begin
        case (bus_address)
            ADDRESS_LINK_CTRL: begin
                read_value = {22'd0, lane_polarity, 1'b0, lane_reset, datapath_reset, 1'b0, report_enable, 1'b0, link_enable};
            end
            ADDRESS_SYNC_CFG: begin
                read_value = {19'd0, sync_offset, 5'd0, sync_slot};
            end
            ADDRESS_RELEASE_DELAY: begin
                read_value = {24'd0, release_delay};
            end
            ADDRESS_SAMPLE_DELAY: begin
                read_value = {24'd0, sample_delay};
            end
            ADDRESS_EXPECT_ID: begin
                read_value = {3'd0, expect_lid[1], 3'd0, expect_lid[0], 4'd0, expect_bid, expect_did};
            end
            ADDRESS_LINK_STATUS: begin
                read_value = {14'd0, sync_req, frame_valid, 3'd0, lane_status[1], 3'd0, lane_status[0]};
            end
            ADDRESS_LINK_ERRORS: begin
                read_value = {16'd0, error_value[1], error_value[0]};
            end
            ADDRESS_SNAPSHOT: begin
                read_value = {31'd0, |snapshot_busy};
            end
            6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: begin
                read_value = ilas_word;
            end
            6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17, 6'h18, 6'h19,
            6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27, 6'h28, 6'h29: begin
                read_value = counter_word;
            end
            default: begin
                read_value = 32'd0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Answer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack   <= bus_request;
            reg_rdata <= (bus_request & ~bus_write) ? read_value : 32'd0;
        end
    end

endmodule
