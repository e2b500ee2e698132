// ============================================================================
// jrx_comma_align.sv  Comma search and code group alignment
// ============================================================================

module jrx_comma_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [19:0] rx_data,
    input  logic        search,
    output logic [9:0]  code_group_0,
    output logic [9:0]  code_group_1
);

    // Window bit k is line bit k + 11 of {rx_data, previous word}. The code
    // group boundary is kept in window bits 0 to 9, so a frame always ends in
    // the newer word and the lane delay does not depend on the bit offset.
    logic [8:0]  previous_tail;
    logic [28:0] window;

    assign window = {rx_data, previous_tail};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_tail <= '0;
        end else begin
            previous_tail <= rx_data[19:11];
        end
    end

    // Comma search over 20 positions
    logic [19:0] comma_hit;
    logic [9:0]  boundary_hit;

    always_comb begin
        for (int position = 0; position < 20; position++) begin
            comma_hit[position] = (window[position +: 7] == 7'b1111100)
                                | (window[position +: 7] == 7'b0000011);
        end
    end

    assign boundary_hit = comma_hit[9:0] | comma_hit[19:10];

    logic       comma_found;
    logic [3:0] comma_offset;

    always_comb begin
        comma_found  = |boundary_hit;
        comma_offset = 4'd0;
        for (int offset = 9; offset >= 0; offset--) begin
            if (boundary_hit[offset]) begin
                comma_offset = 4'(offset);
            end
        end
    end

    // Search result and window
    logic [28:0] window_held;
    logic        comma_found_held;
    logic [3:0]  comma_offset_held;
    logic [3:0]  offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_held       <= '0;
            comma_found_held  <= 1'b0;
            comma_offset_held <= 4'd0;
        end else begin
            window_held       <= window;
            comma_found_held  <= comma_found;
            comma_offset_held <= comma_offset;
        end
    end

    // The word that holds the comma is aligned with its own offset
    logic [3:0]  offset_used;
    logic [19:0] pair;

    assign offset_used = (search && comma_found_held) ? comma_offset_held : offset;

    always_comb begin
        pair = window_held[19:0];
        for (int candidate = 1; candidate < 10; candidate++) begin
            if (offset_used == 4'(candidate)) begin
                pair = window_held[candidate +: 20];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset       <= 4'd0;
            code_group_0 <= '0;
            code_group_1 <= '0;
        end else begin
            offset       <= offset_used;
            code_group_0 <= pair[9:0];
            code_group_1 <= pair[19:10];
        end
    end

endmodule
