// ============================================================================
// jrx_model_cases_tb.sv  Directed runs for the model counterexamples
// ============================================================================

`timescale 1ns/1ps

module jrx_model_cases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] CLOCK_SELECT = 12'h004;
  localparam logic [11:0] CLOCK_STATUS = 12'h008;
  localparam logic [11:0] SYSREF_CTRL  = 12'h100;

  localparam int LINK_CTRL     = 'h00;
  localparam int SYNC_CFG      = 'h04;
  localparam int RELEASE_DELAY = 'h08;
  localparam int EXPECT_ID     = 'h10;
  localparam int LINK_STATUS   = 'h14;
  localparam int LINK_ERRORS   = 'h18;

  localparam logic [31:0] LINK_ENABLE    = 32'h0000_0005;
  localparam logic [31:0] LINK_RESYNC    = 32'h0000_0007;
  localparam logic [31:0] LINK_UP_STATUS = 32'h0001_1F1F;

  // LINK_ERRORS and LINK_STATUS bits of one lane
  localparam int NOT_IN_TABLE  = 1;
  localparam int OVERFLOW      = 5;
  localparam int UNDERFLOW     = 6;
  localparam int ILAS_SEQUENCE = 7;
  localparam int ILAS_DONE     = 2;
  localparam int STARTED       = 4;

  localparam int OKAY      = 0;
  localparam int TX_CGS    = 0;
  localparam int CHECK_RUN = 3;

  // Frames from the transmitter's word to the buffer's write port: the top's
  // capture register and the five stages of the lane receiver (specification,
  // sections 3.1 and 3.6)
  localparam real WRITE_PIPELINE = 6.0;

  function automatic logic [11:0] link_register(input int link, input int offset);
    return 12'(12'h400 + 12'h100 * link + offset);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_a;
  real  period_b;
  real  period_aclk;
  logic dev_clk_a;
  logic dev_clk_b;
  logic aclk;
  logic [7:0] rx_clk;

  initial begin
    period_a = 7.272;
    period_b = 10.0;
    period_aclk = 14.545;
    void'($value$plusargs("period_ns=%f", period_a));
    dev_clk_a = 1'b0;
    forever #(period_a / 2.0) dev_clk_a = ~dev_clk_a;
  end

  initial begin
    dev_clk_b = 1'b0;
    #2.345;
    forever #(period_b / 2.0) dev_clk_b = ~dev_clk_b;
  end

  initial begin
    aclk = 1'b0;
    #1.1;
    forever #(period_aclk / 2.0) aclk = ~aclk;
  end

  // Lane clocks at the frame rate of the mode in effect
  // A lane clock rises at rx_phase + 2k half periods. A new phase takes
  // effect at the next edge, and no pulse is made shorter than 0.4 of a half
  // period, so a lane can be moved while its link is held.
  int  phy_mode;
  real rx_phase [8];

  initial phy_mode = 0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      real half;
      real last_edge;
      real next_edge;
      real step;
      rx_phase[lane] = 0.37 + 1.713 * lane;
      rx_clk[lane] = 1'b0;
      last_edge = 0.0;
      forever begin
        half = (phy_mode == 1) ? period_b : period_a;
        step = $floor(($realtime - rx_phase[lane]) / half + 1.0e-3) + 1.0;
        next_edge = rx_phase[lane] + step * half;
        if (next_edge - last_edge < 0.4 * half) begin
          step += 1.0;
          next_edge += half;
        end
        #(next_edge - $realtime);
        rx_clk[lane] = ($rtoi(step) % 2 == 0);
        last_edge = next_edge;
      end
    end
  end

  // Bench copy of core_clk: the device clock in effect
  int   mode;
  real  t_core;
  logic core_ref;

  initial mode = 0;

  assign core_ref = (mode == 1) ? dev_clk_b : dev_clk_a;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n;
  logic        aresetn;
  logic        sysref;
  logic        test_mode;
  logic        scan_clk;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [19:0] tx_word [8];
  logic [19:0] line_word [2];
  logic [31:0] out_data [4];
  logic [3:0]  out_clk;
  logic [3:0]  sync_n;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    sysref = 1'b0;
    test_mode = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  jrx_top dut (
    .dev_clk_a     (dev_clk_a),
    .dev_clk_b     (dev_clk_b),
    .sysref        (sysref),
    .rx_clk_0      (rx_clk[0]),
    .rx_clk_1      (rx_clk[1]),
    .rx_clk_2      (rx_clk[2]),
    .rx_clk_3      (rx_clk[3]),
    .rx_clk_4      (rx_clk[4]),
    .rx_clk_5      (rx_clk[5]),
    .rx_clk_6      (rx_clk[6]),
    .rx_clk_7      (rx_clk[7]),
    .rx_data_0     (line_word[0]),
    .rx_data_1     (line_word[1]),
    .rx_data_2     (tx_word[2]),
    .rx_data_3     (tx_word[3]),
    .rx_data_4     (tx_word[4]),
    .rx_data_5     (tx_word[5]),
    .rx_data_6     (tx_word[6]),
    .rx_data_7     (tx_word[7]),
    .out_data_0    (out_data[0]),
    .out_data_1    (out_data[1]),
    .out_data_2    (out_data[2]),
    .out_data_3    (out_data[3]),
    .out_clk_0     (out_clk[0]),
    .out_clk_1     (out_clk[1]),
    .out_clk_2     (out_clk[2]),
    .out_clk_3     (out_clk[3]),
    .sync_n_0      (sync_n[0]),
    .sync_n_1      (sync_n[1]),
    .sync_n_2      (sync_n[2]),
    .sync_n_3      (sync_n[3]),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // SYNC~ path to the transmitters
  // ==========================================================================

  // Extra delay on the SYNC~ of link 0, standing for another board or corner.
  // It is changed only while the link holds SYNC~ low.
  real        sync_extra_ns;
  logic       sync_late;
  logic [3:0] sync_to_tx;

  initial sync_extra_ns = 0.0;

  always @(sync_n[0]) sync_late <= #(sync_extra_ns) sync_n[0];

  assign sync_to_tx = {sync_n[3:1], (sync_extra_ns > 0.0) ? sync_late : sync_n[0]};

  // ==========================================================================
  // Transmitters
  // ==========================================================================

  int          lane_delay [8];
  int          lane_phi [8];
  logic [7:0]  lane_did [8];
  logic [3:0]  lane_bid [8];
  logic [4:0]  lane_lid [8];
  logic        cgs_hold [8];
  int          align_request [8];
  real         align_time [8];

  int          tx_state [8];
  int          tx_epoch [8];
  int          tx_user_frames [8];
  int          tx_align_chars [8];
  real         tx_sync_seen [8];
  real         tx_ilas_start [8];
  int          user_index [8];
  logic [15:0] user_sample [8];
  logic        user_corrupt [8];
  logic        user_toggle [8];

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_delay[lane] = lane + 2;
      lane_phi[lane] = 0;
      lane_did[lane] = 8'h00;
      lane_bid[lane] = 4'h0;
      lane_lid[lane] = 5'(lane);
      cgs_hold[lane] = 1'b0;
      align_request[lane] = 0;
      align_time[lane] = 0.0;
    end
  end

  // Bit offset 0 keeps octet 0 in bits 9:0 of every word, where the line
  // faults below look for /R/.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    jrx_tx_lane #(.LANE(lane)) u_tx (
      .rx_clk          (rx_clk[lane]),
      .sync_n          (sync_to_tx[lane / 2]),
      .rx_data         (tx_word[lane]),
      .delay_frames    (lane_delay[lane]),
      .bit_offset      (0),
      .did             (lane_did[lane]),
      .bid             (lane_bid[lane]),
      .lid             (lane_lid[lane]),
      .cgs_hold        (cgs_hold[lane]),
      .force_align     (1'b0),
      .playback        (1'b0),
      .word_file       (""),
      .align_request   (align_request[lane]),
      .align_time      (align_time[lane]),
      .inject_request  (0),
      .inject_kind     (0),
      .state           (tx_state[lane]),
      .epoch           (tx_epoch[lane]),
      .user_frames     (tx_user_frames[lane]),
      .align_chars     (tx_align_chars[lane]),
      .sync_seen_time  (tx_sync_seen[lane]),
      .ilas_start_time (tx_ilas_start[lane]),
      .user_index      (user_index[lane]),
      .user_sample     (user_sample[lane]),
      .user_corrupt    (user_corrupt[lane]),
      .user_toggle     (user_toggle[lane])
    );
  end

  // ==========================================================================
  // Line faults on lanes 0 and 1
  // ==========================================================================

  // The next r_faults_left /R/ code groups of a lane are replaced by a group
  // that is not in the code table and leaves the running disparity alone.
  int r_faults_left [2];
  int r_faults_done [2];

  initial begin
    r_faults_left = '{0, 0};
    r_faults_done = '{0, 0};
  end

  function automatic logic [9:0] line_order(input logic [5:0] c6, input logic [3:0] c4);
    logic [9:0] code;
    for (int i = 0; i < 6; i++) code[i] = c6[5 - i];
    for (int i = 0; i < 4; i++) code[6 + i] = c4[3 - i];
    return code;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_line_fault
    always @(tx_word[lane]) begin
      logic [19:0] word;
      word = tx_word[lane];
      if (r_faults_left[lane] > 0 && word[9:0] == line_order(6'b001111, 4'b0100)) begin
        word[9:0] = line_order(6'b111100, 4'b0100);
        r_faults_left[lane]--;
        r_faults_done[lane]++;
      end else if (r_faults_left[lane] > 0 && word[9:0] == line_order(6'b110000, 4'b1011)) begin
        word[9:0] = line_order(6'b000011, 4'b1011);
        r_faults_left[lane]--;
        r_faults_done[lane]++;
      end
      line_word[lane] = word;
    end
  end

  // ==========================================================================
  // Multiframe counter of the bench
  // ==========================================================================

  // Frame 0, phase 0 of the design's counter falls on the core edge at t_zero
  real  t_zero;
  logic counter_valid;
  logic armed;
  logic timing_on;
  logic checks_on;

  initial begin
    t_core = 7.272;
    t_zero = 0.0;
    counter_valid = 1'b0;
    armed = 1'b1;
    timing_on = 1'b0;
    checks_on = 1'b0;
  end

  function automatic int wrap(input int value, input int modulus);
    int result = value % modulus;
    return (result < 0) ? result + modulus : result;
  endfunction

  function automatic real wrap_frames(input real frames);
    real result;
    result = frames - 256.0 * $floor(frames / 256.0);
    return (result >= 128.0) ? result - 256.0 : result;
  endfunction

  function automatic int edge_of(input real t);
    return $rtoi($floor((t - t_zero) / t_core + 0.5));
  endfunction

  function automatic real time_of(input int core_edge);
    return t_zero + real'(core_edge) * t_core;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_ref);
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // First core edge after now + margin at which the counter shows frame f, phase 0
  function automatic int next_frame_edge(input int frame, input int margin);
    int now_edge;
    now_edge = edge_of($realtime) + margin;
    return now_edge + wrap(2 * frame - now_edge, 512);
  endfunction

  // ==========================================================================
  // Errors and reporting
  // ==========================================================================

  int bench_errors;
  int printed_errors;

  initial begin
    bench_errors = 0;
    printed_errors = 0;
  end

  function automatic void fail(input string text);
    bench_errors++;
    if (printed_errors < 40) $display("ERROR %0.1f ns: %s", $realtime, text);
    printed_errors++;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  int   axi_errors;
  logic axi_checks_on;

  initial axi_checks_on = 1'b0;

  jrx_axi_master axi (
    .aclk      (aclk),
    .aresetn   (aresetn),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .checks_on (axi_checks_on),
    .errors    (axi_errors)
  );

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int response;
    axi.write(address, data, response);
    if (response != OKAY) fail($sformatf("write 0x%03h = 0x%08h: response %0d", address, data, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;
    axi.read(address, data, response);
    if (response != OKAY) fail($sformatf("read 0x%03h: response %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Link configuration kept by the bench
  // ==========================================================================

  int link_slot [4];
  int link_offset [4];
  int link_release [4];
  int link_first_address [4];

  initial begin
    for (int link = 0; link < 4; link++) begin
      link_slot[link] = 0;
      link_offset[link] = 8;
      link_release[link] = 64;
      link_first_address[link] = 160;
    end
  end

  task automatic set_sync_config(input int link, input int slot, input int offset);
    link_slot[link] = slot;
    link_offset[link] = offset;
    link_first_address[link] = wrap(32 * ((slot + 1) % 8) + 128, 256);
    write_register(link_register(link, SYNC_CFG), {19'd0, 5'(offset), 5'd0, 3'(slot)});
  endtask

  task automatic set_release_delay(input int link, input int frames);
    link_release[link] = frames;
    write_register(link_register(link, RELEASE_DELAY), 32'(frames));
  endtask

  function automatic logic [31:0] expect_id_value(input int link);
    return {3'd0, lane_lid[2 * link + 1], 3'd0, lane_lid[2 * link], 4'd0, lane_bid[2 * link], lane_did[2 * link]};
  endfunction

  // ==========================================================================
  // DDR pin checkers
  // ==========================================================================

  int   restart_request [4];
  logic ignore_data [4];
  int   latency_global;

  int   check_state [4];
  int   good_frames [4];
  int   check_errors [4];
  int   first_edge [4];
  int   latency [4];
  int   starts [4];
  int   clock_phase [4];
  int   training_offset [4];
  int   vectors_left [4];
  int   starts_before [4];

  initial begin
    for (int link = 0; link < 4; link++) begin
      restart_request[link] = 0;
      ignore_data[link] = 1'b0;
      starts_before[link] = 0;
    end
    latency_global = -1;
  end

  for (genvar link = 0; link < 4; link++) begin : g_link
    jrx_ddr_checker #(.LINK(link)) u_check (
      .out_clk           (out_clk[link]),
      .out_data          (out_data[link]),
      .sync_n            (sync_n[link]),
      .index0            (user_index[2 * link]),
      .sample0           (user_sample[2 * link]),
      .corrupt0          (user_corrupt[2 * link]),
      .toggle0           (user_toggle[2 * link]),
      .epoch0            (tx_epoch[2 * link]),
      .index1            (user_index[2 * link + 1]),
      .sample1           (user_sample[2 * link + 1]),
      .corrupt1          (user_corrupt[2 * link + 1]),
      .toggle1           (user_toggle[2 * link + 1]),
      .epoch1            (tx_epoch[2 * link + 1]),
      .t_zero            (t_zero),
      .t_core            (t_core),
      .counter_valid     (counter_valid),
      .timing_on         (timing_on),
      .first_address     (link_first_address[link]),
      .release_delay     (link_release[link]),
      .sample_delay      (0),
      .latency_reference (latency_global),
      .training          (0),
      .train_pattern     (8'h35),
      .restart_request   (restart_request[link]),
      .checks_on         (checks_on),
      .ignore            (ignore_data[link]),
      .drop_allowed      (1'b0),
      .phase_expected    (-1),
      .vectors_mode      (1'b0),
      .vectors_file      (""),
      .state             (check_state[link]),
      .good_frames       (good_frames[link]),
      .errors            (check_errors[link]),
      .first_edge        (first_edge[link]),
      .latency           (latency[link]),
      .starts            (starts[link]),
      .clock_phase       (clock_phase[link]),
      .training_offset   (training_offset[link]),
      .vectors_left      (vectors_left[link])
    );
  end

  // ==========================================================================
  // SYNC~ monitors
  // ==========================================================================

  // A low pulse of exactly four core cycles is an error report. Any other is
  // a synchronization request, which must last at least 8 frames and end a
  // fixed number of edges after the counter shows 32 x slot + offset.
  int   sync_constant;
  int   reports_seen [4];
  logic report_allowed [4];
  logic resync_allowed [4];
  logic sync_checks_on;
  real  sync_fall_time [4];
  real  last_fall [4];
  real  last_rise [4];

  initial begin
    sync_constant = -1;
    sync_checks_on = 1'b0;
    for (int link = 0; link < 4; link++) begin
      reports_seen[link] = 0;
      report_allowed[link] = 1'b0;
      resync_allowed[link] = 1'b1;
      sync_fall_time[link] = -1.0;
      last_fall[link] = -1.0;
      last_rise[link] = -1.0;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_sync
    always @(sync_n[link]) begin
      real t;
      real width;
      int  position;
      t = $realtime;
      if (sync_n[link] === 1'b0) last_fall[link] = t;
      if (sync_n[link] === 1'b1) last_rise[link] = t;
      if (!sync_checks_on) begin
        sync_fall_time[link] = (sync_n[link] === 1'b0) ? t : -1.0;
      end else if (sync_n[link] === 1'b0) begin
        sync_fall_time[link] = t;
      end else if (sync_n[link] === 1'b1 && sync_fall_time[link] >= 0.0) begin
        width = t - sync_fall_time[link];
        if (width > 4.0 * t_core - 0.002 && width < 4.0 * t_core + 0.002) begin
          reports_seen[link]++;
          if (!report_allowed[link]) fail($sformatf("error report on sync_n_%0d that no error explains", link));
        end else begin
          if (!resync_allowed[link]) begin
            fail($sformatf("sync_n_%0d low for %0.1f ns with no resynchronization due", link, width));
          end
          if (width < 16.0 * t_core - 0.002) begin
            fail($sformatf("sync_n_%0d low for %0.2f core cycles: neither an error report nor a request of 8 frames",
                           link, width / t_core));
          end
          if (counter_valid) begin
            position = wrap(edge_of(t) - 2 * (32 * link_slot[link] + link_offset[link]), 512);
            if (sync_constant < 0) begin
              sync_constant = position;
              $display("NOTE sync_n deasserts %0d core edges after the counter shows 32 x slot + offset", position);
            end else if (position != sync_constant) begin
              fail($sformatf("sync_n_%0d deasserted %0d core edges after its slot, earlier deassertions %0d",
                             link, position, sync_constant));
            end
          end
        end
        sync_fall_time[link] = -1.0;
      end
    end
  end

  task automatic wait_sync(input int link, input logic level, input int timeout_cycles, input string what);
    for (int half = 0; half < 2 * timeout_cycles; half++) begin
      if (sync_n[link] === level) return;
      @(posedge core_ref or negedge core_ref);
    end
    if (sync_n[link] !== level) fail($sformatf("%s: sync_n_%0d not %b within %0d core cycles", what, link, level, timeout_cycles));
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  real sync_path_frames;

  initial sync_path_frames = -1.0;

  task automatic set_mode(input int new_mode);
    mode = new_mode;
    t_core = (new_mode == 1) ? period_b : period_a;
  endtask

  task automatic power_on();
    set_mode(0);
    phy_mode = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (6) @(posedge aclk);
    #3.3;
    rst_n = 1'b1;
    @(negedge aclk);
    aresetn = 1'b1;
    repeat (4) @(posedge aclk);
    armed = 1'b1;
    counter_valid = 1'b0;
    checks_on = 1'b1;
    timing_on = 1'b1;
    axi_checks_on = 1'b1;
    sync_checks_on = 1'b1;
  endtask

  task automatic configure_links(input logic [3:0] mask);
    for (int link = 0; link < 4; link++) begin
      if (mask[link]) begin
        write_register(link_register(link, EXPECT_ID), expect_id_value(link));
        write_register(link_register(link, LINK_CTRL), LINK_ENABLE);
      end
    end
  endtask

  task automatic align_lane(input int lane, input int phi);
    int boundary;
    lane_phi[lane] = phi;
    boundary = edge_of($realtime) + 4;
    boundary = boundary + wrap(2 * phi - boundary, 64);
    align_time[lane] = time_of(boundary);
    align_request[lane]++;
  endtask

  // One SYSREF edge, sampled by the core edge half a period after it is driven
  task automatic sysref_edge();
    real t_sample;
    @(negedge core_ref);
    sysref = 1'b1;
    t_sample = $realtime + t_core / 2.0;
    if (armed) begin
      timing_on = 1'b0;
      t_zero = t_sample + 4.0 * t_core;
      counter_valid = 1'b1;
      armed = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        align_time[lane] = t_zero + 2.0 * t_core * lane_phi[lane];
        align_request[lane]++;
      end
    end
    repeat (4) @(negedge core_ref);
    sysref = 1'b0;
    if (!timing_on && counter_valid) begin
      wait_until(t_zero + 16.0 * t_core);
      timing_on = 1'b1;
    end
  endtask

  task automatic restart(input int link);
    restart_request[link]++;
    resync_allowed[link] = 1'b1;
    starts_before[link] = starts[link];
  endtask

  task automatic check_latency(input int link);
    if (latency[link] < 0) return;
    if (latency_global < 0) begin
      latency_global = latency[link];
    end else if (latency[link] != latency_global) begin
      fail($sformatf("link %0d release-to-pin latency %0d core cycles, earlier %0d", link, latency[link], latency_global));
    end
  endtask

  task automatic wait_up(input logic [3:0] mask, input int timeout_cycles = 4000);
    bit done;
    for (int cycle = 0; cycle < timeout_cycles; cycle++) begin
      @(posedge core_ref);
      done = 1;
      for (int link = 0; link < 4; link++) begin
        if (mask[link] && !(check_state[link] == CHECK_RUN && starts[link] > starts_before[link])) done = 0;
      end
      if (done) break;
    end
    for (int link = 0; link < 4; link++) begin
      if (mask[link]) begin
        if (!(starts[link] > starts_before[link])) begin
          fail($sformatf("link %0d: no user data at the pins within %0d core cycles (sync_n %b, checker state %0d)",
                         link, timeout_cycles, sync_n[link], check_state[link]));
        end else begin
          check_latency(link);
        end
        resync_allowed[link] = 1'b0;
      end
    end
  endtask

  // Frames from the counter showing the slot value to the transmitter seeing
  // SYNC~ high, taken from the pin, which rises 2.5 frames after that value
  task automatic measure_sync_path(input int link);
    real frames;
    for (int lane = 2 * link; lane <= 2 * link + 1; lane++) begin
      frames = (tx_sync_seen[lane] - last_rise[link]) / (2.0 * t_core) + 2.5;
      if (frames > sync_path_frames) sync_path_frames = frames;
    end
  endtask

  task automatic bring_up(input logic [3:0] mask = 4'hF);
    configure_links(mask);
    for (int link = 0; link < 4; link++) if (mask[link]) restart(link);
    sysref_edge();
    wait_up(mask);
    for (int link = 0; link < 4; link++) if (mask[link]) measure_sync_path(link);
    $display("NOTE links up: release-to-pin %0d core cycles, SYNC~ path %0.2f frames", latency_global, sync_path_frames);
  endtask

  task automatic check_links_clean(input logic [3:0] mask = 4'hF);
    for (int link = 0; link < 4; link++) begin
      if (mask[link]) begin
        expect_register(link_register(link, LINK_STATUS), LINK_UP_STATUS);
        expect_register(link_register(link, LINK_ERRORS), 32'h0, 32'h0000_FFFF);
      end
    end
  endtask

  task automatic wait_tx_cgs(input int link);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge core_ref);
      if (tx_state[2 * link] == TX_CGS && tx_state[2 * link + 1] == TX_CGS) return;
    end
    fail($sformatf("transmitters of link %0d never saw a synchronization request", link));
  endtask

  // Resynchronize a link and keep its transmitters in invalid code groups,
  // so that it stays in synchronization while it is reconfigured.
  task automatic hold_link(input int link);
    cgs_hold[2 * link] = 1'b1;
    cgs_hold[2 * link + 1] = 1'b1;
    restart(link);
    write_register(link_register(link, LINK_CTRL), LINK_RESYNC);
    wait_tx_cgs(link);
    wait_core(16);
  endtask

  task automatic release_link(input int link);
    cgs_hold[2 * link] = 1'b0;
    cgs_hold[2 * link + 1] = 1'b0;
  endtask

  // Delay d of a lane (interface specification, section 4.5) in frames, from
  // the transmitter's last ILAS start
  function automatic real lane_d(input int lane);
    int link;
    link = lane / 2;
    return wrap_frames((tx_ilas_start[lane] - t_zero) / (2.0 * t_core) - real'(32 * ((link_slot[link] + 1) % 8)))
         + real'(lane_delay[lane]) + WRITE_PIPELINE;
  endfunction

  // Write-to-SYNC~ latency of a LINK_CTRL write on link 0, from a resync
  task automatic measure_write_latency(output real latency_ns);
    real t_write;
    restart(0);
    t_write = $realtime;
    write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
    wait_sync(0, 1'b0, 200, "resync request");
    latency_ns = last_fall[0] - t_write;
    $display("NOTE LINK_CTRL write to sync_n_0 low: %0.1f ns (%0.1f core cycles)", latency_ns, latency_ns / t_core);
    wait_up(4'b0001);
  endtask

  // ==========================================================================
  // Clock switch
  // ==========================================================================

  task automatic wait_clock_status(input int expected_mode);
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(CLOCK_STATUS, status);
      if (status[0] == expected_mode[0] && status[1] && !status[3]) return;
    end
    fail($sformatf("clock switch to %0d not complete, CLOCK_STATUS 0x%08h", expected_mode, status));
  endtask

  // Every link requests synchronization over the switch, and the counter
  // is re-armed by it and aligned by the next SYSREF edge.
  task automatic switch_clock(input int new_mode);
    for (int link = 0; link < 4; link++) restart(link);
    timing_on = 1'b0;
    write_register(CLOCK_SELECT, 32'(new_mode));
    phy_mode = new_mode;
    wait_clock_status(new_mode);
    set_mode(new_mode);
    armed = 1'b1;
    counter_valid = 1'b0;
    wait_core(32);
    for (int link = 0; link < 4; link++) begin
      if (sync_n[link] !== 1'b0) fail($sformatf("link %0d still synchronized after the clock switch", link));
    end
    timing_on = 1'b1;
    sysref_edge();
    wait_up(4'hF);
    sync_path_frames = -1.0;
    for (int link = 0; link < 4; link++) measure_sync_path(link);
    $display("NOTE mode %s: SYNC~ path %0.2f frames", (new_mode == 1) ? "B" : "A", sync_path_frames);
  endtask

  // ==========================================================================
  // Case: short synchronization request
  // ==========================================================================

  // A request whose cause ends just before the slot must still hold SYNC~
  // low for 8 frames, or the transmitter takes it for an error report.
  task automatic test_short_request();
    real latency_ns;
    int  deassertion;
    int  lead;
    int  rise_edge;

    power_on();
    bring_up();
    measure_write_latency(latency_ns);

    // LINK_CTRL.resync landing about 3 frames before the slot
    deassertion = next_frame_edge(32 * link_slot[0] + link_offset[0], $rtoi(latency_ns / t_core) + 20) + sync_constant;
    wait_until(time_of(deassertion - 6) - latency_ns);
    restart(0);
    write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
    wait_sync(0, 1'b0, 200, "short resync request");
    lead = deassertion - edge_of(last_fall[0]);
    $display("NOTE resync request %0d core cycles before the slot's deassertion edge", lead);
    if (lead < 2 || lead > 14) fail($sformatf("resync request %0d core cycles before the slot, not 2 to 14", lead));
    wait_up(4'b0001, 3000);

    // Counter re-arm with the slot 2 frames after the counter's frame 0
    set_sync_config(0, 0, 2);
    for (int link = 0; link < 4; link++) restart(link);
    write_register(SYSREF_CTRL, 32'h1);
    counter_valid = 1'b0;
    armed = 1'b1;
    timing_on = 1'b0;
    wait_core(40);
    sysref_edge();
    wait_sync(0, 1'b1, 1200, "request after the counter re-arm");
    rise_edge = edge_of(last_rise[0]);
    $display("NOTE sync_n_0 rises %0d core edges after the counter's frame 0", rise_edge);
    // The counter is valid at the partition 2 edges before frame 0 at the
    // earliest, and the request lasts 16 core cycles after that.
    if (rise_edge < 14) fail($sformatf("sync_n_0 rose %0d core edges after the counter's frame 0, before 8 frames of valid counter", rise_edge));
    wait_up(4'hF);
    check_links_clean();
  endtask

  // ==========================================================================
  // Case: ILAS reaching the lanes during a request
  // ==========================================================================

  // The transmitters start their ILAS after one deassertion while the link
  // already requests again. The lanes are back in CS_DATA when that /R/
  // arrives and must not take it as the ILAS start.
  task automatic test_ilas_in_request();
    real latency_ns;
    int  offset;
    int  slot_frame;
    int  arrival;
    int  boundary;
    int  lead;
    real ilas_before;

    lane_delay[0] = 10;
    lane_delay[1] = 12;
    power_on();
    bring_up();

    // offset at the early end of the rule, so the ILAS starts most of a
    // multiframe after the deassertion
    offset = wrap(lane_phi[0] - $rtoi($ceil(sync_path_frames)) + 5, 32);
    set_sync_config(0, link_slot[0], offset);
    measure_write_latency(latency_ns);

    restart(0);
    write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
    wait_sync(0, 1'b0, 200, "first request");
    wait_sync(0, 1'b1, 1500, "deassertion before the ILAS");
    slot_frame = (edge_of(last_rise[0]) - sync_constant) / 2;
    arrival = slot_frame + $rtoi($ceil(sync_path_frames));
    boundary = arrival + wrap(lane_phi[0] - arrival, 32);
    if (time_of(2 * boundary - 4) - latency_ns < $realtime) begin
      fail("no time to place the request before the transmitters' ILAS");
      return;
    end

    // second request 2 frames before the ILAS starts
    ilas_before = tx_ilas_start[0];
    wait_until(time_of(2 * boundary - 4) - latency_ns);
    restart(0);
    write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
    wait_sync(0, 1'b0, 200, "request before the ILAS");
    lead = 2 * boundary - edge_of(last_fall[0]);
    wait_until(time_of(2 * boundary + 20));
    $display("NOTE request %0d core cycles before the transmitters' boundary, ILAS started %0.1f ns after it",
             lead, tx_ilas_start[0] - last_fall[0]);
    if (lead < 2 || lead > 8) fail($sformatf("request %0d core cycles before the transmitters' boundary, not 2 to 8", lead));
    if (tx_ilas_start[0] == ilas_before || tx_ilas_start[0] < last_fall[0] || tx_state[0] != TX_CGS) begin
      fail("transmitters did not start and abandon an ILAS during the request");
    end

    wait_up(4'b0001, 3000);
    wait_core(200);
    check_links_clean();
  endtask

  // ==========================================================================
  // Case: /R/ lost
  // ==========================================================================

  // The first octet in the code table that is not K28.5 starts the ILAS, and
  // a missing /R/ is an ILAS sequence error. A lane that waited for /R/ would
  // write one multiframe late, which at these lane delays is past the upper
  // end of the window.
  task automatic lost_r_trial(input int count);
    logic [31:0] status;
    logic [31:0] errors;
    int          reports_before;
    int          epoch_before;

    ignore_data[0] = 1'b1;
    report_allowed[0] = 1'b1;
    reports_before = reports_seen[0];
    epoch_before = tx_epoch[0];
    r_faults_done[0] = 0;
    r_faults_left[0] = count;
    restart(0);
    write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
    wait_sync(0, 1'b0, 200, "resync request");
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);

    // user data at the partition output
    for (int cycle = 0; cycle < 4000 && !(tx_epoch[0] > epoch_before); cycle++) @(posedge core_ref);
    for (int attempt = 0; attempt < 60; attempt++) begin
      wait_core(50);
      read_register(link_register(0, LINK_STATUS), status);
      if (status[16]) break;
    end
    wait_core(100);
    read_register(link_register(0, LINK_STATUS), status);
    read_register(link_register(0, LINK_ERRORS), errors);
    $display("NOTE %0d of %0d /R/ lost on lane 0: LINK_STATUS 0x%08h, LINK_ERRORS 0x%04h, %0d error reports",
             r_faults_done[0], count, status, errors[15:0], reports_seen[0] - reports_before);

    if (r_faults_done[0] != count) fail($sformatf("%0d of %0d /R/ replaced on the line", r_faults_done[0], count));
    if (!status[16]) fail($sformatf("%0d /R/ lost: link 0 has no user data (LINK_STATUS 0x%08h)", count, status));
    if (!status[ILAS_DONE] || !status[STARTED]) fail($sformatf("%0d /R/ lost: lane 0 ILAS not done or not written (LINK_STATUS 0x%08h)", count, status));
    if (!errors[NOT_IN_TABLE] || !errors[ILAS_SEQUENCE]) fail($sformatf("%0d /R/ lost: lane 0 flags 0x%02h, no not-in-table or no ILAS sequence error", count, errors[7:0]));
    if (errors[OVERFLOW] || errors[UNDERFLOW]) fail($sformatf("%0d /R/ lost: lane 0 left the window (flags 0x%02h)", count, errors[7:0]));
    if (errors[15:8] != 8'h00) fail($sformatf("%0d /R/ lost on lane 0: lane 1 flags 0x%02h", count, errors[15:8]));
    if (reports_seen[0] == reports_before) fail($sformatf("%0d /R/ lost: no error report", count));

    // a resynchronization brings the lane back
    r_faults_left[0] = 0;
    restart(0);
    write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
    wait_sync(0, 1'b0, 200, "recovery request");
    wait_core(40);
    ignore_data[0] = 1'b0;
    report_allowed[0] = 1'b0;
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);
    wait_up(4'b0001, 3000);
    check_links_clean(4'b0001);
  endtask

  task automatic test_lost_r();
    lane_delay[0] = 30;
    lane_delay[1] = 28;
    power_on();
    bring_up();
    check_links_clean();
    lost_r_trial(1);
    lost_r_trial(4);
    check_links_clean();
  endtask

  // ==========================================================================
  // Release window trials
  // ==========================================================================

  // One start of link 0 with the given lane delays, release delay and
  // transmitter phase. It returns the buffer flags {lane 1 underflow, lane 1
  // overflow, lane 0 underflow, lane 0 overflow} and the lane delays d. A
  // fraction of 0 to 1 moves the rising edges of that lane's clock to the
  // fraction of a frame after the counter's frame edges.
  task automatic window_trial(input int delay0, input int delay1, input int release_frames, input int phi,
                              input int offset, input bit expect_up, output logic [3:0] flags,
                              output real d0, output real d1,
                              input real fraction0 = -1.0, input real fraction1 = -1.0);
    logic [31:0] errors;
    int          slot;
    ignore_data[0] = 1'b1;
    hold_link(0);
    ignore_data[0] = !expect_up;
    if (fraction0 >= 0.0) rx_phase[0] = t_zero + 2.0 * t_core * fraction0;
    if (fraction1 >= 0.0) rx_phase[1] = t_zero + 2.0 * t_core * fraction1;
    lane_delay[0] = delay0;
    lane_delay[1] = delay1;
    align_lane(0, phi);
    align_lane(1, phi);
    slot = wrap(edge_of($realtime) / 64 + 3, 8);
    set_sync_config(0, slot, offset);
    set_release_delay(0, release_frames);
    wait_core(32);
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);
    release_link(0);
    if (expect_up) begin
      wait_up(4'b0001, 4000);
      wait_core(2 * (256 + 64));
    end else begin
      wait_core(2 * (2 * 256 + 128 + release_frames + 64) + 4 * (delay0 + delay1));
      resync_allowed[0] = 1'b0;
    end
    read_register(link_register(0, LINK_ERRORS), errors);
    flags = {errors[14:13], errors[6:5]};
    d0 = lane_d(0);
    d1 = lane_d(1);
    $display("NOTE window trial: RELEASE_DELAY %0d, lane delays d %0.2f and %0.2f frames, flags %b",
             release_frames, d0, d1, flags);
  endtask

  // Link 0 back at the reset release delay with short lane delays
  task automatic restore_link0();
    ignore_data[0] = 1'b1;
    hold_link(0);
    ignore_data[0] = 1'b0;
    lane_delay[0] = 5;
    lane_delay[1] = 5;
    set_release_delay(0, 64);
    set_sync_config(0, 0, 8);
    align_lane(0, 0);
    align_lane(1, 0);
    wait_core(32);
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);
    release_link(0);
    wait_up(4'b0001, 4000);
  endtask

  // ==========================================================================
  // Case: a lane a buffer lap off
  // ==========================================================================

  // A check taken modulo the buffer depth sees these lanes inside the window.
  task automatic test_lap();
    logic [3:0] flags;
    real        d0;
    real        d1;
    int         phi_early;

    power_on();
    bring_up();

    // lane 0 exactly one lap after lane 1, at release delay 64
    window_trial(261, 5, 64, 0, 8, 0, flags, d0, d1);
    if (!(flags[0] || flags[1]) || flags[3:2] != 2'b00) begin
      fail($sformatf("lane d %0.2f one lap late and lane d %0.2f inside: flags %b, expected lane 0 only", d0, d1, flags));
    end

    // lane 0 written more than a lap before its read at release delay 255
    phi_early = $rtoi($ceil(sync_path_frames)) + 6;
    window_trial(0, 30, 255, phi_early, 1, 0, flags, d0, d1);
    if (!(flags[0] || flags[1]) || flags[3:2] != 2'b00) begin
      fail($sformatf("lane d %0.2f overwritten by more than a lap and lane d %0.2f inside: flags %b, expected lane 0 only",
                     d0, d1, flags));
    end
    if (255.0 - d0 < 258.0) fail($sformatf("lane 0 at d %0.2f, not more than a lap ahead of its read", d0));

    restore_link0();
    check_links_clean();
  endtask

  // ==========================================================================
  // Case: window edges
  // ==========================================================================

  // Interface specification, section 4.5: no lane inside the window flags,
  // and every lane more than two frames outside it does. Each lane is placed
  // at the last delay inside one end and then 3 frames further out.
  task automatic test_window_edges();
    logic [3:0] flags;
    real        d0;
    real        d1;
    real        base0;
    real        base1;
    int         phi_early;
    int         release_frames;
    int         upper0;
    int         lower1;
    int         upper1;
    int         lower0;

    power_on();
    bring_up();

    // transmitter phase that starts the ILAS before its counter frame, so
    // the lower end of the window at release delay 255 is within reach
    phi_early = $rtoi($ceil(sync_path_frames)) + 6;
    release_frames = 255;
    window_trial(100, 100, release_frames, phi_early, 1, 1, flags, d0, d1);
    base0 = d0 - 100.0;
    base1 = d1 - 100.0;
    if (flags != 4'b0000) fail($sformatf("lanes in the middle of the window flagged %b", flags));

    upper0 = $rtoi($floor(real'(release_frames - 4) - base0));
    lower1 = $rtoi($ceil(real'(release_frames - 252) - base1));
    upper1 = $rtoi($floor(real'(release_frames - 4) - base1));
    lower0 = $rtoi($ceil(real'(release_frames - 252) - base0));
    if (lower0 < 3 || lower1 < 3) begin
      fail($sformatf("lower end of the window out of reach (lane delays %0d and %0d)", lower0, lower1));
      return;
    end

    // lane 0 at the upper end, lane 1 at the lower end
    window_trial(upper0, lower1, release_frames, phi_early, 1, 1, flags, d0, d1);
    if (d0 > real'(release_frames - 4) || d1 < real'(release_frames - 252)) fail("lanes not placed inside the window");
    if (flags != 4'b0000) fail($sformatf("lane d %0.2f and %0.2f inside both ends of the window flagged %b", d0, d1, flags));
    window_trial(upper0 + 3, lower1 - 3, release_frames, phi_early, 1, 0, flags, d0, d1);
    if (flags != 4'b0110) begin
      fail($sformatf("lane d %0.2f and %0.2f more than 2 frames outside flagged %b, expected lane 0 underflow, lane 1 overflow",
                     d0, d1, flags));
    end

    // the other way round
    window_trial(lower0, upper1, release_frames, phi_early, 1, 1, flags, d0, d1);
    if (d1 > real'(release_frames - 4) || d0 < real'(release_frames - 252)) fail("lanes not placed inside the window");
    if (flags != 4'b0000) fail($sformatf("lane d %0.2f and %0.2f inside both ends of the window flagged %b", d0, d1, flags));
    window_trial(lower0 - 3, upper1 + 3, release_frames, phi_early, 1, 0, flags, d0, d1);
    if (flags != 4'b1001) begin
      fail($sformatf("lane d %0.2f and %0.2f more than 2 frames outside flagged %b, expected lane 0 overflow, lane 1 underflow",
                     d0, d1, flags));
    end

    restore_link0();
    check_links_clean();
  endtask

  // ==========================================================================
  // Case: window sweep
  // ==========================================================================

  localparam int LOWER_END = 0;
  localparam int UPPER_END = 1;

  // Results per mode and end of the window, in frames outside it
  int  sweep_lanes [2][2];
  int  sweep_inside_flagged [2][2];
  int  sweep_outside_missed [2][2];
  int  sweep_wrong_flag [2][2];
  real sweep_nearest_flag [2][2];
  real sweep_farthest_clean [2][2];

  initial begin
    for (int m = 0; m < 2; m++) begin
      for (int side = 0; side < 2; side++) begin
        sweep_lanes[m][side] = 0;
        sweep_inside_flagged[m][side] = 0;
        sweep_outside_missed[m][side] = 0;
        sweep_wrong_flag[m][side] = 0;
        sweep_nearest_flag[m][side] = 1.0e9;
        sweep_farthest_clean[m][side] = -1.0e9;
      end
    end
  end

  function automatic string mode_name(input int value);
    return (value == 1) ? "B" : "A";
  endfunction

  function automatic string end_name(input int side);
    return (side == UPPER_END) ? "upper" : "lower";
  endfunction

  // Lane clock phase in fractions of a frame: a grid of 16, then four
  // points 0.004 frames from a core edge
  function automatic real sweep_fraction(input int index);
    real near [4] = '{0.004, 0.496, 0.504, 0.996};
    return (index < 16) ? (real'(index) + 0.5) / 16.0 : near[index - 16];
  endfunction

  // Counter frame of the ILAS start less the write address. The deassertion
  // reaches the transmitter offset + p frames after the slot, and the ILAS
  // starts at the transmitter's next boundary.
  function automatic int ilas_frame(input int phi, input int offset);
    real arrival;
    arrival = real'(offset) + sync_path_frames;
    return phi + 32 * $rtoi($ceil((arrival - real'(phi)) / 32.0)) - 32;
  endfunction

  // Lane delay d whole frames beyond the last value inside one end
  function automatic real window_target(input int side, input int release_frames, input real fraction,
                                        input int beyond);
    if (side == UPPER_END) return $floor(real'(release_frames - 4) - fraction) + fraction + real'(beyond);
    return $ceil(real'(release_frames - 252) - fraction) + fraction - real'(beyond);
  endfunction

  // Frames outside the window, negative inside
  function automatic real window_distance(input int side, input int release_frames, input real d);
    return (side == UPPER_END) ? d - real'(release_frames - 4) : real'(release_frames - 252) - d;
  endfunction

  // Lanes 0 and 1 at their ends of the window, 0 to 3 frames beyond the last
  // delay inside. A lane inside raises no flag, a lane more than two frames
  // outside raises the flag of its end, and no lane raises the flag of the
  // other end. Up to two frames outside the data must still be right, so
  // the pins are checked there as well.
  task automatic sweep_trial(input int release_frames, input int offset, input int phi, input int side0,
                             input int side1, input real fraction0, input real fraction1, input int beyond);
    logic [3:0] flags;
    logic [1:0] lane_flags;
    logic [1:0] expected;
    int         side [2];
    real        fraction [2];
    real        target [2];
    real        distance [2];
    real        d [2];
    int         delay [2];
    int         base;
    int         data_errors;
    string      where;

    side = '{side0, side1};
    fraction = '{fraction0, fraction1};
    where = $sformatf("mode %s, RELEASE_DELAY %0d, offset %0d, phi %0d, %0d frames beyond", mode_name(mode),
                      release_frames, offset, phi, beyond);
    base = ilas_frame(phi, offset) + $rtoi(WRITE_PIPELINE);
    for (int lane = 0; lane < 2; lane++) begin
      target[lane] = window_target(side[lane], release_frames, fraction[lane], beyond);
      delay[lane] = $rtoi($floor(target[lane] - fraction[lane] + 0.5)) - base;
      if (delay[lane] < 0) begin
        fail($sformatf("sweep, %s: lane %0d cannot reach d %0.3f", where, lane, target[lane]));
        return;
      end
    end

    data_errors = check_errors[0];
    window_trial(delay[0], delay[1], release_frames, phi, offset, beyond < 3, flags, d[0], d[1], fraction0, fraction1);
    data_errors = check_errors[0] - data_errors;

    for (int lane = 0; lane < 2; lane++) begin
      lane_flags = flags[2 * lane +: 2];
      expected = (side[lane] == UPPER_END) ? 2'b10 : 2'b01;
      distance[lane] = window_distance(side[lane], release_frames, d[lane]);
      if (d[lane] > target[lane] + 0.01 || d[lane] < target[lane] - 0.01) begin
        fail($sformatf("sweep, %s: lane %0d at d %0.3f, placed for %0.3f", where, lane, d[lane], target[lane]));
        continue;
      end
      sweep_lanes[mode][side[lane]]++;
      if (lane_flags != 2'b00) begin
        if (distance[lane] < sweep_nearest_flag[mode][side[lane]]) sweep_nearest_flag[mode][side[lane]] = distance[lane];
      end else if (distance[lane] > sweep_farthest_clean[mode][side[lane]]) begin
        sweep_farthest_clean[mode][side[lane]] = distance[lane];
      end
      if ((lane_flags & ~expected) != 2'b00) begin
        sweep_wrong_flag[mode][side[lane]]++;
        fail($sformatf("sweep, %s: lane %0d at d %0.3f near the %s end flagged %b (underflow, overflow)", where,
                       lane, d[lane], end_name(side[lane]), lane_flags));
      end
      if (beyond == 0 && lane_flags != 2'b00) begin
        sweep_inside_flagged[mode][side[lane]]++;
        fail($sformatf("sweep, %s: lane %0d at d %0.3f, %0.3f frames inside the %s end, flagged %b", where, lane,
                       d[lane], -distance[lane], end_name(side[lane]), lane_flags));
      end
      if (beyond == 3 && lane_flags != expected) begin
        sweep_outside_missed[mode][side[lane]]++;
        fail($sformatf("sweep, %s: lane %0d at d %0.3f, %0.3f frames beyond the %s end, flagged %b", where, lane,
                       d[lane], distance[lane], end_name(side[lane]), lane_flags));
      end
    end
    $display("SWEEP %s: lane 0 %s d %0.3f (%0.3f out) flags %b, lane 1 %s d %0.3f (%0.3f out) flags %b, data errors %0d",
             where, end_name(side[0]), d[0], distance[0], flags[1:0], end_name(side[1]), d[1], distance[1], flags[3:2],
             data_errors);
  endtask

  // Both ends at RELEASE_DELAY 255 where the lower end is in reach (ILAS
  // started at least 6 frames before the counter shows the write address),
  // otherwise the upper end only, and the upper end at the reset value of 64
  task automatic sweep_mode(input bit full);
    int  offsets [$];
    int  reset_offsets [$];
    int  fractions [$];
    int  step;
    int  path;
    int  phi;
    int  phi_low;
    real fraction0;
    real fraction1;

    if (full) begin
      for (int i = 0; i < 32; i++) offsets.push_back(i);
      for (int i = 0; i < 32; i += 4) reset_offsets.push_back(i);
      for (int i = 0; i < 20; i++) fractions.push_back(i);
      step = 1;
    end else begin
      offsets = '{1, 17, 25};
      reset_offsets = '{13};
      fractions = '{0, 6, 16, 18};
      step = 3;
    end
    path = $rtoi($ceil(sync_path_frames));

    foreach (offsets[i]) begin
      phi_low = offsets[i] + path + 4;
      if (phi_low <= 26) phi = phi_low + (7 * offsets[i]) % (27 - phi_low);
      else phi = wrap(phi_low + (11 * offsets[i]) % 21, 32);
      foreach (fractions[j]) begin
        fraction0 = sweep_fraction(fractions[j]);
        fraction1 = fraction0 + 0.5 - $floor(fraction0 + 0.5);
        for (int beyond = 0; beyond <= 3; beyond += step) begin
          if (phi_low > 26) begin
            sweep_trial(255, offsets[i], phi, UPPER_END, UPPER_END, fraction0, fraction1, beyond);
          end else if ((i + j) % 2 == 0) begin
            sweep_trial(255, offsets[i], phi, UPPER_END, LOWER_END, fraction0, fraction1, beyond);
          end else begin
            sweep_trial(255, offsets[i], phi, LOWER_END, UPPER_END, fraction0, fraction1, beyond);
          end
        end
      end
    end

    foreach (reset_offsets[i]) begin
      phi = wrap(reset_offsets[i] + path + 4 + (11 * reset_offsets[i]) % 21, 32);
      foreach (fractions[j]) begin
        fraction0 = sweep_fraction(fractions[j]);
        fraction1 = fraction0 + 0.5 - $floor(fraction0 + 0.5);
        for (int beyond = 0; beyond <= 3; beyond += step) begin
          sweep_trial(64, reset_offsets[i], phi, UPPER_END, UPPER_END, fraction0, fraction1, beyond);
        end
      end
    end
  endtask

  // The short sweep takes about 10 s. The full one (+sweep=full) takes about
  // 6 minutes per mode and is run by hand, and +sweep_modes=A or B limits a
  // run to one mode.
  task automatic test_window_sweep();
    string sweep;
    string modes;
    bit    full;
    bit    run [2];
    string nearest;
    string farthest;

    if (!$value$plusargs("sweep=%s", sweep)) sweep = "short";
    if (!$value$plusargs("sweep_modes=%s", modes)) modes = "AB";
    if (sweep != "short" && sweep != "full") begin
      fail($sformatf("unknown sweep %s", sweep));
      return;
    end
    full = (sweep == "full");
    run = '{0, 0};
    for (int i = 0; i < modes.len(); i++) begin
      if (modes[i] == "A") run[0] = 1;
      else if (modes[i] == "B") run[1] = 1;
      else fail($sformatf("unknown mode %s in +sweep_modes", modes.substr(i, i)));
    end

    power_on();
    bring_up();
    if (run[0]) sweep_mode(full);
    if (run[1]) begin
      restore_link0();
      switch_clock(1);
      sweep_mode(full);
    end
    restore_link0();
    check_links_clean();

    for (int m = 0; m < 2; m++) begin
      if (!run[m]) continue;
      for (int side = 0; side < 2; side++) begin
        if (sweep_lanes[m][side] == 0) begin
          fail($sformatf("sweep: no lane placed at the %s end in mode %s", end_name(side), mode_name(m)));
          continue;
        end
        nearest = (sweep_nearest_flag[m][side] > 1.0e8) ? "none" : $sformatf("%0.3f", sweep_nearest_flag[m][side]);
        farthest = (sweep_farthest_clean[m][side] < -1.0e8) ? "none" : $sformatf("%0.3f", sweep_farthest_clean[m][side]);
        $display("SWEEP RESULT mode %s, %s end: %0d lanes, %0d inside flagged, %0d beyond 2 frames without their flag, %0d wrong flags, nearest flag %s, farthest unflagged %s frames outside",
                 mode_name(m), end_name(side), sweep_lanes[m][side], sweep_inside_flagged[m][side],
                 sweep_outside_missed[m][side], sweep_wrong_flag[m][side], nearest, farthest);
      end
    end
  endtask

  // ==========================================================================
  // Case: SYNC~ arriving near the transmitter's boundary
  // ==========================================================================

  // With the offset of the rule, SYNC~ paths 3 frames apart start the ILAS
  // at the same transmitter boundary, so a transmitter frame reaches the
  // pins with one latency. Without the offset the deassertion would arrive
  // about a frame before that boundary.
  task automatic test_boundary();
    int  phi;
    int  offset;
    int  extra [2] = '{0, 3};
    real start_frame [2];
    real frame_latency [2];

    lane_delay[0] = 4;
    lane_delay[1] = 7;
    power_on();
    bring_up();
    phi = $rtoi($ceil(sync_path_frames)) + 1;
    offset = wrap(phi - $rtoi($ceil(sync_path_frames)) + 16, 32);

    for (int i = 0; i < 2; i++) begin
      ignore_data[0] = 1'b1;
      hold_link(0);
      ignore_data[0] = 1'b0;
      sync_extra_ns = 2.0 * t_core * real'(extra[i]);
      align_lane(0, phi);
      align_lane(1, phi);
      set_sync_config(0, 2, offset);
      wait_core(32);
      write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);
      release_link(0);
      wait_up(4'b0001, 4000);
      start_frame[i] = wrap_frames((tx_ilas_start[0] - t_zero) / (2.0 * t_core));
      frame_latency[i] = (time_of(first_edge[0]) - tx_ilas_start[0]) / (2.0 * t_core) - 128.0;
      $display("NOTE SYNC~ path +%0d frames: ILAS from counter frame %0.2f, transmitter frame to pins %0.2f frames",
               extra[i], start_frame[i], frame_latency[i]);
    end
    sync_extra_ns = 0.0;

    if (start_frame[1] - start_frame[0] > 0.01 || start_frame[0] - start_frame[1] > 0.01) begin
      fail($sformatf("3 frames more SYNC~ path moved the ILAS from frame %0.2f to %0.2f", start_frame[0], start_frame[1]));
    end
    if (frame_latency[1] - frame_latency[0] > 0.01 || frame_latency[0] - frame_latency[1] > 0.01) begin
      fail($sformatf("3 frames more SYNC~ path changed the transmitter-to-pin latency from %0.2f to %0.2f frames",
                     frame_latency[0], frame_latency[1]));
    end
    wait_core(200);
    check_links_clean();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string test_name;
  real   watchdog_ns;

  task automatic finish_run();
    int total;
    total = bench_errors + axi_errors;
    for (int link = 0; link < 4; link++) total += check_errors[link];
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, AXI %0d, pins %0d %0d %0d %0d)", total, bench_errors, axi_errors,
               check_errors[0], check_errors[1], check_errors[2], check_errors[3]);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "short_request";
    // about three times the simulated time of a passing run
    case (test_name)
      "window_edges": watchdog_ns = 3.6e5;
      "window_sweep": watchdog_ns = $test$plusargs("sweep=full") ? 4.0e8 : 4.0e6;
      "lap":          watchdog_ns = 1.6e5;
      default:        watchdog_ns = 1.0e5;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    #0.1;
    $display("NOTE test %s, dev_clk_a period %0.3f ns", test_name, period_a);
    case (test_name)
      "short_request":   test_short_request();
      "ilas_in_request": test_ilas_in_request();
      "lost_r":          test_lost_r();
      "lap":             test_lap();
      "window_edges":    test_window_edges();
      "window_sweep":    test_window_sweep();
      "boundary":        test_boundary();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    for (int link = 0; link < 4; link++) begin
      if (!ignore_data[link] && check_state[link] != CHECK_RUN && counter_valid) begin
        fail($sformatf("link %0d not delivering data at the end of the run", link));
      end
    end
    finish_run();
  end

endmodule
