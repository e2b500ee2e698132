// ============================================================================
// jrx_sysref.sv  SYSREF capture, phase check and multiframe counter
// ============================================================================

module jrx_sysref (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       sysref,
    input  logic       arm,
    input  logic       switch_done,
    output logic [7:0] lmfc_frame,
    output logic       lmfc_phase,
    output logic       lmfc_valid,
    output logic       phase_error,
    output logic [7:0] edge_count
);

    // ------------------------------------------------------------------------
    // Capture and edge detection
    // ------------------------------------------------------------------------

    // sysref_sample is the pin's capture register and has no logic in front
    logic sysref_sample;
    logic sysref_previous;
    logic sysref_edge;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sysref_sample   <= 1'b0;
            sysref_previous <= 1'b0;
            sysref_edge     <= 1'b0;
        end else begin
            sysref_sample   <= sysref;
            sysref_previous <= sysref_sample;
            sysref_edge     <= sysref_sample & ~sysref_previous;
        end
    end

    // ------------------------------------------------------------------------
    // Multiframe counter
    // ------------------------------------------------------------------------

    // An edge sampled at E sets sysref_edge at E + 1. An aligning edge then
    // loads frame 255, phase 0 at E + 2, so the counter shows frame 0,
    // phase 0 at E + 4. A checked edge is in phase when the counter would get
    // there by itself, that is when it shows frame 30 (mod 32), phase 1 at
    // E + 1.
    logic in_phase;
    logic align;

    assign in_phase = lmfc_phase & (lmfc_frame[4:0] == 5'd30);
    assign align    = sysref_edge & ~lmfc_valid;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lmfc_frame <= 8'd0;
            lmfc_phase <= 1'b0;
        end else if (align) begin
            lmfc_frame <= 8'd255;
            lmfc_phase <= 1'b0;
        end else begin
            lmfc_frame <= lmfc_frame + {7'd0, lmfc_phase};
            lmfc_phase <= ~lmfc_phase;
        end
    end

    // ------------------------------------------------------------------------
    // Arming and check
    // ------------------------------------------------------------------------

    // An arm request in the cycle that acts on an edge wins, so the counter
    // is armed again after that edge.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lmfc_valid  <= 1'b0;
            phase_error <= 1'b0;
        end else begin
            lmfc_valid  <= ~(arm | switch_done) & (lmfc_valid | sysref_edge);
            phase_error <= sysref_edge & lmfc_valid & ~in_phase;
        end
    end

    // Edge count
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            edge_count <= 8'd0;
        end else if (sysref_edge && edge_count != 8'd255) begin
            edge_count <= edge_count + 8'd1;
        end
    end

endmodule
