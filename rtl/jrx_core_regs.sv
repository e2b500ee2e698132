// ============================================================================
// jrx_core_regs.sv  Top core registers and link register bus
// ============================================================================

module jrx_core_regs (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         access_start,
    input  logic         access_write,
    input  logic [8:0]   access_address,
    input  logic [31:0]  access_wdata,
    output logic         access_done,
    output logic         access_error,
    output logic [31:0]  access_rdata,

    output logic         sysref_arm,
    input  logic         sysref_captured,
    input  logic         sysref_phase_error,
    input  logic [7:0]   sysref_edges,
    output logic [3:0]   training_enable,
    output logic [7:0]   training_pattern,

    output logic [3:0]   reg_req,
    output logic         reg_write,
    output logic [5:0]   reg_addr,
    output logic [31:0]  reg_wdata,
    input  logic [3:0]   reg_ack,
    input  logic [127:0] reg_rdata
);

    // Counted from zero in the reg_req cycle, so a link silent for 16 cycles
    // gets SLVERR
    localparam logic [3:0] LINK_WAIT_LIMIT = 4'd15;

    logic        top_access;
    logic        top_write;
    logic        link_access;
    logic [1:0]  word;
    logic [3:0]  link_select;
    logic [31:0] top_read_data;
    logic        phase_error;
    logic [3:0]  return_ack;
    logic [31:0] return_data;
    logic [3:0]  link_pending;
    logic [3:0]  link_wait;
    logic        link_answer;
    logic        link_expired;

    // Access decode
    // Address bit 8 is byte address bit 10, which is set for the link
    // blocks at 0x400 to 0x7FF and clear for the top registers at 0x100.
    assign top_access  = access_start & ~access_address[8];
    assign top_write   = top_access & access_write;
    assign link_access = access_start & access_address[8];
    assign word        = access_address[1:0];
    assign link_select = 4'b0001 << access_address[7:6];

    // Top registers
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sysref_arm       <= 1'b0;
            phase_error      <= 1'b0;
            training_enable  <= '0;
            training_pattern <= 8'h35;
        end else begin
            sysref_arm <= top_write & (word == 2'd0) & access_wdata[0];

            if (sysref_phase_error) begin
                phase_error <= 1'b1;
            end else if (top_write && word == 2'd1 && access_wdata[1]) begin
                phase_error <= 1'b0;
            end

            if (top_write && word == 2'd2) begin
                training_enable <= access_wdata[3:0];
            end

            if (top_write && word == 2'd3) begin
                training_pattern <= access_wdata[7:0];
            end
        end
    end

    // Read multiplexer
    always_comb begin
        case (word)
            2'd0:    top_read_data = '0;
            2'd1:    top_read_data = {16'd0, sysref_edges, 6'd0, phase_error, sysref_captured};
            2'd2:    top_read_data = {28'd0, training_enable};
            default: top_read_data = {24'd0, training_pattern};
        endcase
    end

    // Link register bus
    // Outputs and returned data are registered at this end because the
    // farthest link is about 3.6 mm away.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_req     <= '0;
            reg_write   <= 1'b0;
            reg_addr    <= '0;
            reg_wdata   <= '0;
            return_ack  <= '0;
            return_data <= '0;
        end else begin
            reg_req <= link_access ? link_select : 4'b0000;
            if (link_access) begin
                reg_write <= access_write;
                reg_addr  <= access_address[5:0];
                reg_wdata <= access_wdata;
            end

            // Links drive zero read data when not acknowledging
            return_ack  <= reg_ack;
            return_data <= reg_rdata[31:0] | reg_rdata[63:32] | reg_rdata[95:64] | reg_rdata[127:96];
        end
    end

    // Link answer and timeout
    assign link_answer  = |(return_ack & link_pending);
    assign link_expired = (link_pending != 4'b0000) & ~link_answer & (link_wait == LINK_WAIT_LIMIT);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            link_pending <= '0;
            link_wait    <= '0;
        end else begin
            if (link_access) begin
                link_pending <= link_select;
                link_wait    <= '0;
            end else if (link_answer || link_expired) begin
                link_pending <= '0;
            end else if (link_pending != 4'b0000) begin
                link_wait <= link_wait + 4'd1;
            end
        end
    end

    // Access result
    // Result and error are held until the next access, because the aclk
    // half samples them while the acknowledge is high.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_done  <= 1'b0;
            access_error <= 1'b0;
            access_rdata <= '0;
        end else begin
            access_done <= top_access | link_answer | link_expired;

            if (top_access || link_answer) begin
                access_error <= 1'b0;
            end else if (link_expired) begin
                access_error <= 1'b1;
            end

            if (top_access && !access_write) begin
                access_rdata <= top_read_data;
            end else if (link_answer) begin
                access_rdata <= return_data;
            end
        end
    end

endmodule
