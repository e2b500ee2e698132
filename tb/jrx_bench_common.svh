// ============================================================================
// jrx_bench_common.svh  Clocks, DUT and bench services of the jrx_top benches
// ============================================================================

// Included inside the bench module. The bench sets SYNC_FRAMING_CHECKS ahead
// of it, drives rx_clk, rx_data and sync_to_tx, and defines first_lane_delay.

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID_REG        = 12'h000;
  localparam logic [11:0] CLOCK_SELECT  = 12'h004;
  localparam logic [11:0] CLOCK_STATUS  = 12'h008;
  localparam logic [11:0] ACCESS_STATUS = 12'h00C;
  localparam logic [11:0] SCRATCH       = 12'h010;
  localparam logic [11:0] SYSREF_CTRL   = 12'h100;
  localparam logic [11:0] SYSREF_STATUS = 12'h104;
  localparam logic [11:0] OUTPUT_CTRL   = 12'h108;
  localparam logic [11:0] TRAIN_PATTERN = 12'h10C;

  localparam int LINK_CTRL     = 'h00;
  localparam int SYNC_CFG      = 'h04;
  localparam int RELEASE_DELAY = 'h08;
  localparam int SAMPLE_DELAY  = 'h0C;
  localparam int EXPECT_ID     = 'h10;
  localparam int LINK_STATUS   = 'h14;
  localparam int LINK_ERRORS   = 'h18;
  localparam int SNAPSHOT      = 'h1C;
  localparam int ILAS_LANE0    = 'h20;
  localparam int ILAS_LANE1    = 'h30;
  localparam int COUNT_LANE0   = 'h40;
  localparam int COUNT_LANE1   = 'h80;
  localparam int COUNT_CLEAR   = 'hC0;

  localparam logic [31:0] LINK_ENABLE     = 32'h0000_0005;
  localparam logic [31:0] LINK_RESYNC     = 32'h0000_0007;
  localparam logic [31:0] DATAPATH_RESET  = 32'h0000_0015;
  localparam logic [31:0] LINK_UP_STATUS  = 32'h0001_1F1F;

  localparam int OKAY   = 0;
  localparam int SLVERR = 2;

  localparam int TX_CGS = 0;

  localparam int INJECT_DISPARITY    = 1;
  localparam int INJECT_NOT_IN_TABLE = 2;
  localparam int INJECT_CONTROL      = 3;
  localparam int INJECT_SYNC_LOSS    = 4;
  localparam int INJECT_ILAS_ORDER   = 5;
  localparam int INJECT_SPACED       = 6;
  localparam int INJECT_BURST        = 7;
  localparam int INJECT_SPREAD       = 8;
  localparam int INJECT_NO_R         = 9;
  localparam int INJECT_FALSE_COMMA  = 11;

  localparam int CHECK_RUN  = 3;
  localparam int CHECK_DONE = 4;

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
  logic stop_b;
  int   phy_mode;
  logic [7:0] rx_clk;

  initial begin
    period_a = 7.272;
    period_b = 10.0;
    period_aclk = 14.545;
    stop_b = 1'b0;
    phy_mode = 0;
    void'($value$plusargs("period_ns=%f", period_a));
    dev_clk_a = 1'b0;
    forever #(period_a / 2.0) dev_clk_a = ~dev_clk_a;
  end

  // dev_clk_b starts at a phase that no multiple of dev_clk_a meets
  initial begin
    dev_clk_b = 1'b0;
    #2.345;
    forever begin
      #(period_b / 2.0);
      dev_clk_b = stop_b ? 1'b0 : ~dev_clk_b;
    end
  end

  initial begin
    aclk = 1'b0;
    #1.1;
    forever #(period_aclk / 2.0) aclk = ~aclk;
  end

  // The bench copy of core_clk: the device clock in effect
  int   mode;
  real  t_core;
  logic core_ref;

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
  logic [19:0] rx_data [8];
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
    .rx_data_0     (rx_data[0]),
    .rx_data_1     (rx_data[1]),
    .rx_data_2     (rx_data[2]),
    .rx_data_3     (rx_data[3]),
    .rx_data_4     (rx_data[4]),
    .rx_data_5     (rx_data[5]),
    .rx_data_6     (rx_data[6]),
    .rx_data_7     (rx_data[7]),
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
  // Transmitters
  // ==========================================================================

  int          lane_delay [8];
  int          lane_offset [8];
  int          lane_phi [8];
  logic [7:0]  lane_did [8];
  logic [3:0]  lane_bid [8];
  logic [4:0]  lane_lid [8];
  logic [7:0]  lane_config_bits [8][14];
  logic        cgs_hold [8];
  logic        force_align [8];
  logic        line_invert [8];
  logic        playback [8];
  string       word_file [8];
  int          align_request [8];
  real         align_time [8];
  int          inject_request [8];
  int          inject_kind [8];

  // The bench connects tx_word to rx_data and sync_n to sync_to_tx, and
  // may put line or SYNC~ faults between them.
  logic [19:0] tx_word [8];
  logic [3:0]  sync_to_tx;

  int          tx_state [8];
  int          tx_epoch [8];
  int          tx_user_frames [8];
  int          tx_align_chars [8];
  real         tx_sync_seen [8];
  real         tx_ilas_start [8];
  int          tx_short_pulses [8];
  int          user_index [8];
  logic [15:0] user_sample [8];
  logic        user_corrupt [8];
  logic        user_toggle [8];

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_delay[lane] = first_lane_delay(lane);
      lane_offset[lane] = 0;
      lane_phi[lane] = 0;
      lane_did[lane] = 8'h00;
      lane_bid[lane] = 4'h0;
      lane_lid[lane] = 5'(lane);
      for (int index = 0; index < 14; index++) lane_config_bits[lane][index] = 8'h00;
      cgs_hold[lane] = 1'b0;
      force_align[lane] = 1'b0;
      line_invert[lane] = 1'b0;
      playback[lane] = 1'b0;
      word_file[lane] = "";
      align_request[lane] = 0;
      align_time[lane] = 0.0;
      inject_request[lane] = 0;
      inject_kind[lane] = 0;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    jrx_tx_lane #(.LANE(lane)) u_tx (
      .rx_clk          (rx_clk[lane]),
      .sync_n          (sync_to_tx[lane / 2]),
      .rx_data         (tx_word[lane]),
      .delay_frames    (lane_delay[lane]),
      .bit_offset      (lane_offset[lane]),
      .did             (lane_did[lane]),
      .bid             (lane_bid[lane]),
      .lid             (lane_lid[lane]),
      .config_bits     (lane_config_bits[lane]),
      .cgs_hold        (cgs_hold[lane]),
      .force_align     (force_align[lane]),
      .line_invert     (line_invert[lane]),
      .playback        (playback[lane]),
      .word_file       (word_file[lane]),
      .align_request   (align_request[lane]),
      .align_time      (align_time[lane]),
      .inject_request  (inject_request[lane]),
      .inject_kind     (inject_kind[lane]),
      .state           (tx_state[lane]),
      .epoch           (tx_epoch[lane]),
      .user_frames     (tx_user_frames[lane]),
      .align_chars     (tx_align_chars[lane]),
      .sync_seen_time  (tx_sync_seen[lane]),
      .ilas_start_time (tx_ilas_start[lane]),
      .short_pulses    (tx_short_pulses[lane]),
      .user_index      (user_index[lane]),
      .user_sample     (user_sample[lane]),
      .user_corrupt    (user_corrupt[lane]),
      .user_toggle     (user_toggle[lane])
    );
  end

  // ==========================================================================
  // Multiframe counter of the bench
  // ==========================================================================

  // Frame 0, phase 0 of the design's counter falls on the core edge at t_zero
  // (four core edges after the edge that samples the aligning SYSREF edge).
  real  t_zero;
  logic counter_valid;
  logic armed;
  logic timing_on;
  logic checks_on;

  initial begin
    mode = 0;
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

  int axi_errors;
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
  logic [1:0] link_polarity [4];
  int link_release [4];
  int link_sample_delay [4];
  int link_first_address [4];
  int link_training [4];
  logic [7:0] train_pattern;

  initial core_registers_reset();

  task automatic core_registers_reset();
    for (int link = 0; link < 4; link++) begin
      link_slot[link] = 0;
      link_offset[link] = 8;
      link_release[link] = 64;
      link_sample_delay[link] = 0;
      link_first_address[link] = 160;
      link_training[link] = 0;
      link_polarity[link] = 2'b00;
    end
    train_pattern = 8'h35;
  endtask

  // LINK_CTRL is written whole, so every write carries the polarity bits
  function automatic logic [31:0] link_ctrl(input int link, input logic [31:0] bits);
    return bits | {22'd0, link_polarity[link], 8'd0};
  endfunction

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

  task automatic set_sample_delay(input int link, input int frames);
    link_sample_delay[link] = frames;
    write_register(link_register(link, SAMPLE_DELAY), 32'(frames));
  endtask

  function automatic logic [31:0] expect_id_value(input int link);
    return {3'd0, lane_lid[2 * link + 1], 3'd0, lane_lid[2 * link], 4'd0, lane_bid[2 * link], lane_did[2 * link]};
  endfunction

  // ==========================================================================
  // Monitor counters and faults
  // ==========================================================================

  typedef int counter_set_t [2][10];

  task automatic read_counters(input int link, output counter_set_t counters);
    logic [31:0] data;
    for (int i = 0; i < 10; i++) begin
      read_register(link_register(link, COUNT_LANE0 + 4 * i), data);
      counters[0][i] = int'(data);
      read_register(link_register(link, COUNT_LANE1 + 4 * i), data);
      counters[1][i] = int'(data);
    end
  endtask

  task automatic snapshot(input int link, output counter_set_t counters);
    logic [31:0] data;
    write_register(link_register(link, SNAPSHOT), 32'h1);
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(link_register(link, SNAPSHOT), data);
      if (data[0] == 1'b0) break;
      if (attempt == 19) fail($sformatf("link %0d snapshot still in progress", link));
    end
    read_counters(link, counters);
  endtask

  task automatic inject(input int lane, input int kind);
    inject_kind[lane] = kind;
    inject_request[lane]++;
  endtask

  // ==========================================================================
  // DDR pin checkers
  // ==========================================================================

  int   restart_request [4];
  logic drop_allowed [4];
  logic ignore_data [4];
  logic vectors_mode [4];
  string vectors_file [4];
  int   latency_global;
  int   phase_global;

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
      drop_allowed[link] = 1'b0;
      ignore_data[link] = 1'b0;
      vectors_mode[link] = 1'b0;
      vectors_file[link] = "";
      starts_before[link] = 0;
    end
    latency_global = -1;
    phase_global = -1;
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
      .sample_delay      (link_sample_delay[link]),
      .latency_reference (latency_global),
      .training          (link_training[link]),
      .train_pattern     (train_pattern),
      .restart_request   (restart_request[link]),
      .checks_on         (checks_on),
      .ignore            (ignore_data[link]),
      .drop_allowed      (drop_allowed[link]),
      .phase_expected    (phase_global),
      .vectors_mode      (vectors_mode[link]),
      .vectors_file      (vectors_file[link]),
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

  // sync_constant is the core edge of every deassertion, counted from the
  // counter's edge of frame 32 x slot + offset, phase 0.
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
          if (SYNC_FRAMING_CHECKS && counter_valid && sync_constant >= 0 && wrap(edge_of(sync_fall_time[link]) - sync_constant, 2) != 0) begin
            fail($sformatf("error report on sync_n_%0d not started at a frame boundary", link));
          end
        end else begin
          if (!resync_allowed[link]) begin
            fail($sformatf("sync_n_%0d low for %0.1f ns with no resynchronization due", link, width));
          end
          // The request lasts 12 frames after lmfc_valid reaches the
          // partition, so sync_n rises 27 core cycles after frame 0 at the
          // earliest
          if (SYNC_FRAMING_CHECKS && counter_valid && t < t_zero + 27.0 * t_core - 0.01) begin
            fail($sformatf("sync_n_%0d released %0.1f ns after the counter was aligned, less than 12 frames", link, t - t_zero));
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
    for (int link = 0; link < 4; link++) resync_allowed[link] = 1'b1;
  endtask

  task automatic configure_links(input logic [3:0] mask = 4'hF);
    for (int link = 0; link < 4; link++) begin
      if (mask[link]) begin
        write_register(link_register(link, EXPECT_ID), expect_id_value(link));
        write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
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
  task automatic sysref_edge(input int high_cycles = 4);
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
    repeat (high_cycles) @(negedge core_ref);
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

  // Wait until both transmitters of the link send code group sync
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
    write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_RESYNC));
    wait_tx_cgs(link);
    wait_core(16);
  endtask

  // ==========================================================================
  // Clock switching
  // ==========================================================================

  task automatic wait_clock_status(input int expected_mode, output bit done);
    logic [31:0] status;
    done = 0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(CLOCK_STATUS, status);
      if (status[0] == expected_mode[0] && status[1] == 1'b1 && status[3] == 1'b0) begin
        done = 1;
        return;
      end
    end
    fail($sformatf("clock switch to %0d not complete, CLOCK_STATUS 0x%08h", expected_mode, status));
  endtask

  task automatic switch_clock(input int new_mode);
    bit done;
    for (int link = 0; link < 4; link++) restart(link);
    timing_on = 1'b0;
    write_register(CLOCK_SELECT, 32'(new_mode));
    phy_mode = new_mode;
    wait_clock_status(new_mode, done);
    set_mode(new_mode);
    armed = 1'b1;
    counter_valid = 1'b0;
    wait_core(32);
    for (int link = 0; link < 4; link++) begin
      if (sync_n[link] !== 1'b0) fail($sformatf("link %0d still synchronized after the clock switch", link));
    end
    timing_on = 1'b1;
  endtask

  // ==========================================================================
  // Run control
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

  // Starts the watchdog, which ends the run from its own process
  task automatic start_run();
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    #0.1;
    $display("NOTE test %s, dev_clk_a period %0.3f ns", test_name, period_a);
  endtask

  task automatic end_run();
    // Every SYNC~ pulse too short for a request must be an error report
    for (int lane = 0; lane < 8; lane++) begin
      if (tx_short_pulses[lane] != reports_seen[lane / 2]) begin
        fail($sformatf("transmitter %0d took %0d SYNC~ pulses for error reports, link %0d sent %0d", lane,
                       tx_short_pulses[lane], lane / 2, reports_seen[lane / 2]));
      end
    end
    for (int link = 0; link < 4; link++) begin
      if (!vectors_mode[link] && !ignore_data[link] && check_state[link] != CHECK_RUN && counter_valid) begin
        fail($sformatf("link %0d not delivering data at the end of the run", link));
      end
    end
    finish_run();
  endtask
