// ============================================================================
// jrx_axi_master.sv  AXI4-Lite master for the register bench
// ============================================================================

`timescale 1ns/1ps

module jrx_axi_master (
  input  logic        aclk,
  input  logic        aresetn,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,

  input  logic        checks_on,
  output int          errors
);

  timeunit 1ns;
  timeprecision 1ps;

  // Results other than a response code
  localparam int LOST    = -1;
  localparam int TIMEOUT = -2;

  localparam int WAIT_LIMIT = 4000;

  logic expect_b;
  logic expect_r;
  int   printed;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = 4'hF;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b1;
    expect_b = 1'b0;
    expect_r = 1'b0;
    errors = 0;
    printed = 0;
  end

  function automatic void report(input string text);
    errors++;
    if (printed < 20) $display("ERROR %0.1f ns axi: %s", $realtime, text);
    printed++;
  endfunction

  // ==========================================================================
  // Protocol monitor
  // ==========================================================================

  always @(posedge aclk) begin
    if (checks_on && aresetn === 1'b1) begin
      if (bvalid === 1'b1 && !expect_b && !(awvalid || wvalid)) report("write response with no write waiting for it");
      if (rvalid === 1'b1 && !expect_r && !arvalid) report("read response with no read waiting for it");
      if (awvalid && wvalid && awready !== wready) report("awready and wready not raised together");
      if (bvalid === 1'b1 && !(bresp == 2'b00 || bresp == 2'b10)) report($sformatf("bresp %b is neither OKAY nor SLVERR", bresp));
      if (rvalid === 1'b1 && !(rresp == 2'b00 || rresp == 2'b10)) report($sformatf("rresp %b is neither OKAY nor SLVERR", rresp));
    end
  end

  // An access in flight is lost without a response when aresetn falls.
  always @(negedge aresetn) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    expect_b = 1'b0;
    expect_r = 1'b0;
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // With now set, the request is driven at once (the caller is at a falling
  // aclk edge); otherwise at the next falling edge.
  task automatic write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output int response, output int cycles, input bit now = 0);
    bit address_done;
    bit data_done;
    if (!now) @(negedge aclk);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    response = TIMEOUT;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (aresetn !== 1'b1) begin
        response = LOST;
        return;
      end
      if (awready === 1'b1) address_done = 1;
      if (wready === 1'b1) data_done = 1;
      cycles++;
      if (bvalid === 1'b1) begin
        report($sformatf("write 0x%03h: bvalid before the write was accepted", address));
        response = int'(bresp);
        @(negedge aclk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      @(negedge aclk);
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
      if (cycles > WAIT_LIMIT) begin
        report($sformatf("write 0x%03h not accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end
    expect_b = 1'b1;
    forever begin
      @(posedge aclk);
      if (aresetn !== 1'b1 || !expect_b) begin
        response = LOST;
        return;
      end
      cycles++;
      if (bvalid === 1'b1) begin
        response = int'(bresp);
        @(negedge aclk);
        expect_b = 1'b0;
        return;
      end
      if (cycles > WAIT_LIMIT) begin
        report($sformatf("write 0x%03h has no response", address));
        expect_b = 1'b0;
        return;
      end
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output int response,
                       input bit now = 0);
    int cycles;
    write_strobe(address, data, 4'hF, response, cycles, now);
  endtask

  task automatic read_timed(input logic [11:0] address, output logic [31:0] data, output int response,
                            output int cycles, input bit now = 0);
    if (!now) @(negedge aclk);
    araddr = address;
    arvalid = 1'b1;
    cycles = 0;
    data = 'x;
    response = TIMEOUT;
    forever begin
      @(posedge aclk);
      if (aresetn !== 1'b1) begin
        response = LOST;
        return;
      end
      cycles++;
      if (rvalid === 1'b1) begin
        report($sformatf("read 0x%03h: rvalid before the read was accepted", address));
        response = int'(rresp);
        data = rdata;
        @(negedge aclk);
        arvalid = 1'b0;
        return;
      end
      if (arready === 1'b1) break;
      if (cycles > WAIT_LIMIT) begin
        report($sformatf("read 0x%03h not accepted", address));
        @(negedge aclk);
        arvalid = 1'b0;
        return;
      end
    end
    @(negedge aclk);
    arvalid = 1'b0;
    expect_r = 1'b1;
    forever begin
      @(posedge aclk);
      if (aresetn !== 1'b1 || !expect_r) begin
        response = LOST;
        return;
      end
      cycles++;
      if (rvalid === 1'b1) begin
        response = int'(rresp);
        data = rdata;
        @(negedge aclk);
        expect_r = 1'b0;
        return;
      end
      if (cycles > WAIT_LIMIT) begin
        report($sformatf("read 0x%03h has no response", address));
        expect_r = 1'b0;
        return;
      end
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int response,
                      input bit now = 0);
    int cycles;
    read_timed(address, data, response, cycles, now);
  endtask

  // Write and read presented in the same aclk cycle
  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                input logic [11:0] read_address, output logic [31:0] read_data,
                                output int write_response, output int read_response);
    int write_cycles;
    int read_cycles;
    @(negedge aclk);
    fork
      write_strobe(write_address, write_data, 4'hF, write_response, write_cycles, 1);
      read_timed(read_address, read_data, read_response, read_cycles, 1);
    join
  endtask

endmodule
