// ============================================================================
// jrx_descrambler.sv  Alignment character replacement and descrambler
// ============================================================================

module jrx_descrambler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_valid,
    input  logic        frame_first,
    input  logic        user_data,
    input  logic        last_frame,
    input  logic [1:0]  frame_control,
    input  logic [15:0] frame_octets,
    output logic [1:0]  unexpected_control,
    output logic        replaced,
    output logic        buffer_write,
    output logic        buffer_first,
    output logic [15:0] buffer_data
);

    // Alignment characters
    logic [7:0]  octet_1;
    logic        keep_octet_1;
    logic [1:0]  dropped;
    logic [15:0] scrambled;

    assign octet_1      = frame_octets[7:0];
    assign keep_octet_1 = (octet_1 == 8'hFC) | (last_frame & (octet_1 == 8'h7C));
    assign dropped      = {frame_control[1] & ~keep_octet_1, frame_control[0]};

    assign scrambled[15:8] = dropped[0] ? 8'h00 : frame_octets[15:8];
    assign scrambled[7:0]  = dropped[1] ? 8'h00 : octet_1;

    assign unexpected_control = user_data ? dropped : 2'b00;
    assign replaced           = user_data & frame_control[1] & keep_octet_1;

    // Descrambler 1 + x^14 + x^15, bit 15 first. The state holds the last
    // 15 received bits and is zero until the first user data frame.
    logic [14:0] state;
    logic [30:0] history;
    logic [15:0] plain;

    assign history = {state, scrambled};

    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            plain[bit_index] = history[bit_index]
                             ^ history[bit_index + 14]
                             ^ history[bit_index + 15];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= '0;
        end else if (user_data) begin
            state <= scrambled[14:0];
        end else begin
            state <= '0;
        end
    end

    // Buffer write port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 1'b0;
            buffer_first <= 1'b0;
            buffer_data  <= '0;
        end else begin
            buffer_write <= frame_valid;
            buffer_first <= frame_first;
            buffer_data  <= user_data ? plain : frame_octets;
        end
    end

endmodule
