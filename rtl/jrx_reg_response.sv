// ============================================================================
// jrx_reg_response.sv  core_clk half of the register handshake
// ============================================================================

module jrx_reg_response (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic request,
    output logic acknowledge,
    output logic busy,
    output logic core_in_reset,
    output logic access_start,
    input  logic access_done
);

    logic       request_seen;
    logic       request_held;
    logic       accessing;
    logic [7:0] reset_stretch;

    // Request synchronizer
    // The reset value of 1 makes the core half wait for a request seen low
    // at the end of the reset stretch. A request raised before the aclk side
    // has seen the reset is then never served, and its SLVERR is exact.
    jrx_sync #(.RESET_VALUE(1'b1)) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // Handshake control
    // A request is taken only when seen high on two edges in a row. A
    // synchronizer stage left holding an old request over a core_clk pause
    // then cannot start an access while the aclk half rewrites the payload.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_held <= 1'b1;
            busy         <= 1'b1;
            accessing    <= 1'b0;
            acknowledge  <= 1'b0;
            access_start <= 1'b0;
        end else begin
            request_held <= request_seen;
            access_start <= 1'b0;

            if (!busy) begin
                if (request_seen && request_held) begin
                    busy         <= 1'b1;
                    accessing    <= 1'b1;
                    access_start <= 1'b1;
                end
            end else if (accessing) begin
                if (access_done) begin
                    accessing   <= 1'b0;
                    acknowledge <= 1'b1;
                end
            end else if (!request_seen && !core_in_reset) begin
                busy        <= 1'b0;
                acknowledge <= 1'b0;
            end
        end
    end

    // Core-in-reset stretch
    // Held for eight core cycles after the reset ends, which is at least
    // four aclk cycles in either mode, so the aclk side always sees it.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_stretch <= '1;
        end else begin
            reset_stretch <= {reset_stretch[6:0], 1'b0};
        end
    end

    assign core_in_reset = reset_stretch[7];

endmodule
