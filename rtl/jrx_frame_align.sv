// ============================================================================
// jrx_frame_align.sv  Frame boundary from the first ILAS character
// ============================================================================

module jrx_frame_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cs_data,
    input  logic        data_next,
    input  logic        sync_request,
    input  logic [1:0]  control,
    input  logic [1:0]  not_in_table,
    input  logic [15:0] octets,
    output logic        frame_valid,
    output logic        frame_first,
    output logic [1:0]  frame_control,
    output logic [15:0] frame_octets,
    output logic        aligned
);

    // Octet 0 is in octets[15:8] and is flagged in bit 0 of control
    logic [7:0] octet_0;
    logic [7:0] octet_1;

    assign octet_0 = octets[15:8];
    assign octet_1 = octets[7:0];

    // ILAS start search
    logic [1:0] character;
    logic       armed;
    logic       start_now;
    logic       start_next;

    assign character[0] = ~not_in_table[0] & ~(control[0] & (octet_0 == 8'hBC));
    assign character[1] = ~not_in_table[1] & ~(control[1] & (octet_1 == 8'hBC));

    assign armed      = ~aligned & cs_data & data_next & ~sync_request;
    assign start_now  = armed & character[0];
    assign start_next = armed & ~character[0] & character[1];

    // Frame boundary state
    logic       straddle;
    logic       first_pending;
    logic [7:0] held_octet;
    logic       held_control;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned       <= 1'b0;
            straddle      <= 1'b0;
            first_pending <= 1'b0;
            held_octet    <= '0;
            held_control  <= 1'b0;
        end else begin
            aligned       <= (aligned | start_now | start_next) & data_next;
            first_pending <= start_next;
            held_octet    <= octet_1;
            held_control  <= control[1];
            if (start_now || start_next) begin
                straddle <= start_next;
            end
        end
    end

    // Frame register
    logic use_straddle;

    assign use_straddle = aligned & straddle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid   <= 1'b0;
            frame_first   <= 1'b0;
            frame_control <= '0;
            frame_octets  <= '0;
        end else begin
            frame_valid <= (aligned & data_next) | start_now;
            frame_first <= (aligned & data_next & first_pending) | start_now;
            if (use_straddle) begin
                frame_control <= {control[0], held_control};
                frame_octets  <= {held_octet, octet_0};
            end else begin
                frame_control <= control;
                frame_octets  <= octets;
            end
        end
    end

endmodule
