// ============================================================================
// jrx_regif.sv  AXI4-Lite register interface of the top level
// ============================================================================

module jrx_regif (
    input  logic         aclk,
    input  logic         aresetn,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    // Accesses are whole words, so the byte offset and the strobes are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   s_axi_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         clock_select,
    input  logic         clock_active,
    input  logic         clock_switching,
    input  logic         core_clk,
    input  logic         core_rst_n,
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

    logic        axi_rst_n;
    logic        chip_rst_n;
    logic        core_running;
    logic        core_in_reset;
    logic        core_in_reset_seen;
    logic        stale_pending;
    logic        timeout_event;
    logic        access_start;
    logic        access_write;
    logic [8:0]  access_address;
    logic [31:0] access_wdata;
    logic        access_capture;
    logic        access_done;
    logic        access_error;
    logic        request;
    logic        request_write;
    logic [8:0]  request_address;
    logic [31:0] request_wdata;
    logic        acknowledge;
    logic        core_busy;
    logic        core_start;
    logic        core_done;
    logic        response_error;
    logic [31:0] response_data;

    // Reset synchronizers
    jrx_reset_sync u_axi_reset (
        .clk       (aclk),
        .rst_n     (aresetn),
        .test_mode (test_mode),
        .rst_n_out (axi_rst_n)
    );

    // The chip reset copy on aclk clears only CLOCK_SELECT and the request
    // payload, so an aresetn alone never moves core_clk under running links.
    jrx_reset_sync u_chip_reset (
        .clk       (aclk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (chip_rst_n)
    );

    // AXI4-Lite slave and aclk registers
    jrx_axi_slave u_axi_slave (
        .aclk            (aclk),
        .axi_rst_n       (axi_rst_n),
        .chip_rst_n      (chip_rst_n),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr[11:2]),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr[11:2]),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .clock_select    (clock_select),
        .clock_active    (clock_active),
        .clock_switching (clock_switching),
        .core_running    (core_running),
        .core_in_reset   (core_in_reset_seen),
        .stale_pending   (stale_pending),
        .timeout_event   (timeout_event),
        .access_start    (access_start),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_wdata    (access_wdata),
        .access_capture  (access_capture),
        .access_rdata    (response_data),
        .access_done     (access_done),
        .access_error    (access_error)
    );

    // Handshake, aclk half
    jrx_reg_request u_request (
        .aclk               (aclk),
        .axi_rst_n          (axi_rst_n),
        .chip_rst_n         (chip_rst_n),
        .access_start       (access_start),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_wdata       (access_wdata),
        .access_capture     (access_capture),
        .access_done        (access_done),
        .access_error       (access_error),
        .core_running       (core_running),
        .core_in_reset_seen (core_in_reset_seen),
        .stale_pending      (stale_pending),
        .timeout_event      (timeout_event),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .acknowledge        (acknowledge),
        .core_busy          (core_busy),
        .core_in_reset      (core_in_reset),
        .response_error     (response_error)
    );

    // Core clock activity
    jrx_clock_monitor u_clock_monitor (
        .aclk         (aclk),
        .axi_rst_n    (axi_rst_n),
        .aresetn      (aresetn),
        .test_mode    (test_mode),
        .core_clk     (core_clk),
        .core_running (core_running)
    );

    // Handshake, core half
    jrx_reg_response u_response (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .request       (request),
        .acknowledge   (acknowledge),
        .busy          (core_busy),
        .core_in_reset (core_in_reset),
        .access_start  (core_start),
        .access_done   (core_done)
    );

    // Core registers and link register bus
    jrx_core_regs u_core_regs (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .access_start       (core_start),
        .access_write       (request_write),
        .access_address     (request_address),
        .access_wdata       (request_wdata),
        .access_done        (core_done),
        .access_error       (response_error),
        .access_rdata       (response_data),
        .sysref_arm         (sysref_arm),
        .sysref_captured    (sysref_captured),
        .sysref_phase_error (sysref_phase_error),
        .sysref_edges       (sysref_edges),
        .training_enable    (training_enable),
        .training_pattern   (training_pattern),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata)
    );

endmodule
