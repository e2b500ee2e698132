// ============================================================================
// jrx_counter_pipe.sv  Multiframe counter distribution to the four links
// ============================================================================

module jrx_counter_pipe (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [7:0]  lmfc_frame,
    input  logic        lmfc_phase,
    input  logic        lmfc_valid,
    output logic [31:0] link_frame,
    output logic [3:0]  link_phase,
    output logic [3:0]  link_valid
);

    // Trunk register beside the counter
    logic [7:0] trunk_frame;
    logic       trunk_phase;
    logic       trunk_valid;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            trunk_frame <= 8'd0;
            trunk_phase <= 1'b0;
            trunk_valid <= 1'b0;
        end else begin
            trunk_frame <= lmfc_frame;
            trunk_phase <= lmfc_phase;
            trunk_valid <= lmfc_valid;
        end
    end

    // Branch register of each link, feeding its partition and DDR cluster.
    // The four copies hold equal values, so each is kept to stop synthesis
    // from merging them into one register far from three of the links.
    for (genvar link = 0; link < 4; link++) begin : g_branch
        (* keep *)
        always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                link_frame[8*link +: 8] <= 8'd0;
                link_phase[link]        <= 1'b0;
                link_valid[link]        <= 1'b0;
            end else begin
                link_frame[8*link +: 8] <= trunk_frame;
                link_phase[link]        <= trunk_phase;
                link_valid[link]        <= trunk_valid;
            end
        end
    end

endmodule
