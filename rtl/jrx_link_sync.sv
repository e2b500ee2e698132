// ============================================================================
// jrx_link_sync.sv  SYNC~ request, release slot and error reports
// ============================================================================

module jrx_link_sync (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] frame,
    input  logic       phase,
    input  logic       counter_valid,
    input  logic       link_enable,
    input  logic       resync,
    input  logic       datapath_reset,
    input  logic [1:0] lane_in_data,
    input  logic [1:0] report_toggle,
    input  logic       report_enable,
    input  logic [2:0] slot,
    input  logic [4:0] offset,
    output logic       sync_request,
    output logic       sync_req,
    output logic [2:0] start_slot
);

    // The request lasts HOLD_CYCLES + 1 = 24 core cycles (12 frames) after its
    // last cause, longer than the 9.5 frames (5 frames and 9 octets) that a
    // transmitter may take to recognize it
    localparam logic [4:0] HOLD_CYCLES   = 5'd23;
    localparam logic [3:0] REPORT_CYCLES = 4'd8;

    // ------------------------------------------------------------------------
    // Synchronization request
    // ------------------------------------------------------------------------

    logic       blocked;
    logic       at_slot;
    logic       request_next;
    logic [4:0] hold_count;

    assign blocked = ~link_enable
                   | ~counter_valid
                   | ~lane_in_data[0]
                   | ~lane_in_data[1]
                   | resync
                   | datapath_reset;

    assign at_slot = (frame == {slot, offset}) & ~phase;

    assign request_next = blocked
                        | (hold_count != 5'd0)
                        | (sync_request & ~at_slot);

    // The hold count reloads while any cause is present, so a lane that
    // leaves CS_DATA in answer to the request restarts the 12 frames.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= HOLD_CYCLES;
        end else if (blocked) begin
            hold_count <= HOLD_CYCLES;
        end else if (hold_count != 5'd0) begin
            hold_count <= hold_count - 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Error reports
    // ------------------------------------------------------------------------

    // Count 8 to 5 holds SYNC~ low, 4 to 1 are the two quiet frames after it
    logic [1:0] report_seen;
    logic       report_event;
    logic       report_pending;
    logic       report_start;
    logic [3:0] report_count;
    logic [3:0] report_count_next;
    logic       report_active_next;

    assign report_event = (report_toggle != report_seen)
                        & report_enable
                        & ~sync_request
                        & (report_count == 4'd0);

    assign report_start = (report_pending | report_event) & ~phase;

    always_comb begin
        if (sync_request) begin
            report_count_next = 4'd0;
        end else if (report_start) begin
            report_count_next = REPORT_CYCLES;
        end else if (report_count != 4'd0) begin
            report_count_next = report_count - 4'd1;
        end else begin
            report_count_next = report_count;
        end
    end

    assign report_active_next = report_count_next > 4'd4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_seen    <= 2'b00;
            report_pending <= 1'b0;
            report_count   <= 4'd0;
        end else begin
            report_seen    <= report_toggle;
            report_pending <= ~sync_request & ~report_start & (report_pending | report_event);
            report_count   <= report_count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_request <= 1'b1;
            sync_req     <= 1'b1;
            start_slot   <= 3'd1;
        end else begin
            sync_request <= request_next;
            sync_req     <= request_next | report_active_next;
            if (sync_request) begin
                start_slot <= slot + 3'd1;
            end
        end
    end

endmodule
