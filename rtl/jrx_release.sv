// ============================================================================
// jrx_release.sv  Buffer read address and user data start
// ============================================================================

module jrx_release (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] frame,
    input  logic       phase,
    input  logic [7:0] release_delay,
    input  logic [4:0] sync_offset,
    input  logic [2:0] start_slot,
    input  logic       clear,
    input  logic [1:0] lane_started,
    output logic       read_enable,
    output logic [7:0] read_address,
    output logic [9:0] fill_start,
    output logic       release_valid
);

    // ------------------------------------------------------------------------
    // Read address
    // ------------------------------------------------------------------------

    // The address is formed in phase 1 of the frame before, so the buffers
    // read frame A on the edge that ends phase 0 of frame A + RELEASE_DELAY.
    logic [7:0] release_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_offset <= 8'd0;
            read_enable    <= 1'b0;
            read_address   <= 8'd0;
        end else begin
            release_offset <= release_delay - 8'd1;
            read_enable    <= phase;
            if (phase) begin
                read_address <= frame - release_offset;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill at the SYNC~ release
    // ------------------------------------------------------------------------

    // At the release edge the read address lies RELEASE_DELAY frames before
    // slot * 32 + offset, which is 32 - offset frames before the ILAS start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_start <= 10'd0;
        end else begin
            fill_start <= {2'd0, release_delay} + (10'd32 - {5'd0, sync_offset});
        end
    end

    // ------------------------------------------------------------------------
    // User data start
    // ------------------------------------------------------------------------

    // User data starts four multiframes after the ILAS start address, which
    // inverts the top bit of the slot.
    logic [7:0] first_address;
    logic       first_read;
    logic       lap_pending;

    assign first_address = {start_slot ^ 3'b100, 5'd0};
    assign first_read    = read_enable & (read_address == first_address);

    // The first user frame is read fill_start + 128 frames after the SYNC~
    // release. Beyond 256 frames the read address passes the first address
    // once before that frame is written, so that pass is skipped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            lap_pending   <= 1'b0;
        end else if (clear) begin
            release_valid <= 1'b0;
            lap_pending   <= fill_start > 10'd128;
        end else if (first_read) begin
            lap_pending <= 1'b0;
            if (!lap_pending && (&lane_started)) begin
                release_valid <= 1'b1;
            end
        end
    end

endmodule
