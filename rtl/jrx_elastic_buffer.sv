// ============================================================================
// jrx_elastic_buffer.sv  Lane elastic buffer with fill check
// ============================================================================

module jrx_elastic_buffer (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        toggle_rst_n,
    input  logic        buffer_write,
    input  logic        buffer_first,
    input  logic [15:0] buffer_data,
    input  logic [2:0]  start_slot,
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [15:0] read_data,
    input  logic        clear,
    input  logic [9:0]  fill_start,
    output logic        started,
    output logic        overflow,
    output logic        underflow
);

    // A lane inside the window gives a fill (last written address seen less
    // the address read) from 4 to 252. The write pointer is seen about two
    // frames late, which lowers the fill, so both limits sit two frames low.
    localparam logic signed [9:0] FILL_MINIMUM = 10'sd2;
    localparam logic signed [9:0] FILL_MAXIMUM = 10'sd250;

    // ------------------------------------------------------------------------
    // Write side (lane clock)
    // ------------------------------------------------------------------------

    logic        write_enable;
    logic        write_first;
    logic [7:0]  write_address;
    logic [15:0] write_data;
    logic        first_written;
    logic [7:0]  write_pointer;
    logic        start_toggle;

    // start_slot changes only while the link requests synchronization, long
    // before the first ILAS frame of the next start arrives.
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_enable  <= 1'b0;
            write_first   <= 1'b0;
            write_address <= 8'd0;
            write_data    <= 16'd0;
        end else begin
            write_enable <= buffer_write;
            write_first  <= buffer_write & buffer_first;
            write_data   <= buffer_data;
            if (buffer_write) begin
                write_address <= buffer_first ? {start_slot, 5'd0} : write_address + 8'd1;
            end
        end
    end

    // Pointer and start toggle
    // The toggle follows the pointer by one lane cycle, so the core side
    // never sees the start before the pointer jump has settled.
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= 8'd0;
            first_written <= 1'b0;
        end else begin
            if (write_enable) begin
                write_pointer <= write_address ^ {1'b0, write_address[7:1]};
            end
            first_written <= write_enable & write_first;
        end
    end

    // The toggle keeps its value through a lane soft reset, as the core side
    // does, so that the reset itself is never seen as a start.
    always_ff @(posedge write_clk or negedge toggle_rst_n) begin
        if (!toggle_rst_n) begin
            start_toggle <= 1'b0;
        end else begin
            start_toggle <= start_toggle ^ first_written;
        end
    end

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    jrx_sram_2p256x16 u_memory (
        .write_clk     (write_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------------
    // Pointer synchronization (core clock)
    // ------------------------------------------------------------------------

    logic [7:0] pointer_gray;
    logic [7:0] pointer_binary;
    logic       toggle_synced;

    for (genvar index = 0; index < 8; index++) begin : gen_pointer_sync
        jrx_sync u_sync (
            .clk   (read_clk),
            .rst_n (read_rst_n),
            .d     (write_pointer[index]),
            .q     (pointer_gray[index])
        );
    end

    jrx_sync u_start_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (start_toggle),
        .q     (toggle_synced)
    );

    for (genvar index = 0; index < 8; index++) begin : gen_pointer_binary
        assign pointer_binary[index] = ^pointer_gray[7:index];
    end

    // ------------------------------------------------------------------------
    // Fill check
    // ------------------------------------------------------------------------

    // The fill is kept unwrapped from the SYNC~ release on: it starts at the
    // distance from the read address to the ILAS start address, loses one per
    // frame read and gains what the write pointer has moved since the last
    // frame. A lane that starts later than the window allows therefore shows
    // a negative fill instead of one wrapped by 256.
    logic              toggle_seen;
    logic [7:0]        write_last;
    logic [7:0]        write_counted;
    logic [7:0]        fill_step;
    logic              fill_update;
    logic              step_counted;
    logic              fill_counted;
    logic signed [9:0] fill;
    logic              fill_floor;
    logic              overflow_now;
    logic              underflow_now;
    logic              overflow_level;
    logic              underflow_level;

    assign fill_floor    = fill[9] & ~fill[8];
    assign overflow_now  = fill_counted & ~clear & (fill > FILL_MAXIMUM);
    assign underflow_now = fill_counted & ~clear & (fill < FILL_MINIMUM);

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            toggle_seen <= 1'b0;
            write_last  <= 8'd0;
            started     <= 1'b0;
        end else begin
            toggle_seen <= toggle_synced;
            write_last  <= pointer_binary;
            if (clear) begin
                started <= 1'b0;
            end else if (toggle_synced != toggle_seen) begin
                started <= 1'b1;
            end
        end
    end

    // Step per frame, pointer movement less one, as a signed octet. The
    // pointer moves about one address per frame, far inside its range.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            fill_step     <= 8'd0;
            write_counted <= 8'd0;
            step_counted  <= 1'b0;
            fill_update   <= 1'b0;
        end else begin
            fill_update <= read_enable;
            if (clear) begin
                fill_step     <= 8'd0;
                write_counted <= {start_slot, 5'd0};
                step_counted  <= 1'b0;
            end else if (read_enable) begin
                step_counted <= started;
                if (started) begin
                    fill_step     <= write_last + ~write_counted;
                    write_counted <= write_last;
                end else begin
                    fill_step <= 8'hFF;
                end
            end
        end
    end

    // The fill stops far below the window, where it is an underflow anyway.
    // Checks start with the first fill that contains the write pointer.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            fill         <= 10'sd0;
            fill_counted <= 1'b0;
        end else if (clear) begin
            fill         <= fill_start;
            fill_counted <= 1'b0;
        end else if (fill_update) begin
            fill_counted <= step_counted;
            if (!fill_floor) begin
                fill <= fill + {{2{fill_step[7]}}, fill_step};
            end
        end
    end

    // One event per stretch outside the window
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            overflow_level  <= 1'b0;
            underflow_level <= 1'b0;
            overflow        <= 1'b0;
            underflow       <= 1'b0;
        end else begin
            overflow_level  <= overflow_now;
            underflow_level <= underflow_now;
            overflow        <= overflow_now & ~overflow_level;
            underflow       <= underflow_now & ~underflow_level;
        end
    end

endmodule
