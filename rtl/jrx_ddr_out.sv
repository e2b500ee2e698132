// ============================================================================
// jrx_ddr_out.sv  DDR output cluster and SYNC~ register of one link
// ============================================================================

module jrx_ddr_out (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [2:0]  lmfc_frame,
    input  logic        lmfc_phase,
    input  logic        lmfc_valid,
    input  logic [31:0] frame_data,
    input  logic        frame_valid,
    input  logic        sync_req,
    input  logic        training_enable,
    input  logic [7:0]  training_pattern,
    output logic [31:0] out_data,
    output logic        out_clk,
    output logic        sync_n
);

    // ------------------------------------------------------------------------
    // Counter copy and input pipeline
    // ------------------------------------------------------------------------

    logic [2:0]  copy_frame;
    logic        copy_phase;
    logic        copy_valid;
    logic [31:0] pipe_data;
    logic        pipe_valid;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            copy_frame <= 3'd0;
            copy_phase <= 1'b0;
            copy_valid <= 1'b0;
            pipe_data  <= 32'd0;
            pipe_valid <= 1'b0;
        end else begin
            copy_frame <= lmfc_frame;
            copy_phase <= lmfc_phase;
            copy_valid <= lmfc_valid;
            pipe_data  <= frame_data;
            pipe_valid <= frame_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Word select
    // ------------------------------------------------------------------------

    // Training word k drives bit b with pattern bit (k + b) mod 8, which is
    // the pattern rotated right by k in every byte.
    logic [15:0] pattern_pair;
    logic [7:0]  pattern_word;
    logic [31:0] next_data;

    assign pattern_pair = {training_pattern, training_pattern};
    assign pattern_word = pattern_pair[{1'b0, copy_frame} +: 8];

    always_comb begin
        if (training_enable) begin
            next_data = {4{pattern_word}};
        end else if (pipe_valid) begin
            next_data = pipe_data;
        end else begin
            next_data = 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    // Data loads on the edge that ends phase 0 of the copy and out_clk moves
    // on the edge that ends phase 1, one core period later. out_clk rises for
    // a word loaded in an even frame.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            out_data <= 32'd0;
        end else if (!copy_phase) begin
            out_data <= next_data;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            out_clk <= 1'b0;
        end else if (copy_phase) begin
            out_clk <= ~copy_frame[0];
        end
    end

    // SYNC~
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sync_n <= 1'b0;
        end else begin
            sync_n <= ~sync_req & copy_valid;
        end
    end

endmodule
