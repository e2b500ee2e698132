// ============================================================================
// jrx_axi_slave.sv  AXI4-Lite slave and aclk registers
// ============================================================================

module jrx_axi_slave (
    input  logic        aclk,
    input  logic        axi_rst_n,
    input  logic        chip_rst_n,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:2] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:2] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        clock_select,
    input  logic        clock_active,
    input  logic        clock_switching,
    input  logic        core_running,
    input  logic        core_in_reset,
    input  logic        stale_pending,
    input  logic        timeout_event,

    output logic        access_start,
    output logic        access_write,
    output logic [8:0]  access_address,
    output logic [31:0] access_wdata,
    input  logic        access_capture,
    input  logic [31:0] access_rdata,
    input  logic        access_done,
    input  logic        access_error
);

    localparam logic [31:0] IDENTIFICATION = 32'h4A52_5801;

    typedef enum logic [2:0] {
        IDLE,
        ACCEPT,
        EXECUTE,
        WAIT_CORE,
        RESPOND
    } state_t;

    state_t      state;
    logic        write_ready;
    logic        read_ready;
    logic        hold_core;
    logic        write_to_core;
    logic        read_to_core;
    logic        write_go;
    logic        read_go;
    logic [11:2] address;
    logic [5:0]  word;
    logic        aclk_mapped;
    logic        core_mapped;
    logic        link_mapped;
    logic        handshake_mapped;
    logic        register_write;
    logic [31:0] aclk_read_data;
    logic        slave_error;
    logic        active_seen;
    logic        switching_seen;
    logic        timeout_seen;
    logic [31:0] scratch;

    // Clock multiplexer status
    jrx_sync u_active_sync (
        .clk   (aclk),
        .rst_n (axi_rst_n),
        .d     (clock_active),
        .q     (active_seen)
    );

    jrx_sync u_switching_sync (
        .clk   (aclk),
        .rst_n (axi_rst_n),
        .d     (clock_switching),
        .q     (switching_seen)
    );

    // Ready decision
    // Core and link addresses wait while the core domain is in reset, but
    // only while core_clk runs, because a stopped clock freezes that status.
    assign hold_core     = core_in_reset & core_running;
    assign write_to_core = (s_axi_awaddr[11:8] == 4'h1) | (s_axi_awaddr[11:10] == 2'b01);
    assign read_to_core  = (s_axi_araddr[11:8] == 4'h1) | (s_axi_araddr[11:10] == 2'b01);
    assign write_go      = (state == IDLE) & s_axi_awvalid & s_axi_wvalid & ~(hold_core & write_to_core);
    assign read_go       = (state == IDLE) & s_axi_arvalid & ~(hold_core & read_to_core) & ~write_go;

    // Address decode
    assign word             = address[7:2];
    assign aclk_mapped      = (address[11:8] == 4'h0) & (word <= 6'd4);
    assign core_mapped      = (address[11:4] == 8'h10);
    assign link_mapped      = (address[11:10] == 2'b01)
                            & ((word <= 6'd25) | ((word >= 6'd32) & (word <= 6'd41)) | (word == 6'd48));
    assign handshake_mapped = core_mapped | link_mapped;
    assign register_write   = (state == EXECUTE) & access_write & aclk_mapped;
    assign access_start     = (state == EXECUTE) & handshake_mapped;
    assign access_address   = address[10:2];

    // Transfer control
    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            state        <= IDLE;
            write_ready  <= 1'b0;
            read_ready   <= 1'b0;
            access_write <= 1'b0;
            address      <= '0;
            access_wdata <= '0;
            slave_error  <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rdata  <= '0;
        end else begin
            write_ready <= write_go;
            read_ready  <= read_go;

            case (state)
                IDLE: begin
                    if (write_go || read_go) begin
                        state <= ACCEPT;
                    end
                end

                ACCEPT: begin
                    access_write <= write_ready;
                    address      <= write_ready ? s_axi_awaddr : s_axi_araddr;
                    if (write_ready) begin
                        access_wdata <= s_axi_wdata;
                    end
                    state <= EXECUTE;
                end

                EXECUTE: begin
                    if (handshake_mapped) begin
                        state <= WAIT_CORE;
                    end else begin
                        s_axi_rdata  <= aclk_mapped ? aclk_read_data : '0;
                        slave_error  <= ~aclk_mapped;
                        s_axi_bvalid <= access_write;
                        s_axi_rvalid <= ~access_write;
                        state        <= RESPOND;
                    end
                end

                WAIT_CORE: begin
                    if (access_capture) begin
                        s_axi_rdata <= access_rdata;
                    end
                    if (access_done) begin
                        if (access_error) begin
                            s_axi_rdata <= '0;
                        end
                        slave_error  <= access_error;
                        s_axi_bvalid <= access_write;
                        s_axi_rvalid <= ~access_write;
                        state        <= RESPOND;
                    end
                end

                RESPOND: begin
                    if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
                        s_axi_bvalid <= 1'b0;
                        s_axi_rvalid <= 1'b0;
                        state        <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;
    assign s_axi_arready = read_ready;
    assign s_axi_bresp   = {slave_error, 1'b0};
    assign s_axi_rresp   = {slave_error, 1'b0};

    // Read multiplexer
    always_comb begin
        case (word)
            6'd0:    aclk_read_data = IDENTIFICATION;
            6'd1:    aclk_read_data = {31'd0, clock_select};
            6'd2:    aclk_read_data = {28'd0, switching_seen, core_in_reset, core_running, active_seen};
            6'd3:    aclk_read_data = {30'd0, stale_pending, timeout_seen};
            6'd4:    aclk_read_data = scratch;
            default: aclk_read_data = '0;
        endcase
    end

    // CLOCK_SELECT
    always_ff @(posedge aclk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            clock_select <= 1'b0;
        end else if (register_write && word == 6'd1) begin
            clock_select <= access_wdata[0];
        end
    end

    // ACCESS_STATUS and SCRATCH
    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            timeout_seen <= 1'b0;
            scratch      <= '0;
        end else begin
            if (timeout_event) begin
                timeout_seen <= 1'b1;
            end else if (register_write && word == 6'd3 && access_wdata[0]) begin
                timeout_seen <= 1'b0;
            end

            if (register_write && word == 6'd4) begin
                scratch <= access_wdata;
            end
        end
    end

endmodule
