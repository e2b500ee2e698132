// ============================================================================
// jrx_cgs.sv  Code group synchronization state machine
// ============================================================================

module jrx_cgs (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       restart,
    input  logic [1:0] comma,
    input  logic [1:0] invalid,
    output logic       cs_init,
    output logic       cs_data,
    output logic       data_next,
    output logic [1:0] checked,
    output logic       sync_error
);

    typedef enum logic [1:0] {
        CS_INIT  = 2'd0,
        CS_CHECK = 2'd1,
        CS_DATA  = 2'd2
    } state_t;

    // count holds the K28.5 count in CS_CHECK and the error count in CS_DATA
    typedef struct packed {
        state_t     state;
        logic [1:0] count;
        logic [1:0] valid_run;
    } sync_t;

    typedef struct packed {
        sync_t sync;
        logic  lost;
    } step_t;

    localparam sync_t SYNC_RESET = {CS_INIT, 2'd0, 2'd0};

    function automatic step_t step(input sync_t current, input logic is_comma,
                                   input logic is_invalid);
        step_t result;
        result.sync = current;
        result.lost = 1'b0;
        case (current.state)
            CS_INIT: begin
                if (is_comma) begin
                    result.sync.state = CS_CHECK;
                    result.sync.count = 2'd1;
                end
            end
            CS_CHECK: begin
                if (!is_comma) begin
                    result.sync.state = CS_INIT;
                    result.sync.count = 2'd0;
                end else if (current.count == 2'd3) begin
                    result.sync.state     = CS_DATA;
                    result.sync.count     = 2'd0;
                    result.sync.valid_run = 2'd0;
                end else begin
                    result.sync.count = current.count + 2'd1;
                end
            end
            default: begin
                if (is_invalid) begin
                    result.sync.valid_run = 2'd0;
                    if (current.count == 2'd2) begin
                        result.sync.state = CS_INIT;
                        result.sync.count = 2'd0;
                        result.lost       = 1'b1;
                    end else begin
                        result.sync.count = current.count + 2'd1;
                    end
                end else if (current.valid_run == 2'd3) begin
                    result.sync.valid_run = 2'd0;
                    if (current.count != 2'd0) begin
                        result.sync.count = current.count - 2'd1;
                    end
                end else begin
                    result.sync.valid_run = current.valid_run + 2'd1;
                end
            end
        endcase
        return result;
    endfunction

    // Octet 0 goes first on the line
    sync_t current;
    step_t after_first;
    step_t after_second;
    sync_t next;

    always_comb begin
        after_first  = step(current, comma[0], invalid[0]);
        after_second = step(after_first.sync, comma[1], invalid[1]);
        next         = restart ? SYNC_RESET : after_second.sync;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current <= SYNC_RESET;
        end else begin
            current <= next;
        end
    end

    // CS_DATA is the only state with bit 1 set, so cs_data comes straight
    // from a flip-flop for the link's synchronizer
    assign cs_init    = current.state == CS_INIT;
    assign cs_data    = current.state[1];
    assign data_next  = next.state == CS_DATA;
    // Disparity and not-in-table errors count in CS_DATA only. In CS_CHECK
    // such a code group just ends the check, so a false comma in leftover
    // user data after a request adds no errors.
    assign checked    = {after_first.sync.state == CS_DATA, current.state == CS_DATA};
    assign sync_error = ~restart & (after_first.lost | after_second.lost);

endmodule
