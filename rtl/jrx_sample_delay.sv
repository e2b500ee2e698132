// ============================================================================
// jrx_sample_delay.sv  Programmable frame delay and output register
// ============================================================================

module jrx_sample_delay (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  frame,
    input  logic        phase,
    input  logic [7:0]  sample_delay,
    input  logic [31:0] release_data,
    input  logic        release_valid,
    input  logic        clear,
    output logic [31:0] frame_data,
    output logic        frame_valid
);

    // ------------------------------------------------------------------------
    // Memory access
    // ------------------------------------------------------------------------

    // Write on the edge that ends phase 0 at the frame address, read on the
    // next edge at that address less the delay. The delay used for the read
    // is kept for the valid check of the same frame.
    logic        memory_write;
    logic [7:0]  memory_address;
    logic [7:0]  delayed_address;
    logic [7:0]  delay;
    logic [31:0] memory_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_write    <= 1'b0;
            memory_address  <= 8'd0;
            delayed_address <= 8'd0;
            delay           <= 8'd0;
        end else begin
            memory_write   <= phase;
            memory_address <= phase ? frame : delayed_address;
            if (phase) begin
                delayed_address <= frame - sample_delay;
                delay           <= sample_delay;
            end
        end
    end

    jrx_sram_1p256x32 u_memory (
        .clk        (clk),
        .enable     (1'b1),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (release_data),
        .read_data  (memory_data)
    );

    // ------------------------------------------------------------------------
    // Valid
    // ------------------------------------------------------------------------

    // valid_run counts the user data frames written in a row before this
    // one. The frame read back is user data when this frame is and at least
    // delay frames came before it.
    logic [8:0] valid_run;
    logic       read_valid;
    logic       output_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_run    <= 9'd0;
            read_valid   <= 1'b0;
            output_valid <= 1'b0;
        end else if (clear) begin
            valid_run    <= 9'd0;
            read_valid   <= 1'b0;
            output_valid <= 1'b0;
        end else if (!phase) begin
            if (!release_valid) begin
                valid_run <= 9'd0;
            end else if (!valid_run[8]) begin
                valid_run <= valid_run + 9'd1;
            end
            read_valid   <= release_valid & (valid_run >= {1'b0, delay});
            output_valid <= read_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // Loads on the edge that ends phase 0 of the copy, and a clear waits for
    // that edge too, so a frame is always held for two core cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            frame_data  <= 32'd0;
        end else if (!phase) begin
            frame_valid <= output_valid & ~clear;
            frame_data  <= (output_valid & ~clear) ? memory_data : 32'd0;
        end
    end

endmodule
