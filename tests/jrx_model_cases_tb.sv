// ============================================================================
// jrx_model_cases_tb.sv  Directed runs for the model counterexamples
// ============================================================================

`timescale 1ns/1ps

module jrx_model_cases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The cases re-arm the counter close to a slot and measure these SYNC~
  // times themselves, so the monitor's framing checks stay off.
  localparam bit SYNC_FRAMING_CHECKS = 1'b0;

  `include "jrx_bench_common.svh"

  // ==========================================================================
  // Constants of the cases
  // ==========================================================================

  // LINK_ERRORS bits of one lane
  localparam int NOT_IN_TABLE       = 1;
  localparam int UNEXPECTED_CONTROL = 2;
  localparam int ILAS_SEQUENCE      = 7;

  // Frames from the transmitter's word to the buffer's write port: the top's
  // capture register and the five stages of the lane receiver (specification,
  // sections 3.1 and 3.6)
  localparam real WRITE_PIPELINE = 6.0;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Lane clocks at the frame rate of the mode in effect
  // A lane clock rises at rx_phase + 2k half periods. A new phase takes
  // effect at the next edge, and no pulse is made shorter than 0.4 of a half
  // period, so a lane can be moved while its link is held.
  real rx_phase [8];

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

  function automatic int first_lane_delay(input int lane);
    return lane + 2;
  endfunction

  // ==========================================================================
  // SYNC~ path to the transmitters
  // ==========================================================================

  // Extra delay on the SYNC~ of link 0, standing for another board or corner.
  // It is changed only while the link holds SYNC~ low.
  real        sync_extra_ns;
  logic       sync_late;

  initial sync_extra_ns = 0.0;

  always @(sync_n[0]) sync_late <= #(sync_extra_ns) sync_n[0];

  assign sync_to_tx = {sync_n[3:1], (sync_extra_ns > 0.0) ? sync_late : sync_n[0]};

  // ==========================================================================
  // Line faults on lanes 0 and 1
  // ==========================================================================

  // The first /R/ of each of the next r_faults_left ILAS on a lane is
  // replaced by a group that is not in the code table and leaves the running
  // disparity alone. The /A/ that ends the first multiframe of each of the
  // next a_faults_left ILAS becomes K28.2 of the same column, which ends in
  // the same running disparity.
  int r_faults_left [2];
  int r_faults_done [2];
  int a_faults_left [2];
  int a_faults_done [2];
  int words_after_k [2];

  initial begin
    r_faults_left = '{0, 0};
    r_faults_done = '{0, 0};
    a_faults_left = '{0, 0};
    a_faults_done = '{0, 0};
    words_after_k = '{0, 0};
  end

  function automatic logic [9:0] line_order(input logic [5:0] c6, input logic [3:0] c4);
    logic [9:0] code;
    for (int i = 0; i < 6; i++) code[i] = c6[5 - i];
    for (int i = 0; i < 4; i++) code[6 + i] = c4[3 - i];
    return code;
  endfunction

  // Bit offset 0 keeps octet 0 in bits 9:0 of every word, where the line
  // faults look for /R/, and octet 1 in bits 19:10, where they look for /A/.
  logic [19:0] line_word [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_line_fault
    always @(tx_word[lane]) begin
      logic [19:0] word;
      word = tx_word[lane];

      // Each ILAS word differs from the one before, so word changes count frames
      if (word[19:10] == line_order(6'b001111, 4'b1010) || word[19:10] == line_order(6'b110000, 4'b0101)) begin
        words_after_k[lane] = 0;
      end else begin
        words_after_k[lane]++;
      end

      if (r_faults_left[lane] > 0 && words_after_k[lane] == 1) begin
        if (word[9:0] == line_order(6'b001111, 4'b0100)) begin
          word[9:0] = line_order(6'b111100, 4'b0100);
          r_faults_left[lane]--;
          r_faults_done[lane]++;
        end else if (word[9:0] == line_order(6'b110000, 4'b1011)) begin
          word[9:0] = line_order(6'b000011, 4'b1011);
          r_faults_left[lane]--;
          r_faults_done[lane]++;
        end
      end
      if (a_faults_left[lane] > 0 && words_after_k[lane] == 32) begin
        if (word[19:10] == line_order(6'b001111, 4'b0011)) begin
          word[19:10] = line_order(6'b001111, 4'b0101);
          a_faults_left[lane]--;
          a_faults_done[lane]++;
        end else if (word[19:10] == line_order(6'b110000, 4'b1100)) begin
          word[19:10] = line_order(6'b110000, 4'b1010);
          a_faults_left[lane]--;
          a_faults_done[lane]++;
        end
      end
      line_word[lane] = word;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_line
    if (lane < 2) begin : g_fault
      assign rx_data[lane] = line_word[lane];
    end else begin : g_direct
      assign rx_data[lane] = tx_word[lane];
    end
  end

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic check_latency(input int link);
    if (latency[link] < 0) return;
    if (latency_global < 0) begin
      latency_global = latency[link];
    end else if (latency[link] != latency_global) begin
      fail($sformatf("link %0d release-to-pin latency %0d core cycles, earlier %0d", link, latency[link], latency_global));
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

  task automatic wait_sync(input int link, input logic level, input int timeout_cycles, input string what);
    for (int half = 0; half < 2 * timeout_cycles; half++) begin
      if (sync_n[link] === level) return;
      @(posedge core_ref or negedge core_ref);
    end
    if (sync_n[link] !== level) fail($sformatf("%s: sync_n_%0d not %b within %0d core cycles", what, link, level, timeout_cycles));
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

  // Every link requests synchronization over the switch, and the counter
  // is re-armed by it and aligned by the next SYSREF edge.
  task automatic switch_mode(input int new_mode);
    switch_clock(new_mode);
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
  // low for 12 frames, or the transmitter takes it for an error report.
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

    // Counter re-arm with the slot 9 frames after the counter's frame 0
    set_sync_config(0, 0, 9);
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
    // The request lasts 12 frames after the counter turns valid, so the first
    // deassertion can come 27 core edges after its frame 0 (offset 11). The
    // one at offset 9, 23 edges after frame 0, must be let pass.
    if (rise_edge < 27) fail($sformatf("sync_n_0 rose %0d core edges after the counter's frame 0, before 12 frames of valid counter", rise_edge));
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
  // Case: ILAS sequence errors
  // ==========================================================================

  localparam int FAULT_R = 0;
  localparam int FAULT_A = 1;

  // Waits for a synchronization request, skipping error reports
  task automatic wait_request(input int link, input int timeout_cycles, input string what, output bit found);
    found = 1'b1;
    for (int cycle = 0; cycle < timeout_cycles; cycle++) begin
      if (sync_n[link] === 1'b0) begin
        wait_core(8);
        if (sync_n[link] === 1'b0) return;
      end
      @(posedge core_ref);
    end
    found = 1'b0;
    fail($sformatf("%s: no request on sync_n_%0d within %0d core cycles", what, link, timeout_cycles));
  endtask

  // A lost /R/ moves the frame boundary by one octet and a broken /A/ is a
  // misplaced control character. Either is an ILAS sequence error, after
  // which the lane returns to CS_INIT and the link requests synchronization
  // without software. Each of the count ILAS that follow loses its first
  // /R/ or /A/, and the next one brings the link up with correct samples.
  task automatic ilas_fault_trial(input int lane, input int kind, input int count);
    counter_set_t earlier;
    counter_set_t after;
    logic [31:0]  errors;
    logic [15:0]  expected;
    int           increase [2][10];
    int           done;
    real          width;
    bit           found;
    string        fault;
    string        what;

    fault = (kind == FAULT_R) ? "/R/ lost" : "/A/ replaced by K28.2";
    what = $sformatf("%0d %s on lane %0d", count, fault, lane);
    foreach (increase[row, i]) increase[row][i] = 0;
    increase[lane][5] = count;
    if (kind == FAULT_R) begin
      increase[lane][NOT_IN_TABLE] = count;
      expected = 16'((1 << NOT_IN_TABLE) | (1 << ILAS_SEQUENCE)) << (8 * lane);
    end else begin
      increase[lane][UNEXPECTED_CONTROL] = count;
      expected = 16'((1 << UNEXPECTED_CONTROL) | (1 << ILAS_SEQUENCE)) << (8 * lane);
    end

    ignore_data[0] = 1'b0;
    report_allowed[0] = 1'b1;
    snapshot(0, earlier);
    restart(0);
    write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
    wait_sync(0, 1'b0, 200, what);
    wait_tx_cgs(0);
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);
    r_faults_done[lane] = 0;
    a_faults_done[lane] = 0;
    if (kind == FAULT_R) r_faults_left[lane] = count;
    else a_faults_left[lane] = count;

    for (int attempt = 0; attempt < count; attempt++) begin
      wait_sync(0, 1'b1, 1500, $sformatf("%s, deassertion %0d", what, attempt));
      wait_request(0, 400, $sformatf("%s, request after ILAS %0d", what, attempt), found);
      if (!found) break;
      wait_sync(0, 1'b1, 1500, $sformatf("%s, end of request %0d", what, attempt));
      width = (last_rise[0] - last_fall[0]) / t_core;
      $display("NOTE %s: request %0d by the link, sync_n_0 low for %0.1f core cycles", what, attempt, width);
      if (width < 24.0) fail($sformatf("%s: request %0d lasted %0.1f core cycles, less than 12 frames", what, attempt, width));
    end
    wait_up(4'b0001, 3000);
    wait_core(200);

    done = (kind == FAULT_R) ? r_faults_done[lane] : a_faults_done[lane];
    if (done != count) fail($sformatf("%s: %0d faults made on the line", what, done));
    read_register(link_register(0, LINK_ERRORS), errors);
    $display("NOTE %s: LINK_ERRORS 0x%04h after the link came back", what, errors[15:0]);
    if (errors[15:0] !== expected) fail($sformatf("%s: LINK_ERRORS 0x%04h, expected 0x%04h", what, errors[15:0], expected));
    expect_register(link_register(0, LINK_STATUS), LINK_UP_STATUS);
    snapshot(0, after);
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 6; i++) begin
        if (after[l][i] != earlier[l][i] + increase[l][i]) begin
          fail($sformatf("%s: lane %0d counter %0d rose by %0d, expected %0d", what, l, i, after[l][i] - earlier[l][i],
                         increase[l][i]));
        end
      end
    end
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);
    report_allowed[0] = 1'b0;
    check_links_clean(4'b0001);
  endtask

  task automatic test_lost_r();
    lane_delay[0] = 30;
    lane_delay[1] = 28;
    power_on();
    bring_up();
    check_links_clean();
    ilas_fault_trial(0, FAULT_R, 1);
    ilas_fault_trial(0, FAULT_R, 4);
    ilas_fault_trial(1, FAULT_A, 1);
    check_links_clean();
  endtask

  // ==========================================================================
  // Case: false comma in leftover user data
  // ==========================================================================

  // After a request both transmitters send D20.1 and K28.7 until they take
  // it. A lane back in CS_INIT locks on the false comma, sees a false K28.5
  // and then a code group that is not in the table. Only CS_DATA counts such
  // errors, and the lanes must still synchronize on the real /K/.
  task automatic test_false_comma();
    counter_set_t earlier;
    counter_set_t after;

    power_on();
    bring_up();
    check_links_clean();
    snapshot(0, earlier);
    inject(0, INJECT_FALSE_COMMA);
    inject(1, INJECT_FALSE_COMMA);
    restart(0);
    write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
    wait_up(4'b0001, 3000);
    wait_core(200);
    snapshot(0, after);
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 6; i++) begin
        if (after[lane][i] != earlier[lane][i]) begin
          fail($sformatf("false comma after a request: lane %0d counter %0d rose by %0d", lane, i,
                         after[lane][i] - earlier[lane][i]));
        end
      end
    end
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
      switch_mode(1);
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

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "short_request";
    // about three times the simulated time of a passing run
    case (test_name)
      "window_edges": watchdog_ns = 3.6e5;
      "window_sweep": watchdog_ns = $test$plusargs("sweep=full") ? 4.0e8 : 4.0e6;
      "lap":          watchdog_ns = 1.6e5;
      default:        watchdog_ns = 1.0e5;
    endcase
    start_run();
    case (test_name)
      "short_request":   test_short_request();
      "ilas_in_request": test_ilas_in_request();
      "lost_r":          test_lost_r();
      "false_comma":     test_false_comma();
      "lap":             test_lap();
      "window_edges":    test_window_edges();
      "window_sweep":    test_window_sweep();
      "boundary":        test_boundary();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
