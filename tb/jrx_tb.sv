// ============================================================================
// jrx_tb.sv  Self-checking top-level testbench for jrx_top
// ============================================================================

`timescale 1ns/1ps

module jrx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SYNC~ monitor checks of framing and alignment
  localparam bit SYNC_FRAMING_CHECKS = 1'b1;

  `include "jrx_bench_common.svh"

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Lane clocks at twice the device clock period, each with its own phase.
  // A PHY lane whose clock stops holds it low.
  logic lane_clock_stop [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      lane_clock_stop[lane] = 1'b0;
      rx_clk[lane] = 1'b0;
      #(0.37 + 1.713 * lane);
      forever begin
        #((phy_mode == 1) ? period_b : period_a);
        rx_clk[lane] = lane_clock_stop[lane] ? 1'b0 : ~rx_clk[lane];
      end
    end
  end

  assign rx_data = tx_word;
  assign sync_to_tx = sync_n;

  function automatic int first_lane_delay(input int lane);
    return 0;
  endfunction

  // All four forwarded clocks come from one counter
  always @(negedge core_ref) begin
    if (timing_on && counter_valid && checks_on) begin
      if (out_clk !== 4'b0000 && out_clk !== 4'b1111) fail($sformatf("out_clk of the links differ: %b", out_clk));
    end
  end

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  // SYSREF edge whose sample lands offset core edges after a multiframe boundary
  task automatic sysref_at(input int offset_cycles, input int multiframes, input int high_cycles = 4);
    int target;
    target = edge_of($realtime) + 8;
    target = target + wrap(-4 + offset_cycles - target, 64 * multiframes);
    wait_until(time_of(target) - t_core / 2.0 - 0.05);
    sysref_edge(high_cycles);
  endtask

  task automatic check_latency(input int link);
    if (latency[link] < 0) return;
    if (latency_global < 0) begin
      latency_global = latency[link];
      if (latency_global > 16) fail($sformatf("release-to-pin latency %0d core cycles, more than 16", latency_global));
    end else if (latency[link] != latency_global) begin
      fail($sformatf("link %0d release-to-pin latency %0d core cycles, earlier %0d", link, latency[link], latency_global));
    end
    if (phase_global < 0 && clock_phase[link] >= 0) phase_global = clock_phase[link];
  endtask

  // Frames from the counter's deassertion frame to the transmitter seeing SYNC~ high
  task automatic measure_sync_path(input int link);
    real frames;
    for (int lane = 2 * link; lane <= 2 * link + 1; lane++) begin
      frames = (tx_sync_seen[lane] - t_zero) / (2.0 * t_core) - real'(32 * link_slot[link] + link_offset[link]);
      frames = frames - 256.0 * $floor(frames / 256.0);
      if (frames > sync_path_frames) sync_path_frames = frames;
    end
  endtask

  // SYNC_CFG.offset in the middle of the range of the specification's rule
  function automatic int rule_offset(input int phi);
    return wrap(phi - $rtoi($ceil(sync_path_frames)) + 16, 32);
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Counter reads return the last snapshot however the live counters move
  task automatic expect_snapshot_held(input int link, input counter_set_t copied, input string what);
    counter_set_t again;
    read_counters(link, again);
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 10; i++) begin
        if (again[lane][i] != copied[lane][i]) begin
          fail($sformatf("%s: link %0d lane %0d counter %0d reads %0d, its snapshot %0d", what, link, lane, i,
                         again[lane][i], copied[lane][i]));
        end
      end
    end
  endtask

  // Counters at or above MON_COUNTERS are not built and read zero, so the
  // counters that read nonzero must form a prefix of the list.
  int counters_built;

  initial counters_built = -1;

  task automatic note_counters_built(input counter_set_t counters);
    int highest;
    highest = 3;
    for (int i = 4; i < 10; i++) if (counters[0][i] != 0 || counters[1][i] != 0) highest = i;
    if (highest + 1 > counters_built) counters_built = highest + 1;
  endtask

  // ==========================================================================
  // Periodic SYSREF
  // ==========================================================================

  int periodic_multiframes;

  initial periodic_multiframes = 0;

  initial begin
    forever begin
      wait (periodic_multiframes > 0);
      sysref_at(0, periodic_multiframes);
    end
  end

  // ==========================================================================
  // Clock switching
  // ==========================================================================

  // Longest time between out_clk edges while watched
  logic watch_pause;
  real  longest_pause;
  real  out_clk_last;

  initial begin
    watch_pause = 1'b0;
    longest_pause = 0.0;
    out_clk_last = -1.0;
  end

  always @(out_clk[0]) begin
    if (watch_pause && out_clk_last >= 0.0 && $realtime - out_clk_last > longest_pause) begin
      longest_pause = $realtime - out_clk_last;
    end
    out_clk_last = $realtime;
  end

  // ==========================================================================
  // Figures
  // ==========================================================================

  int sysref_counts [$];

  task automatic record_sysref_count(input logic [3:0] mask);
    for (int link = 0; link < 4; link++) begin
      if (mask[link] && latency[link] >= 0) sysref_counts.push_back(wrap(first_edge[link] + 4, 512));
    end
  endtask

  function automatic int spread(input int values [$]);
    int low;
    int high;
    if (values.size() == 0) return -1;
    low = values[0];
    high = values[0];
    foreach (values[i]) begin
      if (values[i] < low) low = values[i];
      if (values[i] > high) high = values[i];
    end
    return high - low;
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int           delays [8] = '{2, 9, 0, 17, 5, 31, 11, 24};
    int           offsets [8] = '{0, 7, 13, 19, 3, 10, 16, 1};
    int           earlier [4];
    int           fewest;
    counter_set_t first [4];
    counter_set_t second [4];
    int           frames_sent [4][2];
    int           chars_sent [4][2];
    int           difference;

    for (int lane = 0; lane < 8; lane++) begin
      lane_delay[lane] = delays[lane];
      lane_offset[lane] = offsets[lane];
      force_align[lane] = 1'b1;
    end

    // swapped wires on lanes 1, 2, 5 and 6, their bits written with enable
    for (int lane = 0; lane < 8; lane++) line_invert[lane] = (lane % 4 == 1 || lane % 4 == 2);
    for (int link = 0; link < 4; link++) link_polarity[link] = wiring(link);
    power_on();
    bring_up();
    check_links_clean();
    expect_register(SYSREF_STATUS, 32'h0000_0101, 32'h0000_FF03);

    // counters over a stretch of steady traffic
    for (int link = 0; link < 4; link++) begin
      write_register(link_register(link, COUNT_CLEAR), 32'h1);
      snapshot(link, first[link]);
      for (int lane = 0; lane < 2; lane++) begin
        frames_sent[link][lane] = tx_user_frames[2 * link + lane];
        chars_sent[link][lane] = tx_align_chars[2 * link + lane];
      end
    end

    @(negedge core_ref);
    for (int link = 0; link < 4; link++) earlier[link] = good_frames[link];
    repeat (1000) @(negedge core_ref);
    fewest = 1 << 30;
    for (int link = 0; link < 4; link++) begin
      if (2 * (good_frames[link] - earlier[link]) < fewest) fewest = 2 * (good_frames[link] - earlier[link]);
    end

    wait_core(2000);
    for (int link = 0; link < 4; link++) begin
      snapshot(link, second[link]);
      note_counters_built(second[link]);
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < 10; i++) begin
          if ((i < 6 || i > 7) && second[link][lane][i] != 0) begin
            fail($sformatf("link %0d lane %0d counter %0d is %0d in clean traffic", link, lane, i, second[link][lane][i]));
          end
        end
        if (counters_built > 7) begin
          difference = (second[link][lane][7] - first[link][lane][7]) - (tx_user_frames[2 * link + lane] - frames_sent[link][lane]);
          if (difference > 40 || difference < -40) begin
            fail($sformatf("link %0d lane %0d counted %0d user frames, the transmitter sent about %0d", link, lane,
                           second[link][lane][7] - first[link][lane][7], tx_user_frames[2 * link + lane] - frames_sent[link][lane]));
          end
        end
        if (counters_built > 6) begin
          difference = (second[link][lane][6] - first[link][lane][6]) - (tx_align_chars[2 * link + lane] - chars_sent[link][lane]);
          if (difference > 8 || difference < -8) begin
            fail($sformatf("link %0d lane %0d counted %0d alignment characters, the transmitter sent about %0d", link, lane,
                           second[link][lane][6] - first[link][lane][6], tx_align_chars[2 * link + lane] - chars_sent[link][lane]));
          end
        end
      end
    end
    wait_core(400);
    for (int link = 0; link < 4; link++) expect_snapshot_held(link, second[link], "steady traffic");
    check_links_clean();
    $display("NOTE monitor counters built: %0d or more", counters_built);
    $display("FIGURE link_samples_per_kcycle %0d", fewest);
    $display("FIGURE release_to_pin_cycles %0d", latency_global);
  endtask

  // ==========================================================================
  // Test: resynchronization
  // ==========================================================================

  task automatic resync_trigger(input int kind, input int link, input int lane);
    case (kind)
      0, 3: write_register(link_register(link, LINK_CTRL), LINK_RESYNC);
      1: begin
        write_register(link_register(link, LINK_CTRL), LINK_ENABLE | (32'h20 << lane));
        write_register(link_register(link, LINK_CTRL), LINK_ENABLE);
      end
      2: begin
        write_register(link_register(link, LINK_CTRL), DATAPATH_RESET);
        write_register(link_register(link, LINK_CTRL), LINK_ENABLE);
      end
      default: write_register(SYSREF_CTRL, 32'h1);
    endcase
  endtask

  // Lane position in the release window, in frames above its lower end.
  // Rounds 0 and 1 put the two lanes of one link at opposite ends, and the
  // later rounds step through the window.
  function automatic int window_position(input int resync_mode, input int round, input int lane);
    if (round < 2) return ((lane + round) % 2 == 0) ? 0 : 247;
    return (101 * round + 37 * lane + 59 * resync_mode) % 248;
  endfunction

  task automatic test_resync(input int resync_mode);
    int          counts_a [$];
    int          counts [$];
    int          spread_a;
    int          spread_here;
    int          kind;
    int          link;
    logic [3:0]  mask;
    int          slot_target;
    int          phis [4] = '{12, 13, 15, 17};
    int          offsets [4];
    int          tx_start [4];
    int          shift;
    int          release_frames;
    int          receiver_depth;
    int          slot;
    int          ilas_address;
    int          longest;
    real         arrival;
    real         lane_d [2];
    real         d_low;
    real         d_high;
    bit          ends_in_one_link;
    logic [15:0] reached;

    power_on();
    bring_up();
    check_links_clean();
    for (int l = 0; l < 4; l++) if (latency[l] >= 0) counts_a.push_back(wrap(first_edge[l] + 4, 512));

    if (resync_mode == 1) begin
      switch_clock(1);
      sysref_edge();
      wait_up(4'hF);
      check_links_clean();
    end

    // A release delay of 244 frames puts the window at -8 to 240 frames, so
    // the lane delays reach both of its ends. Slot 3 keeps the
    // SYSREF-to-first-sample count at 504 core cycles.
    release_frames = 244;
    slot = 3;
    ilas_address = 32 * ((slot + 1) % 8);

    // Lane cycles from the transmitter's ILAS edge to the frame at the
    // buffer's ports with no lane delay (PHY capture and lane receiver)
    receiver_depth = 6;

    // SYNC~ reaches each transmitter 8 frames before its boundary, not the
    // rule's 16, so the ILAS starts 15 to 20 frames ahead of its address and
    // every link reaches the lower end with a lane delay of 0 or more.
    for (int l = 0; l < 4; l++) begin
      offsets[l] = wrap(phis[l] - $rtoi($ceil(sync_path_frames)) + 24, 32);
      arrival = real'(offsets[l]) + sync_path_frames;
      tx_start[l] = phis[l];
      while (real'(tx_start[l]) < arrival) tx_start[l] += 32;
      tx_start[l] -= 32;
    end

    // common configuration, lanes in the middle of the window
    for (int l = 0; l < 4; l++) begin
      cgs_hold[2 * l] = 1'b1;
      cgs_hold[2 * l + 1] = 1'b1;
      restart(l);
    end
    write_register(SYSREF_CTRL, 32'h1);
    for (int l = 0; l < 4; l++) wait_tx_cgs(l);
    for (int lane = 0; lane < 8; lane++) lane_delay[lane] = release_frames - 128 - tx_start[lane / 2] - receiver_depth;
    counter_valid = 1'b0;
    armed = 1'b1;
    for (int l = 0; l < 4; l++) begin
      lane_phi[2 * l] = phis[l];
      lane_phi[2 * l + 1] = phis[l];
      set_sync_config(l, slot, offsets[l]);
      set_release_delay(l, release_frames);
    end
    sysref_edge();
    for (int l = 0; l < 8; l++) cgs_hold[l] = 1'b0;
    wait_up(4'hF);
    periodic_multiframes = 8;

    d_low = 1.0e9;
    d_high = -1.0e9;
    ends_in_one_link = 0;
    reached = '0;
    for (int round = 0; round < 20; round++) begin
      kind = round % 5;
      link = round % 4;
      mask = (kind == 4) ? 4'hF : 4'(1 << link);
      slot_target = round % 8;

      // flags of the previous alignment, before the trigger clears them
      check_links_clean(mask);

      for (int l = 0; l < 4; l++) begin
        if (mask[l]) begin
          cgs_hold[2 * l] = 1'b1;
          cgs_hold[2 * l + 1] = 1'b1;
          restart(l);
        end
      end

      if (kind == 4) begin
        // re-arm and align the counter again at another phase
        periodic_multiframes = 0;
        wait_core(600);
        resync_trigger(kind, link, 0);
        counter_valid = 1'b0;
        armed = 1'b1;
        timing_on = 1'b0;
        shift = 37 + 11 * round;
        wait_core(shift);
        sysref_edge();
      end else begin
        resync_trigger(kind, link, round % 2);
      end

      // lane delays that place d at its window position
      longest = 0;
      for (int l = 0; l < 4; l++) begin
        if (mask[l]) begin
          wait_tx_cgs(l);
          for (int lane = 2 * l; lane <= 2 * l + 1; lane++) begin
            lane_delay[lane] = release_frames - 252 + window_position(resync_mode, round, lane) - tx_start[l] - receiver_depth;
            if (lane_delay[lane] > longest) longest = lane_delay[lane];
          end
        end
      end

      // splicing the lane delays may have left code errors behind
      wait_core(40);
      for (int l = 0; l < 4; l++) if (mask[l]) write_register(link_register(l, LINK_ERRORS), 32'h0000_FFFF);

      // code group sync completes in slot slot_target of the counter
      wait_until(time_of(next_frame_edge(wrap(32 * slot_target + 2 - longest - receiver_depth, 256), 8)));
      for (int l = 0; l < 4; l++) begin
        if (mask[l]) begin
          cgs_hold[2 * l] = 1'b0;
          cgs_hold[2 * l + 1] = 1'b0;
        end
      end
      if (kind == 4) periodic_multiframes = 8;
      wait_up(mask, 3000);
      for (int l = 0; l < 4; l++) begin
        if (mask[l] && latency[l] >= 0) counts.push_back(wrap(first_edge[l] + 4, 512));
      end
      $display("NOTE resync %0d (kind %0d, link mask %b, code group sync in slot %0d): SYSREF to first sample %0d core cycles",
               round, kind, mask, slot_target, counts[counts.size() - 1]);

      // d of each lane, from the start of its ILAS at the transmitter
      for (int l = 0; l < 4; l++) begin
        if (mask[l]) begin
          for (int k = 0; k < 2; k++) begin
            lane_d[k] = wrap_frames((tx_ilas_start[2 * l + k] - t_zero) / (2.0 * t_core) - real'(ilas_address))
                      + real'(lane_delay[2 * l + k] + receiver_depth);
            $display("NOTE round %0d lane %0d: lane delay %0d frames, d %0.2f frames", round, 2 * l + k,
                     lane_delay[2 * l + k], lane_d[k]);
            if (lane_d[k] < real'(release_frames - 252) || lane_d[k] > real'(release_frames - 4)) begin
              fail($sformatf("round %0d lane %0d: d of %0.2f frames outside the window", round, 2 * l + k, lane_d[k]));
            end else begin
              reached[$rtoi(lane_d[k] - real'(release_frames - 252)) / 16] = 1'b1;
            end
            if (lane_d[k] < d_low) d_low = lane_d[k];
            if (lane_d[k] > d_high) d_high = lane_d[k];
          end
          if ((lane_d[0] <= real'(release_frames - 250) && lane_d[1] >= real'(release_frames - 6))
              || (lane_d[1] <= real'(release_frames - 250) && lane_d[0] >= real'(release_frames - 6))) begin
            ends_in_one_link = 1;
          end
        end
      end
    end
    periodic_multiframes = 0;
    check_links_clean();

    // coverage of the window
    if (d_low > real'(release_frames - 250) || d_high < real'(release_frames - 6)) begin
      fail($sformatf("d covers %0.2f to %0.2f frames, not both ends of the window", d_low, d_high));
    end
    if (reached != 16'hFFFF) fail($sformatf("16-frame bins of the window not reached: %b", ~reached));
    if (!ends_in_one_link) fail("no link had its lanes at both ends of the window");
    $display("FIGURE resync_delay_min_frames %0.2f", d_low);
    $display("FIGURE resync_delay_max_frames %0.2f", d_high);

    spread_here = spread(counts);
    if (counts.size() < 20) fail($sformatf("only %0d resynchronizations measured", counts.size()));
    if (resync_mode == 1) begin
      spread_a = spread(counts_a);
      $display("NOTE mode A bring-up spread %0d, mode B spread %0d over %0d", spread_a, spread_here, counts.size());
      if (spread_a > spread_here) spread_here = spread_a;
    end
    if (spread_here != 0) fail($sformatf("SYSREF-to-first-sample count varies by %0d core cycles", spread_here));
    $display("FIGURE resync_spread_cycles %0d", spread_here);
  endtask

  // ==========================================================================
  // Test: SYSREF
  // ==========================================================================

  task automatic test_sysref();
    logic [31:0] status;
    int          edges;
    int          periods [4] = '{1, 2, 4, 8};

    for (int lane = 0; lane < 8; lane++) lane_delay[lane] = 3 * lane;
    power_on();
    expect_register(SYSREF_STATUS, 32'h0, 32'h0000_0003);
    bring_up();
    expect_register(SYSREF_STATUS, 32'h0000_0101, 32'h0000_FF03);
    edges = 1;

    // periodic SYSREF keeps the counter where it is
    foreach (periods[i]) begin
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) sysref_at(0, periods[i]);
      edges += 3;
      wait_core(16);
      expect_register(SYSREF_STATUS, {16'd0, 8'(edges), 8'h01}, 32'h0000_FF03);
    end

    // edges off the multiframe grid: flagged, counter and data untouched
    sysref_at(2, 1);
    wait_core(16);
    expect_register(SYSREF_STATUS, {16'd0, 8'(edges + 1), 8'h03}, 32'h0000_FF03);
    write_register(SYSREF_STATUS, 32'h2);
    expect_register(SYSREF_STATUS, {16'd0, 8'(edges + 1), 8'h01}, 32'h0000_FF03);
    sysref_at(1, 1);
    wait_core(16);
    expect_register(SYSREF_STATUS, {16'd0, 8'(edges + 2), 8'h03}, 32'h0000_FF03);
    edges += 2;

    // edges seen saturate
    for (int i = 0; i < 260; i++) begin
      sysref_edge(2);
      @(negedge core_ref);
    end
    wait_core(16);
    expect_register(SYSREF_STATUS, 32'h0000_FF03, 32'h0000_FF03);
    write_register(SYSREF_STATUS, 32'h2);
    expect_register(SYSREF_STATUS, 32'h0000_FF01, 32'h0000_FF03);
    wait_core(200);
    check_links_clean();

    // re-arm: every link resynchronizes to the new alignment. Its release
    // frame 6 comes too early after the aligning edge, so the release waits
    // for the counter's next lap.
    for (int link = 0; link < 4; link++) restart(link);
    for (int link = 0; link < 4; link++) set_sync_config(link, 0, 6);
    write_register(SYSREF_CTRL, 32'h1);
    timing_on = 1'b0;
    counter_valid = 1'b0;
    armed = 1'b1;
    wait_core(40);
    expect_register(SYSREF_STATUS, 32'h0, 32'h0000_0001);
    wait_core(101);
    sysref_edge();
    wait_up(4'hF);
    expect_register(SYSREF_STATUS, 32'h1, 32'h0000_0003);
    wait_core(300);
    check_links_clean();
  endtask

  // ==========================================================================
  // Test: mode switching
  // ==========================================================================

  task automatic aresetn_alone(input int expected_mode);
    logic [31:0] data;
    int          response;
    write_register(SCRATCH, 32'h1234_5678);
    wait_core(7);
    #1.7;
    aresetn = 1'b0;
    repeat (5) @(posedge aclk);
    @(negedge aclk);
    aresetn = 1'b1;
    axi.read(SCRATCH, data, response, 1);
    if (response != OKAY || data !== 32'h0) fail($sformatf("SCRATCH after aresetn: response %0d, 0x%08h", response, data));
    expect_register(CLOCK_SELECT, 32'(expected_mode), 32'h1);
    expect_register(CLOCK_STATUS, 32'h2 | 32'(expected_mode), 32'h0000_000B);
    expect_register(link_register(1, EXPECT_ID), expect_id_value(1));
    wait_core(200);
    check_links_clean();
  endtask

  task automatic test_mode_switch();
    for (int lane = 0; lane < 8; lane++) begin
      lane_delay[lane] = 5 * lane + 1;
      lane_offset[lane] = (3 * lane) % 20;
    end
    power_on();
    bring_up();
    wait_core(200);

    for (int i = 0; i < 4; i++) begin
      switch_clock((i % 2 == 0) ? 1 : 0);
      sysref_edge();
      wait_up(4'hF);
      wait_core(200);
      check_links_clean();
      if (i == 0) aresetn_alone(1);
      if (i == 2) begin
        // re-arm in mode B at another phase
        for (int link = 0; link < 4; link++) restart(link);
        write_register(SYSREF_CTRL, 32'h1);
        timing_on = 1'b0;
        counter_valid = 1'b0;
        armed = 1'b1;
        wait_core(77);
        sysref_edge();
        wait_up(4'hF);
        check_links_clean();
      end
    end
    aresetn_alone(0);
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  task automatic expect_counters(input int link, input counter_set_t earlier, input int lane, input int index,
                                 input int increase, input string what);
    counter_set_t after;
    snapshot(link, after);
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 6; i++) begin
        int expected;
        expected = earlier[l][i] + ((l == lane && i == index) ? increase : 0);
        if (after[l][i] != expected) begin
          fail($sformatf("%s: link %0d lane %0d counter %0d is %0d, expected %0d", what, link, l, i, after[l][i], expected));
        end
      end
    end
  endtask

  task automatic single_error(input int link, input int lane, input int kind, input int flag_bit, input int counter,
                              input bit report_on, input string what);
    counter_set_t earlier;
    int           reports_before;
    logic [31:0]  errors;
    snapshot(link, earlier);
    reports_before = reports_seen[link];
    report_allowed[link] = report_on;
    inject(2 * link + lane, kind);
    wait_core(120);
    read_register(link_register(link, LINK_ERRORS), errors);
    if (errors[15:0] !== 16'(1 << (flag_bit + 8 * lane))) begin
      fail($sformatf("%s: LINK_ERRORS 0x%04h, expected 0x%04h", what, errors[15:0], 16'(1 << (flag_bit + 8 * lane))));
    end
    write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
    expect_register(link_register(link, LINK_ERRORS), 32'h0, 32'h0000_FFFF);
    expect_counters(link, earlier, lane, counter, 1, what);
    if (reports_seen[link] - reports_before != (report_on ? 1 : 0)) begin
      fail($sformatf("%s: %0d error reports on sync_n_%0d, expected %0d", what, reports_seen[link] - reports_before,
                     link, report_on ? 1 : 0));
    end
    report_allowed[link] = 1'b0;
  endtask

  task automatic test_errors();
    counter_set_t earlier;
    logic [31:0]  errors;
    int           reports_before;

    for (int lane = 0; lane < 8; lane++) begin
      lane_delay[lane] = lane;
      force_align[lane] = 1'b1;
    end
    power_on();
    bring_up();
    check_links_clean();
    for (int link = 0; link < 4; link++) write_register(link_register(link, COUNT_CLEAR), 32'h1);

    // the required errors, each with one error report
    single_error(1, 0, INJECT_DISPARITY, 0, 0, 1, "disparity error");
    single_error(1, 1, INJECT_NOT_IN_TABLE, 1, 1, 1, "not-in-table error");
    single_error(1, 0, INJECT_CONTROL, 2, 2, 1, "K28.5 in octet 0 of a user frame");
    single_error(2, 1, INJECT_DISPARITY, 0, 0, 1, "disparity error on link 2");

    // no report with the report disabled
    write_register(link_register(3, LINK_CTRL), 32'h1);
    single_error(3, 0, INJECT_NOT_IN_TABLE, 1, 1, 0, "not-in-table error with the report off");
    write_register(link_register(3, LINK_CTRL), LINK_ENABLE);

    // two errors within two frames give one report
    snapshot(0, earlier);
    reports_before = reports_seen[0];
    report_allowed[0] = 1'b1;
    inject(0, INJECT_NOT_IN_TABLE);
    inject(1, INJECT_NOT_IN_TABLE);
    wait_core(120);
    report_allowed[0] = 1'b0;
    if (reports_seen[0] - reports_before != 1) begin
      fail($sformatf("two errors in one frame gave %0d error reports", reports_seen[0] - reports_before));
    end
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);

    // loss of code group sync: three invalid octets, then a resynchronization
    snapshot(2, earlier);
    restart(2);
    inject(4, INJECT_SYNC_LOSS);
    wait_up(4'b0100);
    read_register(link_register(2, LINK_ERRORS), errors);
    if (errors[15:0] !== 16'h000A) fail($sformatf("code group sync loss: LINK_ERRORS 0x%04h, expected 0x000A", errors[15:0]));
    begin
      counter_set_t after;
      snapshot(2, after);
      if (after[0][1] != earlier[0][1] + 3) fail($sformatf("code group sync loss: %0d not-in-table errors counted, expected 3", after[0][1] - earlier[0][1]));
      if (after[0][3] != earlier[0][3] + 1) fail($sformatf("code group sync loss: %0d sync errors counted, expected 1", after[0][3] - earlier[0][3]));
      if (after[0][0] != earlier[0][0]) fail("code group sync loss counted as a disparity error");
      note_counters_built(after);
    end
    write_register(link_register(2, LINK_ERRORS), 32'h0000_FFFF);

    // configuration mismatch: flagged and counted, the link keeps running
    snapshot(3, earlier);
    write_register(link_register(3, EXPECT_ID), expect_id_value(3) ^ 32'h0000_005A);
    restart(3);
    write_register(link_register(3, LINK_CTRL), LINK_RESYNC);
    wait_up(4'b1000);
    expect_register(link_register(3, LINK_ERRORS), 32'h0000_1010, 32'h0000_FFFF);
    expect_register(link_register(3, LINK_STATUS), 32'h0001_1717);
    if (counters_built > 4) begin
      counter_set_t after;
      snapshot(3, after);
      if (after[0][4] != earlier[0][4] + 1 || after[1][4] != earlier[1][4] + 1) fail("configuration mismatch not counted once per lane");
    end
    write_register(link_register(3, EXPECT_ID), expect_id_value(3));
    write_register(link_register(3, LINK_ERRORS), 32'h0000_FFFF);
    restart(3);
    write_register(link_register(3, LINK_CTRL), LINK_RESYNC);
    wait_up(4'b1000);

    // /Q/ repeated in the third ILAS multiframe
    snapshot(0, earlier);
    report_allowed[0] = 1'b1;
    inject(1, INJECT_ILAS_ORDER);
    restart(0);
    write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
    wait_up(4'b0001);
    report_allowed[0] = 1'b0;
    expect_register(link_register(0, LINK_ERRORS), 32'h0000_8400, 32'h0000_FFFF);
    if (counters_built > 5) begin
      counter_set_t after;
      snapshot(0, after);
      if (after[1][5] != earlier[1][5] + 1 || after[1][2] != earlier[1][2] + 1) begin
        fail("ILAS sequence error not counted as one ILAS sequence error and one unexpected control character");
      end
    end
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);

    spaced_errors();
    error_bursts();
    spread_loss();
    ilas_faults_held();

    wait_core(200);
    check_links_clean();
  endtask

  // Counters of one link against an earlier snapshot, with the increase
  // expected of each lane's counters 0 to 5
  task automatic expect_increase(input int link, input counter_set_t earlier, input int increase [2][6],
                                 input string what, output counter_set_t after);
    snapshot(link, after);
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 6; i++) begin
        if (after[lane][i] != earlier[lane][i] + increase[lane][i]) begin
          fail($sformatf("%s: link %0d lane %0d counter %0d rose by %0d, expected %0d", what, link, lane, i,
                         after[lane][i] - earlier[lane][i], increase[lane][i]));
        end
      end
    end
  endtask

  // Isolated not-in-table octets on every lane, at both octet positions and
  // four or more valid octets apart. The error count of CS_DATA never
  // reaches three, so every lane keeps code group sync.
  task automatic spaced_errors();
    counter_set_t earlier [4];
    counter_set_t after;
    int           increase [2][6];
    logic [31:0]  errors;

    foreach (increase[row, i]) increase[row][i] = 0;
    increase[0][1] = 7;
    increase[1][1] = 7;
    for (int link = 0; link < 4; link++) begin
      snapshot(link, earlier[link]);
      report_allowed[link] = 1'b1;
    end
    for (int lane = 0; lane < 8; lane++) inject(lane, INJECT_SPACED);
    wait_core(2 * 40 + 160);
    for (int link = 0; link < 4; link++) begin
      report_allowed[link] = 1'b0;
      read_register(link_register(link, LINK_ERRORS), errors);
      if (errors[15:0] !== 16'h0202) begin
        fail($sformatf("isolated invalid octets: link %0d LINK_ERRORS 0x%04h, expected 0x0202", link, errors[15:0]));
      end
      write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
      expect_increase(link, earlier[link], increase, "isolated invalid octets", after);
      expect_register(link_register(link, LINK_STATUS), LINK_UP_STATUS);
    end
  endtask

  // Sixteen frames in a row with K28.5 in octet 0, one lane of each link at
  // a time. A report holds SYNC~ low for two frames and the two frames after
  // it start no report, so a new report follows every four to six frames.
  task automatic error_bursts();
    counter_set_t earlier [4];
    counter_set_t after;
    int           increase [2][6];
    int           reports_before [4];
    int           reports;
    logic [31:0]  errors;

    for (int lane = 0; lane < 2; lane++) begin
      foreach (increase[row, i]) increase[row][i] = 0;
      increase[lane][2] = 16;
      for (int link = 0; link < 4; link++) begin
        snapshot(link, earlier[link]);
        reports_before[link] = reports_seen[link];
        report_allowed[link] = 1'b1;
      end
      for (int link = 0; link < 4; link++) inject(2 * link + lane, INJECT_BURST);
      wait_core(2 * 16 + 160);
      for (int link = 0; link < 4; link++) begin
        report_allowed[link] = 1'b0;
        reports = reports_seen[link] - reports_before[link];
        if (reports < 3 || reports > 4) begin
          fail($sformatf("16 frames with errors on lane %0d gave %0d error reports on sync_n_%0d, expected 3 or 4",
                         2 * link + lane, reports, link));
        end
        read_register(link_register(link, LINK_ERRORS), errors);
        if (errors[15:0] !== 16'(32'h4 << (8 * lane))) begin
          fail($sformatf("error burst on lane %0d: LINK_ERRORS 0x%04h", 2 * link + lane, errors[15:0]));
        end
        write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
        expect_increase(link, earlier[link], increase, "error burst", after);
      end
    end
  endtask

  // Three invalid octets one frame apart: with a single valid octet between
  // them the count reaches three, and lane 1 of every link loses sync
  task automatic spread_loss();
    counter_set_t earlier [4];
    counter_set_t after;
    int           increase [2][6];

    foreach (increase[row, i]) increase[row][i] = 0;
    increase[1][1] = 3;
    increase[1][3] = 1;
    for (int link = 0; link < 4; link++) begin
      snapshot(link, earlier[link]);
      report_allowed[link] = 1'b1;
      restart(link);
    end
    for (int link = 0; link < 4; link++) inject(2 * link + 1, INJECT_SPREAD);
    wait_up(4'hF);
    for (int link = 0; link < 4; link++) begin
      report_allowed[link] = 1'b0;
      expect_register(link_register(link, LINK_ERRORS), 32'h0000_0A00, 32'h0000_FFFF);
      write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
      expect_increase(link, earlier[link], increase, "three invalid octets one frame apart", after);
    end
  endtask

  // /Q/ repeated on one lane and a data octet for /R/ on the other, in the
  // third ILAS multiframe of every link. Then a counter clear: reads keep
  // the snapshot until the next one.
  task automatic ilas_faults_held();
    counter_set_t earlier [4];
    counter_set_t after [4];
    counter_set_t cleared;
    int           increase [2][6];
    int           repeated;

    for (int link = 0; link < 4; link++) begin
      repeated = link % 2;
      snapshot(link, earlier[link]);
      report_allowed[link] = 1'b1;
      inject(2 * link + repeated, INJECT_ILAS_ORDER);
      inject(2 * link + 1 - repeated, INJECT_NO_R);
      restart(link);
      write_register(link_register(link, LINK_CTRL), LINK_RESYNC);
    end
    wait_up(4'hF);
    for (int link = 0; link < 4; link++) begin
      repeated = link % 2;
      foreach (increase[row, i]) increase[row][i] = 0;
      increase[0][5] = 1;
      increase[1][5] = 1;
      increase[repeated][2] = 1;
      report_allowed[link] = 1'b0;
      expect_register(link_register(link, LINK_ERRORS), (repeated == 0) ? 32'h0000_8084 : 32'h0000_8480, 32'h0000_FFFF);
      write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
      expect_increase(link, earlier[link], increase, "ILAS sequence errors", after[link]);
      write_register(link_register(link, COUNT_CLEAR), 32'h1);
    end
    wait_core(40);
    for (int link = 0; link < 4; link++) begin
      expect_snapshot_held(link, after[link], "counter clear");
      snapshot(link, cleared);
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < 6; i++) begin
          if (cleared[lane][i] != 0) fail($sformatf("link %0d lane %0d counter %0d is %0d after a clear", link, lane, i, cleared[lane][i]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Soft reset through LINK_CTRL, then an access in the first aclk cycle after it
  task automatic soft_reset(input int link, input logic [31:0] bits);
    logic [31:0] data;
    int          response;
    restart(link);
    write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE | bits));
    wait_core(20);
    write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
    axi.read(link_register(link, LINK_CTRL), data, response, 1);
    if (response != OKAY || data !== link_ctrl(link, LINK_ENABLE)) begin
      fail($sformatf("LINK_CTRL read in the first cycle after a soft reset: response %0d, 0x%08h", response, data));
    end
    wait_up(4'(1 << link));
  endtask

  // Accesses are refused until the old handshake is discarded; the first one
  // served must return the register's own value.
  task automatic discard_stale(input int link);
    logic [31:0] data;
    int          response;
    for (int attempt = 0; attempt < 40; attempt++) begin
      axi.read(link_register(link, EXPECT_ID), data, response);
      if (response == OKAY) begin
        if (data !== expect_id_value(link)) fail($sformatf("read after a timed-out access returned 0x%08h, expected 0x%08h", data, expect_id_value(link)));
        break;
      end
      if (response != SLVERR) fail($sformatf("read after a timed-out access: response %0d", response));
      if (attempt == 39) fail("timed-out handshake never discarded");
    end
    expect_register(ACCESS_STATUS, 32'h1, 32'h3);
    write_register(ACCESS_STATUS, 32'h1);
    expect_register(ACCESS_STATUS, 32'h0, 32'h3);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int          response;
    int          cycles;
    bit          done;

    for (int lane = 0; lane < 8; lane++) lane_delay[lane] = 2 * lane;
    power_on();
    bring_up();
    write_register(SCRATCH, 32'hC0DE_0001);

    // aresetn alone
    aresetn_alone(0);

    // each lane soft reset and each datapath soft reset
    for (int lane = 0; lane < 8; lane++) soft_reset(lane / 2, 32'h20 << (lane % 2));
    for (int link = 0; link < 4; link++) soft_reset(link, 32'h10);
    check_links_clean();

    // core_clk stopped: select a stopped dev_clk_b
    stop_b = 1'b1;
    for (int link = 0; link < 4; link++) restart(link);
    timing_on = 1'b0;
    write_register(CLOCK_SELECT, 32'h1);
    axi.write_strobe(TRAIN_PATTERN, 32'h0000_00C3, 4'hF, response, cycles);
    if (!(response == SLVERR || response == OKAY) || cycles > 70) begin
      fail($sformatf("write as core_clk stops: response %0d after %0d cycles", response, cycles));
    end
    repeat (40) @(posedge aclk);
    read_register(CLOCK_STATUS, data);
    if (data[1] !== 1'b0) fail($sformatf("CLOCK_STATUS 0x%08h shows core_clk running while it is stopped", data));
    axi.read_timed(link_register(1, EXPECT_ID), data, response, cycles);
    if (response != SLVERR || cycles > 70) fail($sformatf("read with core_clk stopped: response %0d after %0d cycles", response, cycles));
    expect_register(ACCESS_STATUS, 32'h1, 32'h1);
    write_register(CLOCK_SELECT, 32'h0);
    wait_clock_status(0, done);
    if (!done) begin
      // go on with the rest of the run once dev_clk_b runs again
      stop_b = 1'b0;
      wait_clock_status(0, done);
      if (!done) fail("switch back to dev_clk_a not complete even with dev_clk_b running");
    end
    discard_stale(1);

    // a handshake cut off by dev_clk_b stopping: its late acknowledge must
    // not complete the next access
    stop_b = 1'b0;
    switch_clock(1);
    fork
      axi.read_timed(link_register(1, EXPECT_ID), data, response, cycles);
      begin
        @(negedge aclk);
        stop_b = 1'b1;
      end
    join
    if (response != SLVERR || cycles > 70) fail($sformatf("read cut off by the clock stopping: response %0d after %0d cycles", response, cycles));
    expect_register(ACCESS_STATUS, 32'h3, 32'h3);
    timing_on = 1'b0;
    write_register(CLOCK_SELECT, 32'h0);
    phy_mode = 0;
    wait_clock_status(0, done);
    if (!done) begin
      stop_b = 1'b0;
      wait_clock_status(0, done);
      if (!done) fail("switch back to dev_clk_a not complete even with dev_clk_b running");
    end
    set_mode(0);
    discard_stale(2);
    stop_b = 1'b0;
    armed = 1'b1;
    counter_valid = 1'b0;
    timing_on = 1'b1;
    sysref_edge();
    wait_up(4'hF);

    // rst_n alone in mode B: the clock select returns to dev_clk_a
    switch_clock(1);
    sysref_edge();
    wait_up(4'hF);
    for (int link = 0; link < 4; link++) restart(link);
    timing_on = 1'b0;
    wait_core(13);
    #0.9;

    // with a link read in flight: SLVERR, and no timeout is recorded
    fork
      axi.read_timed(link_register(3, EXPECT_ID), data, response, cycles);
      begin
        do @(posedge aclk); while (!(s_axi_arvalid && s_axi_arready));
        repeat (3) @(posedge aclk);
        #0.9;
        rst_n = 1'b0;
        core_registers_reset();
        phy_mode = 0;
        set_mode(0);
        armed = 1'b1;
        counter_valid = 1'b0;
        repeat (4) @(posedge aclk);
        @(negedge aclk);
        rst_n = 1'b1;
      end
    join
    if (response != SLVERR) fail($sformatf("read in flight at rst_n: response %0d after %0d cycles", response, cycles));
    axi.read(link_register(2, RELEASE_DELAY), data, response, 1);
    if (response != OKAY || data !== 32'h40) fail($sformatf("RELEASE_DELAY after rst_n: response %0d, 0x%08h", response, data));
    expect_register(CLOCK_SELECT, 32'h0);
    expect_register(ACCESS_STATUS, 32'h0, 32'h3);
    expect_register(SCRATCH, 32'h0);
    expect_register(link_register(1, EXPECT_ID), 32'h0100_0000);
    write_register(SCRATCH, 32'hC0DE_0002);
    wait_core(32);
    timing_on = 1'b1;
    bring_up();
    expect_register(SCRATCH, 32'hC0DE_0002);
    check_links_clean();
  endtask

  // ==========================================================================
  // Test: sample delay and training pattern
  // ==========================================================================

  task automatic test_delay_training();
    int          base_edge;
    int          long_edge;

    for (int lane = 0; lane < 8; lane++) lane_delay[lane] = lane + 4;
    power_on();
    bring_up();

    // delay changes in traffic take effect on the next frame
    wait_core(700);
    set_sample_delay(2, 255);
    wait_core(200);
    set_sample_delay(0, 17);
    wait_core(200);
    set_sample_delay(2, 0);
    set_sample_delay(0, 0);
    wait_core(200);

    // 0 and 255 frames, measured from SYSREF after a resynchronization
    restart(1);
    write_register(link_register(1, LINK_CTRL), LINK_RESYNC);
    wait_up(4'b0010);
    base_edge = wrap(first_edge[1], 512);
    restart(1);
    write_register(link_register(1, LINK_CTRL), LINK_RESYNC);
    wait_tx_cgs(1);
    set_sample_delay(1, 255);
    wait_up(4'b0010, 5000);
    long_edge = wrap(first_edge[1], 512);
    if (wrap(long_edge - base_edge, 512) != 510) begin
      fail($sformatf("sample delay 255 moved the first sample by %0d core cycles, expected 510", wrap(long_edge - base_edge, 512)));
    end
    set_sample_delay(1, 0);
    wait_core(200);

    // training pattern on links 0 and 2
    link_training[0] = 2;
    link_training[2] = 2;
    write_register(OUTPUT_CTRL, 32'h5);
    wait_core(16);
    link_training[0] = 1;
    link_training[2] = 1;
    wait_core(200);
    link_training[0] = 2;
    link_training[2] = 2;
    train_pattern = 8'hA6;
    write_register(TRAIN_PATTERN, 32'hA6);
    wait_core(16);
    link_training[0] = 1;
    link_training[2] = 1;
    wait_core(200);
    link_training[0] = 2;
    link_training[2] = 2;
    write_register(OUTPUT_CTRL, 32'h0);
    wait_core(16);
    link_training[0] = 0;
    link_training[2] = 0;
    $display("NOTE training word index: buffer address of the frame the pins would show + %0d", training_offset[0]);
    if (training_offset[0] < 0 || training_offset[0] != training_offset[2] || training_offset[0] % 2 != 0) begin
      fail($sformatf("training word index offsets %0d and %0d: not one even offset for every link",
                     training_offset[0], training_offset[2]));
    end
    wait_core(200);
    check_links_clean();
  endtask

  // ==========================================================================
  // Test: register map
  // ==========================================================================

  task automatic test_regmap();
    logic [31:0] data;
    int          response;
    int          write_response;
    int          read_response;
    logic [11:0] unmapped [12] = '{12'h014, 12'h0FC, 12'h110, 12'h1FC, 12'h200, 12'h3FC,
                                   12'h468, 12'h4C4, 12'h5FC, 12'h800, 12'hA04, 12'hFFC};

    power_on();

    // reset values
    expect_register(ID_REG, 32'h4A52_5801);
    expect_register(CLOCK_SELECT, 32'h0);
    expect_register(CLOCK_STATUS, 32'h2, 32'hF);
    expect_register(ACCESS_STATUS, 32'h0);
    expect_register(SCRATCH, 32'h0);
    expect_register(SYSREF_CTRL, 32'h0);
    expect_register(SYSREF_STATUS, 32'h0);
    expect_register(OUTPUT_CTRL, 32'h0);
    expect_register(TRAIN_PATTERN, 32'h35);
    for (int link = 0; link < 4; link++) begin
      expect_register(link_register(link, LINK_CTRL), 32'h04);
      expect_register(link_register(link, SYNC_CFG), 32'h0000_0800);
      expect_register(link_register(link, RELEASE_DELAY), 32'h40);
      expect_register(link_register(link, SAMPLE_DELAY), 32'h0);
      expect_register(link_register(link, EXPECT_ID), 32'h0100_0000);
      expect_register(link_register(link, LINK_STATUS), 32'h0002_0000, 32'hFFFF_0000);
      expect_register(link_register(link, LINK_ERRORS), 32'h0);
      expect_register(link_register(link, SNAPSHOT), 32'h0);
      for (int i = 0; i < 8; i++) expect_register(link_register(link, ILAS_LANE0 + 4 * i), 32'h0);
      for (int i = 0; i < 10; i++) begin
        expect_register(link_register(link, COUNT_LANE0 + 4 * i), 32'h0);
        expect_register(link_register(link, COUNT_LANE1 + 4 * i), 32'h0);
      end
    end

    // read and write, unused bits read zero, strobes ignored
    write_register(SCRATCH, 32'hA5A5_5A5A);
    expect_register(SCRATCH, 32'hA5A5_5A5A);
    axi.write_strobe(SCRATCH, 32'h0F1E_2D3C, 4'h0, response, read_response);
    if (response != OKAY) fail("SCRATCH write with no strobes refused");
    expect_register(SCRATCH, 32'h0F1E_2D3C);
    for (int link = 0; link < 4; link++) ignore_data[link] = 1'b1;
    write_register(OUTPUT_CTRL, 32'hFFFF_FFFF);
    expect_register(OUTPUT_CTRL, 32'hF);
    write_register(OUTPUT_CTRL, 32'h0);
    wait_core(8);
    for (int link = 0; link < 4; link++) ignore_data[link] = 1'b0;
    write_register(TRAIN_PATTERN, 32'hFFFF_FF5C);
    expect_register(TRAIN_PATTERN, 32'h5C);
    write_register(TRAIN_PATTERN, 32'h35);
    write_register(ID_REG, 32'h0);
    expect_register(ID_REG, 32'h4A52_5801);
    for (int link = 0; link < 4; link++) begin
      write_register(link_register(link, SYNC_CFG), 32'hFFFF_FFFF);
      expect_register(link_register(link, SYNC_CFG), 32'h0000_1F07);
      write_register(link_register(link, SYNC_CFG), 32'h0000_0800);
      write_register(link_register(link, RELEASE_DELAY), 32'hFFFF_FF00 | 32'(link + 1));
      expect_register(link_register(link, RELEASE_DELAY), 32'(link + 1));
      write_register(link_register(link, RELEASE_DELAY), 32'h40);
      write_register(link_register(link, SAMPLE_DELAY), 32'hFFFF_FFFF);
      expect_register(link_register(link, SAMPLE_DELAY), 32'hFF);
      write_register(link_register(link, SAMPLE_DELAY), 32'h0);
      write_register(link_register(link, EXPECT_ID), 32'hFFFF_FFFF);
      expect_register(link_register(link, EXPECT_ID), 32'h1F1F_0FFF);
      write_register(link_register(link, EXPECT_ID), 32'h0100_0000);
      write_register(link_register(link, LINK_CTRL), 32'hFFFF_FFFF);
      expect_register(link_register(link, LINK_CTRL), 32'h375);
      write_register(link_register(link, LINK_CTRL), 32'h104);
      expect_register(link_register(link, LINK_CTRL), 32'h104);
      write_register(link_register(link, LINK_CTRL), 32'h204);
      expect_register(link_register(link, LINK_CTRL), 32'h204);
      write_register(link_register(link, LINK_CTRL), 32'h04);
      expect_register(link_register(link, LINK_CTRL), 32'h04);
    end

    // addresses with no register
    foreach (unmapped[i]) begin
      axi.read(unmapped[i], data, response);
      if (response != SLVERR) fail($sformatf("read of unmapped 0x%03h: response %0d", unmapped[i], response));
      axi.write(unmapped[i], 32'hFFFF_FFFF, response);
      if (response != SLVERR) fail($sformatf("write of unmapped 0x%03h: response %0d", unmapped[i], response));
    end
    expect_register(SCRATCH, 32'h0F1E_2D3C);
    expect_register(link_register(0, LINK_CTRL), 32'h04);

    // a write and a read waiting together: the write first
    axi.write_and_read(SCRATCH, 32'h600D_F00D, SCRATCH, data, write_response, read_response);
    if (write_response != OKAY || read_response != OKAY || data !== 32'h600D_F00D) begin
      fail($sformatf("SCRATCH write and read together: read 0x%08h, responses %0d and %0d", data, write_response, read_response));
    end
    axi.write_and_read(link_register(3, SAMPLE_DELAY), 32'h0000_0042, link_register(3, SAMPLE_DELAY), data,
                       write_response, read_response);
    if (write_response != OKAY || read_response != OKAY || data !== 32'h42) begin
      fail($sformatf("SAMPLE_DELAY write and read together: read 0x%08h, responses %0d and %0d", data, write_response, read_response));
    end
    write_register(link_register(3, SAMPLE_DELAY), 32'h0);

    // clock select round trip
    write_register(CLOCK_SELECT, 32'h1);
    phy_mode = 1;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(CLOCK_STATUS, data);
      if (data[0] == 1'b1 && data[3] == 1'b0) break;
      if (attempt == 99) fail($sformatf("CLOCK_STATUS 0x%08h after selecting dev_clk_b", data));
    end
    set_mode(1);
    expect_register(CLOCK_SELECT, 32'h1);
    write_register(CLOCK_SELECT, 32'h0);
    phy_mode = 0;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(CLOCK_STATUS, data);
      if (data[0] == 1'b0 && data[3] == 1'b0) break;
      if (attempt == 99) fail($sformatf("CLOCK_STATUS 0x%08h after selecting dev_clk_a", data));
    end
    set_mode(0);

    // A write-back within 8 aclk cycles is applied once they have passed.
    // With dev_clk_b stopped, core_clk stands still for those cycles, less
    // a dev_clk_a period for the two branch A synchronizers to differ.
    stop_b = 1'b1;
    longest_pause = 0.0;
    watch_pause = 1'b1;
    write_register(CLOCK_SELECT, 32'h1);
    write_register(CLOCK_SELECT, 32'h0);
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(CLOCK_STATUS, data);
      if (data[0] == 1'b0 && data[3] == 1'b0) break;
      if (attempt == 99) fail($sformatf("CLOCK_STATUS 0x%08h after a quick write-back to dev_clk_a", data));
    end
    repeat (16) @(posedge aclk);
    watch_pause = 1'b0;
    stop_b = 1'b0;
    $display("NOTE quick write-back to dev_clk_a: longest out_clk interval %0.1f ns", longest_pause);
    if (longest_pause < 8.0 * period_aclk - period_a) begin
      fail($sformatf("select written back within 8 aclk cycles: longest out_clk interval %0.1f ns", longest_pause));
    end

    // links come up with the register values written back
    bring_up();
    for (int link = 0; link < 4; link++) begin
      logic [31:0] octets [4];
      for (int lane = 0; lane < 2; lane++) begin
        int id;
        id = 2 * link + lane;
        octets[0] = {8'h81, 3'd0, lane_lid[id], 4'd0, lane_bid[id], lane_did[id]};
        octets[1] = 32'h0F01_1F01;
        octets[2] = 32'h0000_202F;
        octets[3] = {16'd0, 8'(lane_did[id] + lane_bid[id] + lane_lid[id] + 67), 8'h00};
        for (int i = 0; i < 4; i++) expect_register(link_register(link, (lane == 0 ? ILAS_LANE0 : ILAS_LANE1) + 4 * i), octets[i]);
      end
    end
    check_links_clean();
  endtask

  // ==========================================================================
  // Test: release window
  // ==========================================================================

  // One resynchronization of link 0 with the given lane delays and settings;
  // returns the overflow and underflow flags of both lanes.
  task automatic window_trial(input int delay0, input int delay1, input int release_frames, input int phi,
                              input int offset, input bit expect_up, output logic [3:0] flags,
                              output real d_tx0, output real d_tx1);
    logic [31:0] errors;
    int          slot;
    ignore_data[0] = 1'b1;
    hold_link(0);
    ignore_data[0] = !expect_up;
    lane_delay[0] = delay0;
    lane_delay[1] = delay1;
    align_lane(0, phi);
    align_lane(1, phi);
    slot = wrap(edge_of($realtime) / 64 + 3, 8);
    set_sync_config(0, slot, offset);
    set_release_delay(0, release_frames);
    wait_core(32);
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);
    cgs_hold[0] = 1'b0;
    cgs_hold[1] = 1'b0;
    if (expect_up) begin
      wait_up(4'b0001, 4000);
    end else begin
      wait_core(2 * (2 * 256 + 128 + release_frames + 64));
      resync_allowed[0] = 1'b0;
    end
    read_register(link_register(0, LINK_ERRORS), errors);
    flags = {errors[14:13], errors[6:5]};
    d_tx0 = wrap_frames((tx_ilas_start[0] - t_zero) / (2.0 * t_core) - real'(32 * ((slot + 1) % 8)));
    d_tx1 = wrap_frames((tx_ilas_start[1] - t_zero) / (2.0 * t_core) - real'(32 * ((slot + 1) % 8)));
  endtask

  // A lane well outside the window stays outside, so each flag is counted
  // exactly once. The specification sets MON_COUNTERS to 10, so counters 8
  // (overflow) and 9 (underflow) are built.
  task automatic outside_trial(input int delay0, input int delay1, input int release_frames, input int phi,
                               input logic [3:0] expected);
    counter_set_t earlier;
    counter_set_t after;
    logic [3:0]   flags;
    real          d_tx0;
    real          d_tx1;
    int           counted;

    snapshot(0, earlier);
    window_trial(delay0, delay1, release_frames, phi, 1, 0, flags, d_tx0, d_tx1);
    snapshot(0, after);
    if (flags != expected) fail($sformatf("lane delays %0d and %0d flagged %b, expected %b", delay0, delay1, flags, expected));
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 8; i < 10; i++) begin
        counted = after[lane][i] - earlier[lane][i];
        if (counted != int'(expected[2 * lane + i - 8])) begin
          fail($sformatf("lane delays %0d and %0d: lane %0d counter %0d rose by %0d, expected %0d", delay0, delay1, lane, i,
                         counted, expected[2 * lane + i - 8]));
        end
      end
    end
  endtask

  task automatic test_window();
    logic [3:0]  flags;
    real         d_tx0;
    real         d_tx1;
    int          good [2];
    int          bad [2];
    int          middle [2];
    real         pipeline [2];
    int          upper0;
    int          lower0;
    int          upper1;
    int          lower1;
    int          release_frames;
    int          phi_early;
    int          phis [5] = '{0, 9, 17, 26, 31};
    int          counts [$];

    power_on();
    bring_up();
    ignore_data[0] = 1'b0;

    // search the last lane delay without a flag at release delay 64
    good = '{0, 0};
    bad = '{61, 61};
    while (bad[0] - good[0] > 1 || bad[1] - good[1] > 1) begin
      middle[0] = (good[0] + bad[0]) / 2;
      middle[1] = (good[1] + bad[1]) / 2;
      window_trial(middle[0], middle[1], 64, 0, rule_offset(0), 0, flags, d_tx0, d_tx1);
      if (flags[1:0] == 2'b00) good[0] = middle[0]; else bad[0] = middle[0];
      if (flags[3:2] == 2'b00) good[1] = middle[1]; else bad[1] = middle[1];
      $display("NOTE window search: delays %0d %0d flags %b", middle[0], middle[1], flags);
    end
    pipeline[0] = real'(64 - 4) - (d_tx0 + real'(good[0]));
    pipeline[1] = real'(64 - 4) - (d_tx1 + real'(good[1]));
    $display("NOTE upper end at lane delays %0d and %0d, write pipeline %0.2f and %0.2f frames", good[0], good[1],
             pipeline[0], pipeline[1]);

    // upper end in range and one past it
    window_trial(good[0], good[1], 64, 0, rule_offset(0), 1, flags, d_tx0, d_tx1);
    if (flags != 4'b0000) fail($sformatf("lane delays at the upper end flagged %b", flags));
    window_trial(good[0] + 1, good[1] + 1, 64, 0, rule_offset(0), 0, flags, d_tx0, d_tx1);
    if (flags != 4'b1010) fail($sformatf("lane delays one past the upper end flagged %b, expected underflow on both lanes", flags));

    // early start: the transmitter boundary earlier the counter's, found by the rule's other branch
    phi_early = $rtoi($ceil(sync_path_frames)) + 6;
    window_trial(0, 0, 64, phi_early, 1, 1, flags, d_tx0, d_tx1);
    $display("NOTE early start: ILAS %0.2f and %0.2f frames from its counter frame (at %0.1f and %0.1f ns)", d_tx0, d_tx1, tx_ilas_start[0], tx_ilas_start[1]);

    // lane 0 at the upper end and lane 1 at the lower end of one window
    release_frames = 255;
    upper0 = $rtoi($floor(real'(release_frames - 4) - d_tx0 - pipeline[0] + 0.5));
    lower1 = $rtoi($floor(real'(release_frames - 252) - d_tx1 - pipeline[1] + 0.5));
    if (lower1 < 1) begin
      fail($sformatf("lower end of the window out of reach (lane delay %0d)", lower1));
    end else begin
      window_trial(upper0, lower1, release_frames, phi_early, 1, 1, flags, d_tx0, d_tx1);
      if (flags != 4'b0000) fail($sformatf("lane delays %0d and %0d at both ends of the window flagged %b", upper0, lower1, flags));
      check_links_clean(4'b0001);
      window_trial(upper0 + 1, lower1 - 1, release_frames, phi_early, 1, 0, flags, d_tx0, d_tx1);
      if (flags != 4'b0110) fail($sformatf("lane delays %0d and %0d outside the window flagged %b, expected lane 0 underflow and lane 1 overflow",
                                           upper0 + 1, lower1 - 1, flags));

      // three frames outside, both ways round
      lower0 = $rtoi($floor(real'(release_frames - 252) - d_tx0 - pipeline[0] + 0.5));
      upper1 = $rtoi($floor(real'(release_frames - 4) - d_tx1 - pipeline[1] + 0.5));
      outside_trial(upper0 + 3, lower1 - 3, release_frames, phi_early, 4'b0110);
      outside_trial(lower0 - 3, upper1 + 3, release_frames, phi_early, 4'b1001);
    end

    // transmitter boundary at several phases, offset by the rule: same latency
    for (int i = 0; i < 5; i++) begin
      ignore_data[0] = 1'b1;
      hold_link(0);
      ignore_data[0] = 1'b0;
      lane_delay[0] = 5;
      lane_delay[1] = 2;
      align_lane(0, phis[i]);
      align_lane(1, phis[i]);
      set_sync_config(0, 4, rule_offset(phis[i]));
      set_release_delay(0, 64);
      wait_core(32);
      write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);
      cgs_hold[0] = 1'b0;
      cgs_hold[1] = 1'b0;
      wait_up(4'b0001, 4000);
      counts.push_back(wrap(first_edge[0] + 4, 512));
      $display("NOTE phi %0d: SYSREF to first sample %0d core cycles", phis[i], counts[i]);
    end
    if (spread(counts) != 0) fail("latency changes with the transmitter's multiframe phase");
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);
    wait_core(100);
    check_links_clean();
  endtask

  // ==========================================================================
  // Test: monitor counters past the carry
  // ==========================================================================

  // Link 0 takes 32 configuration mismatches in a row, one per ILAS, while
  // links 1 to 3 carry user data until each lane has counted more than
  // 65,536 frames. Both halves of the split counters and the carry between
  // them are then read back through snapshots.
  // Frames from the carry at which the held snapshot is taken and read
  // back. Three snapshots take about 700 frames.
  localparam int CARRY_MARGIN = 1500;

  task automatic test_counters();
    counter_set_t first [4];
    counter_set_t below [4];
    counter_set_t second [4];
    int           frames_sent [4][2];
    int           counted;
    int           sent;
    int           fewest;
    int           most;

    power_on();
    bring_up();
    check_links_clean();
    for (int link = 0; link < 4; link++) begin
      write_register(link_register(link, COUNT_CLEAR), 32'h1);
      snapshot(link, first[link]);
      for (int lane = 0; lane < 2; lane++) frames_sent[link][lane] = tx_user_frames[2 * link + lane];
    end

    // one mismatch per ILAS, the next request once the configuration is checked
    write_register(link_register(0, EXPECT_ID), expect_id_value(0) ^ 32'h0000_005A);
    for (int i = 0; i < 32; i++) begin
      restart(0);
      write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
      wait_tx_cgs(0);
      for (int cycle = 0; cycle < 1200 && sync_n[0] !== 1'b1; cycle++) @(posedge core_ref);
      wait_core(2 * (32 + 40 + 16));
    end
    write_register(link_register(0, EXPECT_ID), expect_id_value(0));
    restart(0);
    write_register(link_register(0, LINK_CTRL), LINK_RESYNC);
    wait_up(4'b0001);
    snapshot(0, second[0]);
    for (int lane = 0; lane < 2; lane++) begin
      if (second[0][lane][4] != 32) fail($sformatf("link 0 lane %0d counted %0d configuration mismatches in 32 ILAS", lane, second[0][lane][4]));
    end
    expect_register(link_register(0, LINK_ERRORS), 32'h0000_1010, 32'h0000_FFFF);
    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);

    // A snapshot taken just below the carry into the high half must read
    // back unchanged once every live count has passed it, because the high
    // half is copied only in the cycle after the low half.
    do begin
      wait_core(200);
      most = 0;
      for (int lane = 2; lane < 8; lane++) begin
        if (tx_user_frames[lane] - frames_sent[lane / 2][lane % 2] > most) most = tx_user_frames[lane] - frames_sent[lane / 2][lane % 2];
      end
    end while (most < 65_536 - CARRY_MARGIN);
    for (int link = 1; link < 4; link++) begin
      snapshot(link, below[link]);
      for (int lane = 0; lane < 2; lane++) begin
        if (below[link][lane][7] - first[link][lane][7] >= 65_536) begin
          fail($sformatf("link %0d lane %0d had passed 65,536 user frames before its snapshot", link, lane));
        end
      end
    end
    do begin
      wait_core(200);
      fewest = 1 << 30;
      for (int lane = 2; lane < 8; lane++) begin
        if (tx_user_frames[lane] - frames_sent[lane / 2][lane % 2] < fewest) fewest = tx_user_frames[lane] - frames_sent[lane / 2][lane % 2];
      end
    end while (fewest < 65_536 + CARRY_MARGIN);
    for (int link = 1; link < 4; link++) expect_snapshot_held(link, below[link], "carry into the high half");

    // user data on links 1 to 3 past 65,536 frames a lane
    do begin
      wait_core(2000);
      fewest = 1 << 30;
      for (int lane = 2; lane < 8; lane++) begin
        if (tx_user_frames[lane] - frames_sent[lane / 2][lane % 2] < fewest) fewest = tx_user_frames[lane] - frames_sent[lane / 2][lane % 2];
      end
    end while (fewest < 65_800);
    for (int link = 1; link < 4; link++) begin
      snapshot(link, second[link]);
      for (int lane = 0; lane < 2; lane++) begin
        counted = second[link][lane][7] - first[link][lane][7];
        sent = tx_user_frames[2 * link + lane] - frames_sent[link][lane];
        if (counted < 65_536 || counted - sent > 40 || sent - counted > 40) begin
          fail($sformatf("link %0d lane %0d counted %0d user frames, the transmitter sent about %0d", link, lane, counted, sent));
        end
      end
    end
    check_links_clean();
  endtask

  // ==========================================================================
  // Test: request cut by aresetn
  // ==========================================================================

  // The core half takes a request only once it has seen it on two core
  // edges, so a write whose request aresetn drops after one edge never
  // takes effect, and one dropped after two always does.
  localparam int CUT_CYCLES = 6;

  logic cut_recording;
  real  cut_aclk_edges [$];
  real  cut_core_edges [$];

  initial cut_recording = 1'b0;

  always @(posedge aclk) if (cut_recording) cut_aclk_edges.push_back($realtime);
  always @(posedge core_ref) if (cut_recording) cut_core_edges.push_back($realtime);

  function automatic int edges_between(input real times [$], input real start_time, input real end_time);
    int count = 0;
    foreach (times[i]) if (times[i] > start_time + 0.001 && times[i] < end_time) count++;
    return count;
  endfunction

  // One TRAIN_PATTERN write, cut half a core period after the given core
  // edge past the given aclk edge of the write
  task automatic cut_write(input int aclk_cycles, input int core_edges, output bit taken,
                           output real aclk_edges [CUT_CYCLES], output real core_times [$], output real cut_time);
    logic [31:0] data;
    int          response;

    write_register(TRAIN_PATTERN, 32'h35);
    repeat (8) @(posedge aclk);
    cut_aclk_edges.delete();
    cut_core_edges.delete();
    @(negedge aclk);
    cut_recording = 1'b1;
    fork
      axi.write(TRAIN_PATTERN, 32'hA5, response, 1);
      begin
        repeat (aclk_cycles) @(posedge aclk);
        repeat (core_edges) @(posedge core_ref);
        #(t_core / 2.0);
        cut_recording = 1'b0;
        cut_time = $realtime;
        aresetn = 1'b0;
      end
    join
    repeat (5) @(posedge aclk);
    @(negedge aclk);
    aresetn = 1'b1;

    for (int k = 0; k < CUT_CYCLES; k++) aclk_edges[k] = (k < cut_aclk_edges.size()) ? cut_aclk_edges[k] : cut_time + 1.0;
    core_times = cut_core_edges;
    axi.read(TRAIN_PATTERN, data, response, 1);
    if (response != OKAY) fail($sformatf("TRAIN_PATTERN read after a cut write: response %0d", response));
    taken = (data[7:0] == 8'hA5);
  endtask

  task automatic test_request_cut();
    bit  taken [2 * CUT_CYCLES];
    real aclk_edges [2 * CUT_CYCLES][CUT_CYCLES];
    real core_times [2 * CUT_CYCLES][$];
    real cut_time [2 * CUT_CYCLES];
    real phase;
    int  trial;
    int  edges;
    int  rise;
    bit  match;
    bit  single_seen;

    // cuts in mid-traffic, with the links of an earlier test or brought up here
    if (!counter_valid) begin
      power_on();
      bring_up();
    end

    // keep core edges clear of aclk edges, which drift 1 ps a cycle
    for (int attempt = 0; attempt < 20; attempt++) begin
      @(posedge aclk);
      phase = $realtime;
      @(posedge core_ref);
      phase = $realtime - phase;
      if (phase > 0.5 && phase < t_core - 0.5) break;
      repeat (600) @(posedge aclk);
    end

    // cuts after one and two core edges past each aclk edge
    for (int cycles = 1; cycles <= CUT_CYCLES; cycles++) begin
      for (int count = 1; count <= 2; count++) begin
        trial = 2 * (cycles - 1) + count - 1;
        cut_write(cycles, count, taken[trial], aclk_edges[trial], core_times[trial], cut_time[trial]);
      end
    end

    // The request rises on one aclk edge of the write. Some choice of that
    // edge must explain every outcome by the two-edge rule.
    rise = -1;
    single_seen = 0;
    for (int candidate = 0; candidate < CUT_CYCLES && rise < 0; candidate++) begin
      match = 1;
      for (int i = 0; i < 2 * CUT_CYCLES; i++) begin
        edges = edges_between(core_times[i], aclk_edges[i][candidate], cut_time[i]);
        if ((edges >= 2) != taken[i]) match = 0;
      end
      if (match) rise = candidate;
    end
    if (rise < 0) begin
      for (int i = 0; i < 2 * CUT_CYCLES; i++) begin
        $display("NOTE cut %0d ns after aclk edge %0d: write %0s", $rtoi(cut_time[i] - aclk_edges[i][0]), i / 2 + 1,
                 taken[i] ? "taken" : "lost");
      end
      fail("cut writes: no request edge explains the outcomes by the two-edge rule");
    end else begin
      for (int i = 0; i < 2 * CUT_CYCLES; i++) begin
        if (edges_between(core_times[i], aclk_edges[i][rise], cut_time[i]) == 1) single_seen = 1;
      end
      if (!single_seen) fail("cut writes: no cut fell between the first and second core edge of the request");
      $display("NOTE cut writes: request on aclk edge %0d of the write, phase %0.2f ns", rise + 1, phase);
    end

    write_register(TRAIN_PATTERN, 32'h35);
    check_links_clean();
  endtask

  // ==========================================================================
  // Test: lane polarity
  // ==========================================================================

  localparam logic [31:0] LINK_DISABLED = 32'h0000_0004;
  localparam logic [31:0] LANE_RESETS   = 32'h0000_0060;
  localparam int          CHECK_WAIT    = 2;

  // LINK_STATUS byte of a lane in data whose configuration check failed
  localparam logic [7:0] LANE_MISMATCH_STATUS = 8'h17;

  // Bits that match the wiring of a link's lanes
  function automatic logic [1:0] wiring(input int link);
    return {line_invert[2 * link + 1], line_invert[2 * link]};
  endfunction

  // rst_n with a new set of swapped lanes. The wires change while the lanes
  // are in reset, so no word of the change is counted.
  task automatic power_on_wired(input logic [7:0] swapped);
    for (int link = 0; link < 4; link++) restart(link);
    timing_on = 1'b0;
    counter_valid = 1'b0;
    rst_n = 1'b0;
    #1.0;
    for (int lane = 0; lane < 8; lane++) line_invert[lane] = swapped[lane];
    core_registers_reset();
    power_on();
  endtask

  // Snapshot of the error counters 0 to 5 of both lanes
  task automatic error_counts(input int link, output int counts [2][6]);
    logic [31:0] data;
    write_register(link_register(link, SNAPSHOT), 32'h1);
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(link_register(link, SNAPSHOT), data);
      if (data[0] == 1'b0) break;
      if (attempt == 19) fail($sformatf("link %0d snapshot still in progress", link));
    end
    for (int i = 0; i < 6; i++) begin
      read_register(link_register(link, COUNT_LANE0 + 4 * i), data);
      counts[0][i] = int'(data);
      read_register(link_register(link, COUNT_LANE1 + 4 * i), data);
      counts[1][i] = int'(data);
    end
  endtask

  // LINK_ERRORS and every error counter of the link read 0
  task automatic expect_no_errors(input int link, input string what);
    int          counts [2][6];
    logic [31:0] errors;
    read_register(link_register(link, LINK_ERRORS), errors);
    if (errors[15:0] !== 16'h0) fail($sformatf("%s: link %0d LINK_ERRORS 0x%04h", what, link, errors[15:0]));
    error_counts(link, counts);
    foreach (counts[lane, i]) begin
      if (counts[lane][i] != 0) fail($sformatf("%s: link %0d lane %0d counter %0d is %0d", what, link, lane, i, counts[lane][i]));
    end
  endtask

  // LINK_ERRORS and the counters take the same events, so the counters
  // are read only where the run asks for them
  task automatic expect_polarity_clean(input string what, input bit counters = 1);
    logic [31:0] errors;
    for (int link = 0; link < 4; link++) begin
      expect_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
      expect_register(link_register(link, LINK_STATUS), LINK_UP_STATUS);
      if (counters) begin
        expect_no_errors(link, what);
      end else begin
        read_register(link_register(link, LINK_ERRORS), errors);
        if (errors[15:0] !== 16'h0) fail($sformatf("%s: link %0d LINK_ERRORS 0x%04h", what, link, errors[15:0]));
      end
    end
  endtask

  // The bits are written while the link is disabled and its lanes are in
  // CS_DATA on K28.5 of the line's polarity
  task automatic bring_up_wired(input logic [7:0] swapped, input bit counters = 1);
    power_on_wired(swapped);
    for (int link = 0; link < 4; link++) wait_tx_cgs(link);
    wait_core(40);
    for (int link = 0; link < 4; link++) begin
      link_polarity[link] = wiring(link);
      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_DISABLED));
    end
    wait_core(40);
    bring_up();
    wait_core(100);
    expect_polarity_clean($sformatf("bits written before enable, lanes %08b swapped", swapped), counters);
  endtask

  // Both lanes of every link in soft reset while their wires change. The
  // bits are written while the reset is held or, late, in the first aclk
  // cycle after it ends.
  task automatic rewire_in_soft_reset(input logic [7:0] swapped, input bit late, input bit counters);
    int response;
    for (int link = 0; link < 4; link++) begin
      restart(link);
      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE | LANE_RESETS));
    end
    wait_core(4);
    for (int lane = 0; lane < 8; lane++) line_invert[lane] = swapped[lane];
    if (!late) begin
      for (int link = 0; link < 4; link++) begin
        link_polarity[link] = wiring(link);
        write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE | LANE_RESETS));
      end
    end
    wait_core(16);
    for (int link = 0; link < 4; link++) begin
      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
      if (late) begin
        link_polarity[link] = wiring(link);
        axi.write(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE), response, 1);
        if (response != OKAY) fail($sformatf("LINK_CTRL write in the first cycle after a lane soft reset: response %0d", response));
      end
    end
    wait_up(4'hF);
    wait_core(100);
    expect_polarity_clean($sformatf("bits written %0s a lane soft reset, lanes %08b swapped", late ? "after" : "during", swapped),
                          counters);
  endtask

  // Lanes of the given set swapped on the wires, one lane per link
  function automatic logic [7:0] lane_set(input int lane);
    return (lane == 0) ? 8'b0101_0101 : 8'b1010_1010;
  endfunction

  // Lane of every link taking its words with the wrong polarity: the lane
  // reaches CS_DATA and passes the ILAS structure, the configuration check
  // fails once, no code error is counted and the link stays in data with
  // wrong samples
  task automatic expect_wrong_polarity(input int lane, input string what);
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] octets;
    logic [31:0] good;
    logic [7:0]  expected_status [2];
    int          counts [2][6];

    for (int link = 0; link < 4; link++) resync_allowed[link] = 1'b0;
    wait_core(600);
    for (int link = 0; link < 4; link++) begin
      expected_status[lane] = LANE_MISMATCH_STATUS;
      expected_status[1 - lane] = 8'h1F;
      expect_register(link_register(link, LINK_STATUS), {15'd0, 1'b1, expected_status[1], expected_status[0]});
      read_register(link_register(link, LINK_ERRORS), errors);
      if (errors[15:0] !== 16'(32'h10 << (8 * lane))) begin
        fail($sformatf("%s: link %0d LINK_ERRORS 0x%04h, expected a configuration mismatch on lane %0d", what, link,
                       errors[15:0], lane));
      end
      error_counts(link, counts);
      for (int i = 0; i < 6; i++) begin
        if (counts[lane][i] != ((i == 4) ? 1 : 0)) begin
          fail($sformatf("%s: link %0d lane %0d counter %0d is %0d", what, link, lane, i, counts[lane][i]));
        end
        if (counts[1 - lane][i] != 0) begin
          fail($sformatf("%s: link %0d lane %0d counter %0d is %0d", what, link, 1 - lane, i, counts[1 - lane][i]));
        end
      end
      good = 32'h0000_202F;
      read_register(link_register(link, ((lane == 0) ? ILAS_LANE0 : ILAS_LANE1) + 8), octets);
      if (octets === good) fail($sformatf("%s: link %0d lane %0d ILAS octets 11..8 read as sent", what, link, lane));
    end
  endtask

  // A link in data by its status, for lanes whose samples are wrong
  task automatic wait_link_data(input logic [3:0] mask);
    logic [31:0] status;
    bit          done;
    for (int attempt = 0; attempt < 200; attempt++) begin
      done = 1;
      for (int link = 0; link < 4; link++) begin
        if (mask[link]) begin
          read_register(link_register(link, LINK_STATUS), status);
          if (status[17:16] != 2'b01) done = 0;
        end
      end
      if (done) return;
      wait_core(20);
    end
    fail("links with a wrong polarity never reached data");
  endtask

  // Read-modify-write of one polarity bit of every link in user data. The
  // lane leaves CS_DATA, the link requests synchronization, frames read
  // before frame_valid falls are the ones written before the change, and
  // no error is counted.
  task automatic change_in_traffic(input int lane, input logic value);
    logic [31:0] control;
    bit          was_right;
    bit          now_right;

    was_right = (link_polarity[0][lane] == line_invert[lane]);
    now_right = (value == line_invert[lane]);
    for (int link = 0; link < 4; link++) begin
      write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
      write_register(link_register(link, COUNT_CLEAR), 32'h1);
    end
    wait_core(20);
    for (int link = 0; link < 4; link++) begin
      restart(link);
      read_register(link_register(link, LINK_CTRL), control);
      if (control !== link_ctrl(link, LINK_ENABLE)) begin
        fail($sformatf("LINK_CTRL of link %0d reads 0x%08h, expected 0x%08h", link, control, link_ctrl(link, LINK_ENABLE)));
      end
      control[8 + lane] = value;
      link_polarity[link][lane] = value;
      write_register(link_register(link, LINK_CTRL), control);
      for (int cycle = 0; cycle < 100 && sync_n[link] !== 1'b0; cycle++) @(posedge core_ref);
      if (sync_n[link] !== 1'b0) fail($sformatf("link %0d lane %0d polarity changed in user data: no request", link, lane));
    end

    // wrong frames still leave the pipeline for 12 core cycles
    if (!was_right) begin
      wait_core(40);
      for (int link = 0; link < 4; link++) ignore_data[link] = 1'b0;
    end

    if (now_right) begin
      wait_up(4'hF);
      wait_core(200);
      expect_polarity_clean($sformatf("lane %0d polarity set to %0d in user data", lane, value));
    end else begin
      for (int cycle = 0; cycle < 400; cycle++) begin
        @(posedge core_ref);
        if (check_state[0] == CHECK_WAIT && check_state[1] == CHECK_WAIT && check_state[2] == CHECK_WAIT
            && check_state[3] == CHECK_WAIT) break;
      end
      for (int link = 0; link < 4; link++) ignore_data[link] = 1'b1;
      wait_link_data(4'hF);
      expect_wrong_polarity(lane, $sformatf("lane %0d polarity set to %0d in user data", lane, value));
    end
  endtask

  task automatic test_polarity();
    logic [7:0] swapped;
    logic [1:0] combination;

    // every combination on every link, bits written before enable, then
    // the wires of every lane changed in a lane soft reset
    for (int round = 0; round < 4; round++) begin
      for (int link = 0; link < 4; link++) begin
        combination = 2'((link + round) % 4);
        swapped[2 * link +: 2] = combination;
      end
      bring_up_wired(swapped, round == 0);
      rewire_in_soft_reset(~swapped, round % 2 == 1, round == 1);
    end

    // lane 0 of every link swapped without its bit, then the bit changed in
    // user data: right, wrong again, and right
    power_on_wired(lane_set(0));
    for (int link = 0; link < 4; link++) ignore_data[link] = 1'b1;
    configure_links();
    for (int link = 0; link < 4; link++) restart(link);
    sysref_edge();
    wait_link_data(4'hF);
    expect_wrong_polarity(0, "lane 0 swapped without its bit");
    change_in_traffic(0, 1'b1);
    change_in_traffic(0, 1'b0);
    change_in_traffic(0, 1'b1);

    // lane 1 swapped in a soft reset of that lane, then the same changes
    for (int link = 0; link < 4; link++) begin
      ignore_data[link] = 1'b1;
      restart(link);
      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE | 32'h40));
    end
    wait_core(4);
    for (int link = 0; link < 4; link++) line_invert[2 * link + 1] = 1'b1;
    for (int link = 0; link < 4; link++) write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
    wait_link_data(4'hF);
    expect_wrong_polarity(1, "lane 1 swapped in a soft reset without its bit");
    change_in_traffic(1, 1'b1);
    change_in_traffic(1, 1'b0);
    change_in_traffic(1, 1'b1);
  endtask

  // ==========================================================================
  // Test: resets with the polarity bits set
  // ==========================================================================

  task automatic test_polarity_resets();
    logic [31:0] data;
    int          response;

    bring_up_wired(8'b1011_0110);

    // aresetn alone: the bits are kept and the links run on
    wait_core(7);
    #1.7;
    aresetn = 1'b0;
    repeat (5) @(posedge aclk);
    @(negedge aclk);
    aresetn = 1'b1;
    axi.read(link_register(2, LINK_CTRL), data, response, 1);
    if (response != OKAY || data !== link_ctrl(2, LINK_ENABLE)) begin
      fail($sformatf("LINK_CTRL in the first cycle after aresetn: response %0d, 0x%08h", response, data));
    end
    wait_core(200);
    expect_polarity_clean("aresetn with the bits set");

    // clock switch both ways: the bits are kept and the links resynchronize
    for (int i = 0; i < 2; i++) begin
      switch_clock(1 - i);
      sysref_edge();
      wait_up(4'hF);
      wait_core(200);
      expect_polarity_clean($sformatf("clock switch to mode %0d with the bits set", 1 - i));
    end

    // each lane soft reset and each datapath soft reset with the bits set
    for (int lane = 0; lane < 8; lane++) soft_reset(lane / 2, 32'h20 << (lane % 2));
    for (int link = 0; link < 4; link++) soft_reset(link, 32'h10);
    wait_core(200);
    expect_polarity_clean("soft resets with the bits set");

    // rst_n alone: the bits return to 0, and the first access after it
    // writes them again before enable
    for (int link = 0; link < 4; link++) restart(link);
    timing_on = 1'b0;
    wait_core(13);
    #0.9;
    rst_n = 1'b0;
    core_registers_reset();
    armed = 1'b1;
    counter_valid = 1'b0;
    repeat (4) @(posedge aclk);
    @(negedge aclk);
    rst_n = 1'b1;
    axi.read(link_register(1, LINK_CTRL), data, response, 1);
    if (response != OKAY || data !== LINK_DISABLED) begin
      fail($sformatf("LINK_CTRL in the first cycle after rst_n: response %0d, 0x%08h", response, data));
    end
    for (int link = 0; link < 4; link++) begin
      link_polarity[link] = wiring(link);
      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_DISABLED));
    end
    wait_core(32);
    timing_on = 1'b1;
    bring_up();
    wait_core(200);
    expect_polarity_clean("rst_n with the bits set");
  endtask

  // ==========================================================================
  // Test: polarity change with a resynchronization
  // ==========================================================================

  // SYNC~ low periods of each link since its last clear
  int  request_count [4];
  real request_shortest [4];
  real request_fall [4];

  initial begin
    for (int link = 0; link < 4; link++) begin
      request_count[link] = 0;
      request_shortest[link] = -1.0;
      request_fall[link] = -1.0;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_request
    always @(sync_n[link]) begin
      if (sync_n[link] === 1'b0) begin
        request_fall[link] = $realtime;
        request_count[link]++;
      end else if (sync_n[link] === 1'b1 && request_fall[link] >= 0.0) begin
        if (request_shortest[link] < 0.0 || $realtime - request_fall[link] < request_shortest[link]) begin
          request_shortest[link] = $realtime - request_fall[link];
        end
        request_fall[link] = -1.0;
      end
    end
  end

  task automatic clear_requests(input int link);
    request_count[link] = 0;
    request_shortest[link] = -1.0;
    request_fall[link] = (sync_n[link] === 1'b0) ? $realtime : -1.0;
  endtask

  // Exactly one request since the clear, low for at least 12 frames
  task automatic expect_one_request(input int link, input string what);
    if (request_count[link] != 1) begin
      fail($sformatf("%s: sync_n_%0d fell %0d times, expected once", what, link, request_count[link]));
    end else if (request_shortest[link] < 24.0 * t_core - 0.01) begin
      fail($sformatf("%s: sync_n_%0d low for %0.1f ns, less than 12 frames", what, link, request_shortest[link]));
    end else begin
      $display("NOTE %s: sync_n_%0d low once, for %0.1f frames", what, link, request_shortest[link] / (2.0 * t_core));
    end
  endtask

  // Transmitter settings of a plain bring-up, whatever the run did before
  task automatic plain_lanes();
    periodic_multiframes = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_delay[lane] = 2 * lane;
      lane_offset[lane] = (7 * lane) % 20;
      lane_phi[lane] = 0;
      cgs_hold[lane] = 1'b0;
    end
  endtask

  // Wrong polarity on one lane of every link, then one LINK_CTRL write per
  // link sets the bit that matches the wires together with resync
  task automatic test_polarity_resync();
    logic [7:0]  swapped;
    logic [7:0]  lane_status [2];
    logic [31:0] control;
    string       what;

    swapped = 8'b1001_1001;
    plain_lanes();
    power_on_wired(swapped);
    for (int link = 0; link < 4; link++) ignore_data[link] = 1'b1;
    configure_links();
    for (int link = 0; link < 4; link++) restart(link);
    sysref_edge();
    wait_link_data(4'hF);
    wait_core(200);
    for (int link = 0; link < 4; link++) begin
      lane_status[0] = swapped[2 * link] ? LANE_MISMATCH_STATUS : 8'h1F;
      lane_status[1] = swapped[2 * link + 1] ? LANE_MISMATCH_STATUS : 8'h1F;
      expect_register(link_register(link, LINK_STATUS), {15'd0, 1'b1, lane_status[1], lane_status[0]});
      write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
      write_register(link_register(link, COUNT_CLEAR), 32'h1);
    end
    wait_core(20);

    // read-modify-write of LINK_CTRL with the bit and resync
    what = "bit changed with LINK_CTRL.resync";
    for (int link = 0; link < 4; link++) begin
      restart(link);
      clear_requests(link);
      read_register(link_register(link, LINK_CTRL), control);
      if (control !== link_ctrl(link, LINK_ENABLE)) begin
        fail($sformatf("LINK_CTRL of link %0d reads 0x%08h, expected 0x%08h", link, control, link_ctrl(link, LINK_ENABLE)));
      end
      link_polarity[link] = wiring(link);
      write_register(link_register(link, LINK_CTRL), control | link_ctrl(link, LINK_RESYNC));
    end
    for (int link = 0; link < 4; link++) begin
      for (int cycle = 0; cycle < 100 && request_count[link] == 0; cycle++) @(posedge core_ref);
      if (request_count[link] == 0) fail($sformatf("%s: no request on sync_n_%0d", what, link));
    end

    // wrong frames still leave the pipeline for 12 core cycles
    wait_core(40);
    for (int link = 0; link < 4; link++) ignore_data[link] = 1'b0;
    wait_up(4'hF);
    wait_core(200);
    for (int link = 0; link < 4; link++) expect_one_request(link, what);
    expect_polarity_clean(what);
  endtask

  // ==========================================================================
  // Test: polarity written while a lane clock is stopped
  // ==========================================================================

  real lane_clock_stopped_at [8];
  int  lane_clock_missed [8];

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_clock_stopped_at[lane] = 0.0;
      lane_clock_missed[lane] = 0;
    end
  end

  task automatic stop_lane_clock(input int lane);
    @(negedge rx_clk[lane]);
    lane_clock_stopped_at[lane] = $realtime;
    #0.01;
    lane_clock_stop[lane] = 1'b1;
  endtask

  // The clock runs again after whole periods, so that its edges keep their
  // phase. Whole multiframes in all keep the transmitter's multiframe on
  // the counter, because the transmitter counts frames on this clock.
  task automatic run_lane_clock(input int lane, input bit whole_multiframes);
    real period;
    int  periods;
    period = 2.0 * ((phy_mode == 1) ? period_b : period_a);
    periods = $rtoi($ceil(($realtime - lane_clock_stopped_at[lane]) / period));
    if (whole_multiframes) periods += wrap(-(lane_clock_missed[lane] + periods), 32);
    lane_clock_missed[lane] += periods;
    wait_until(lane_clock_stopped_at[lane] + real'(periods) * period + 0.01);
    lane_clock_stop[lane] = 1'b0;
  endtask

  // Lane clock stopped in user data and the bit written. Nothing may change
  // at the link until the clock runs again.
  task automatic write_while_stopped(input int link, input int lane, input string what);
    logic [31:0] status;
    logic [31:0] control;
    write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
    write_register(link_register(link, COUNT_CLEAR), 32'h1);
    wait_core(20);
    read_register(link_register(link, LINK_STATUS), status);
    stop_lane_clock(2 * link + lane);
    restart(link);
    clear_requests(link);
    read_register(link_register(link, LINK_CTRL), control);
    control[8 + lane] = 1'b1;
    link_polarity[link][lane] = 1'b1;
    write_register(link_register(link, LINK_CTRL), control);
    wait_core(100);
    expect_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
    expect_register(link_register(link, LINK_STATUS), status);
    expect_register(link_register(link, LINK_ERRORS), 32'h0, 32'h0000_FFFF);
    if (request_count[link] != 0 || sync_n[link] !== 1'b1) begin
      fail($sformatf("%s: sync_n_%0d changed while the lane clock was stopped", what, link));
    end
  endtask

  task automatic expect_back_clean(input int link, input string what);
    ignore_data[link] = 1'b0;
    wait_up(4'(1 << link));
    wait_core(200);
    expect_one_request(link, what);
    expect_register(link_register(link, LINK_STATUS), LINK_UP_STATUS);
    expect_no_errors(link, what);
  endtask

  task automatic test_polarity_clock_stop();
    int    cycles;
    string what;

    // Lane 0 of link 1 and lane 1 of link 2 swapped without their bits. A
    // release delay of 224 frames keeps a lane inside the release window
    // while its clock is stopped for up to 128 frames.
    plain_lanes();
    power_on_wired(8'b0010_0100);
    for (int link = 1; link <= 2; link++) begin
      ignore_data[link] = 1'b1;
      set_release_delay(link, 224);
    end
    configure_links();
    for (int link = 0; link < 4; link++) restart(link);
    sysref_edge();
    wait_up(4'b1001);
    wait_link_data(4'b0110);
    wait_core(200);

    // lane 2: the synchronizer takes the bit once the clock runs, and that
    // change restarts the lane
    what = "bit written while the clock of lane 2 was stopped";
    write_while_stopped(1, 0, what);
    run_lane_clock(2, 1'b1);
    cycles = 0;
    while (sync_n[1] !== 1'b0 && cycles < 100) begin
      @(posedge core_ref);
      cycles++;
    end
    if (sync_n[1] !== 1'b0) begin
      fail($sformatf("%s: no request within 100 core cycles of the clock running again", what));
    end else begin
      $display("NOTE %s: sync_n_1 low %0d core cycles after the clock runs again", what, cycles);
    end
    wait_core(40);
    expect_back_clean(1, what);

    // lane 5: the clock stops again in the third cycle after the bit
    // arrives, while the restart holds, and a lane soft reset meets the hold
    what = "lane soft reset during the restart, with the clock of lane 5 stopped";
    write_while_stopped(2, 1, what);
    run_lane_clock(5, 1'b0);
    repeat (3) @(posedge rx_clk[5]);
    stop_lane_clock(5);
    write_register(link_register(2, LINK_CTRL), link_ctrl(2, LINK_ENABLE | 32'h40));
    wait_core(20);
    write_register(link_register(2, LINK_CTRL), link_ctrl(2, LINK_ENABLE));
    wait_core(40);
    if (request_count[2] != 1) fail($sformatf("%s: sync_n_2 fell %0d times in the lane reset", what, request_count[2]));
    run_lane_clock(5, 1'b1);
    expect_back_clean(2, what);
    check_links_clean(4'b1001);
  endtask

  // ==========================================================================
  // Test: model vectors
  // ==========================================================================

  task automatic test_vectors();
    int handle;
    string files [3] = '{"tests/cases/model_lane0.hex", "tests/cases/model_lane1.hex", "tests/cases/model_samples.hex"};
    foreach (files[i]) begin
      handle = $fopen(files[i], "r");
      if (handle == 0) begin
        fail($sformatf("%s not found: the vectors run plays the reference model's output", files[i]));
        return;
      end
      $fclose(handle);
    end
    playback[0] = 1'b1;
    playback[1] = 1'b1;
    word_file[0] = files[0];
    word_file[1] = files[1];
    vectors_file[0] = files[2];
    vectors_mode[0] = 1'b1;
    lane_lid[0] = 5'd0;
    lane_lid[1] = 5'd1;
    power_on();
    bring_up();
    expect_register(link_register(0, LINK_ERRORS), 32'h0, 32'h0000_FFFF);
    expect_register(link_register(0, LINK_STATUS), LINK_UP_STATUS);
    for (int cycle = 0; cycle < 200000 && check_state[0] != CHECK_DONE; cycle++) @(posedge core_ref);
    if (check_state[0] != CHECK_DONE) fail($sformatf("%0d model samples not seen at the pins", vectors_left[0]));
    $display("NOTE %0d model frames checked on link 0", good_frames[0]);
    expect_register(link_register(0, LINK_ERRORS), 32'h0, 32'h0000_FFFF);
    check_links_clean(4'b1110);
  endtask

  // ==========================================================================
  // Test: snapshot around a lane soft reset
  // ==========================================================================

  // Accesses reach the partition 30 core cycles apart at the earliest,
  // because the four-phase register handshake crosses between aclk and
  // core_clk four times per access and holds each answer for three aclk
  // cycles. A write issued in the aclk cycle in which the previous access
  // ends is the first that can arrive after it.
  localparam int ACCESS_SPACING = 30;

  int snapshots_served;
  int errors_sent [2];
  int frames_copied [2];

  // Lengthens one low phase of aclk by a core period, the one after the next
  // write response when after_response is set. aclk runs at half the core
  // clock, so this is the only way to move an access by an odd number of
  // core cycles.
  task automatic aclk_step(input bit after_response);
    real normal;
    normal = period_aclk;
    do @(posedge aclk); while (after_response && s_axi_bvalid !== 1'b1);
    period_aclk = normal + 2.0 * t_core;
    @(negedge aclk);
    period_aclk = normal;
  endtask

  // Two writes, the second issued delay core cycles after the earliest
  task automatic write_pair(input int first_offset, input logic [31:0] first_data, input int second_offset,
                            input logic [31:0] second_data, input int delay);
    int response;
    fork
      if (delay % 2 == 1) aclk_step(1);
      axi.write(link_register(0, first_offset), first_data, response, 1);
    join
    if (response != OKAY) fail($sformatf("link 0 write 0x%02h: response %0d", first_offset, response));
    repeat (delay / 2) @(negedge aclk);
    axi.write(link_register(0, second_offset), second_data, response, 1);
    if (response != OKAY) fail($sformatf("link 0 write 0x%02h: response %0d", second_offset, response));
  endtask

  task automatic plain_snapshot();
    logic [31:0] data;
    write_register(link_register(0, SNAPSHOT), 32'h1);
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(link_register(0, SNAPSHOT), data);
      if (data[0] == 1'b0) break;
      if (attempt == 19) fail("link 0 snapshot still in progress");
    end
    snapshots_served++;
  endtask

  // One SNAPSHOT write of link 0 placed around a soft reset of one lane. In
  // the reset it comes ACCESS_SPACING + delay core cycles before the write
  // that ends the reset, otherwise as long after it.
  task automatic snapshot_around_reset(input int reset_lane, input bit during, input int delay, input bit odd);
    int          read_lane;
    int          read_base;
    int          reset_base;
    logic [31:0] data;
    logic [31:0] errors;
    logic [31:0] frames;
    logic [31:0] overflows;
    logic [31:0] underflows;
    int          response;
    string       what;

    read_lane = 1 - reset_lane;
    read_base = (read_lane == 0) ? COUNT_LANE0 : COUNT_LANE1;
    reset_base = (reset_lane == 0) ? COUNT_LANE0 : COUNT_LANE1;
    if (snapshots_served % 2 != int'(odd)) plain_snapshot();
    what = $sformatf("SNAPSHOT %0d core cycles %0s the end of a lane %0d soft reset, snapshot count %0d",
                     ACCESS_SPACING + delay, during ? "before" : "after", reset_lane, snapshots_served);

    // two not-in-table code groups on the other lane
    report_allowed[0] = 1'b1;
    inject(read_lane, INJECT_NOT_IN_TABLE);
    wait_core(12);
    inject(read_lane, INJECT_NOT_IN_TABLE);
    errors_sent[read_lane] += 2;

    // The error report must end before the soft reset makes the link
    // request synchronization.
    wait_core(80);
    report_allowed[0] = 1'b0;

    // soft reset and SNAPSHOT write
    // A read of the reset lane is answered, but its data is not defined.
    restart(0);
    write_register(link_register(0, LINK_CTRL), link_ctrl(0, LINK_ENABLE | (32'h20 << reset_lane)));
    axi.read(link_register(0, reset_base + 4), data, response, 1);
    if (response != OKAY) fail($sformatf("%s: counter read in the reset, response %0d", what, response));
    if (during) begin
      write_pair(SNAPSHOT, 32'h1, LINK_CTRL, link_ctrl(0, LINK_ENABLE), delay);
    end else begin
      write_pair(LINK_CTRL, link_ctrl(0, LINK_ENABLE), SNAPSHOT, 32'h1, delay);
    end
    errors_sent[reset_lane] = 0;

    // SNAPSHOT[0] reads 1 until the copy is made
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(link_register(0, SNAPSHOT), data);
      if (data[0] == 1'b0) break;
      if (attempt == 19) fail($sformatf("%s: snapshot still in progress", what));
    end

    // copies of the lane that kept running
    read_register(link_register(0, read_base + 4), errors);
    read_register(link_register(0, read_base + 4 * 7), frames);
    read_register(link_register(0, read_base + 4 * 8), overflows);
    read_register(link_register(0, read_base + 4 * 9), underflows);
    if (errors != errors_sent[read_lane]) begin
      fail($sformatf("%s: lane %0d counter 1 reads %0d once SNAPSHOT[0] is 0, expected %0d", what, read_lane, errors,
                     errors_sent[read_lane]));
    end else begin
      snapshots_served++;
    end
    if (frames <= frames_copied[read_lane]) begin
      fail($sformatf("%s: lane %0d counter 7 reads %0d, no more than its last copy %0d", what, read_lane, frames,
                     frames_copied[read_lane]));
    end
    if (overflows != 0 || underflows != 0) begin
      fail($sformatf("%s: lane %0d counters 8 and 9 read %0d and %0d, expected 0", what, read_lane, overflows, underflows));
    end
    frames_copied[read_lane] = int'(frames);

    // copy of the reset lane, made from its cleared counters in the reset
    read_register(link_register(0, reset_base + 4 * 7), frames);
    if (during && frames != 0) fail($sformatf("%s: lane %0d counter 7 copied in its reset reads %0d", what, reset_lane, frames));
    frames_copied[reset_lane] = int'(frames);

    // usual aclk phase again
    if (delay % 2 == 1) aclk_step(0);
    wait_up(4'b0001);
  endtask

  task automatic test_snapshot_soft_reset();
    // plain transmitters and checkers, whatever ran before
    for (int lane = 0; lane < 8; lane++) begin
      playback[lane] = 1'b0;
      word_file[lane] = "";
    end
    for (int link = 0; link < 4; link++) begin
      vectors_mode[link] = 1'b0;
      vectors_file[link] = "";
    end
    plain_lanes();
    power_on_wired(8'h00);
    bring_up();
    check_links_clean();
    snapshots_served = 0;
    errors_sent = '{0, 0};
    frames_copied = '{0, 0};
    write_register(link_register(0, COUNT_CLEAR), 32'h1);

    // In the reset, ACCESS_SPACING + 20 down to ACCESS_SPACING core cycles
    // before its end. At each placement one lane goes after an odd and the
    // other after an even number of snapshots, and they swap at the next.
    for (int delay = 20; delay >= 0; delay--) begin
      snapshot_around_reset(1 - delay % 2, 1'b1, delay, 1'b1);
      snapshot_around_reset(delay % 2, 1'b1, delay, 1'b0);
    end

    // first access after the reset, and one core cycle later
    for (int delay = 0; delay < 2; delay++) begin
      snapshot_around_reset(1 - delay % 2, 1'b0, delay, 1'b1);
      snapshot_around_reset(delay % 2, 1'b0, delay, 1'b0);
    end

    write_register(link_register(0, LINK_ERRORS), 32'h0000_FFFF);
    check_links_clean();
  endtask

  // ==========================================================================
  // Test: clock and register access during rst_n
  // ==========================================================================

  // CLOCK_STATUS while rst_n is low: core_clk running from the dev_clk_a
  // branch, core in reset, no switch in progress
  localparam logic [31:0] RESET_CLOCK_STATUS = 32'h0000_0006;

  // rst_n is held for 200 aclk cycles, well past the 16 quiet cycles after
  // which core_clk counts as stopped
  localparam int CHIP_RESET_CYCLES = 200;

  real chip_reset_fall;
  real chip_reset_rise;

  task automatic expect_clock_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    int          response;
    axi.read(CLOCK_STATUS, status, response);
    if (response != OKAY || status !== expected) begin
      fail($sformatf("%s: CLOCK_STATUS response %0d, 0x%08h, expected 0x%08h", what, response, status, expected));
    end
  endtask

  // rst_n alone, with aresetn high and the links in traffic
  task automatic assert_chip_reset();
    for (int link = 0; link < 4; link++) restart(link);
    timing_on = 1'b0;
    wait_core(13);
    #0.9;
    rst_n = 1'b0;
    chip_reset_fall = $realtime;
    core_registers_reset();
    phy_mode = 0;
    set_mode(0);
    armed = 1'b1;
    counter_valid = 1'b0;
  endtask

  task automatic release_chip_reset();
    while ($realtime < chip_reset_fall + CHIP_RESET_CYCLES * period_aclk) @(negedge aclk);
    rst_n = 1'b1;
    chip_reset_rise = $realtime;
  endtask

  // Time of the first address handshake on the write or the read channel
  task automatic watch_handshake(input bit write, output real handshake);
    handshake = -1.0;
    for (int cycle = 0; cycle < 2 * CHIP_RESET_CYCLES; cycle++) begin
      @(posedge aclk);
      if ((write && s_axi_awready === 1'b1) || (!write && s_axi_arready === 1'b1)) begin
        handshake = $realtime;
        return;
      end
    end
  endtask

  // A core or link access made during rst_n waits with its ready low until
  // the reset ends, then is served and answered within 64 aclk cycles
  task automatic expect_held_access(input string what, input real handshake, input real answer, input int response);
    if (handshake < 0.0) begin
      fail($sformatf("%s: never accepted", what));
    end else if (handshake < chip_reset_rise) begin
      fail($sformatf("%s: accepted %0.1f aclk cycles after rst_n fell, while the core was in reset", what,
                     (handshake - chip_reset_fall) / period_aclk));
    end else begin
      $display("NOTE %s: accepted %0.1f aclk cycles after rst_n rose", what, (handshake - chip_reset_rise) / period_aclk);
      if (answer - handshake > 64.0 * period_aclk) begin
        fail($sformatf("%s: answered %0.1f aclk cycles after its address handshake", what,
                       (answer - handshake) / period_aclk));
      end
    end
    if (response != OKAY) fail($sformatf("%s: response %0d", what, response));
  endtask

  task automatic test_clock_in_reset();
    logic [31:0] data;
    int          response;
    int          cycles;
    real         handshake;
    real         answer;

    power_on_wired(8'h00);
    bring_up();

    // rst_n in mode A, with a core register write made during it
    assert_chip_reset();
    repeat (40) @(posedge aclk);
    expect_clock_status(RESET_CLOCK_STATUS, "rst_n held in mode A");
    fork
      begin
        axi.write_strobe(TRAIN_PATTERN, 32'h0000_00C3, 4'hF, response, cycles);
        answer = $realtime;
      end
      watch_handshake(1'b1, handshake);
      begin
        // aclk registers are served while the write waits
        for (int i = 0; i < 4; i++) begin
          repeat (20) @(posedge aclk);
          expect_clock_status(RESET_CLOCK_STATUS, "rst_n held in mode A, TRAIN_PATTERN write waiting");
        end
        expect_register(CLOCK_SELECT, 32'h0);
        release_chip_reset();
      end
    join
    expect_held_access("TRAIN_PATTERN write made during rst_n", handshake, answer, response);
    expect_register(TRAIN_PATTERN, 32'h0000_00C3);
    write_register(TRAIN_PATTERN, 32'h0000_0035);
    expect_clock_status(32'h0000_0002, "after rst_n in mode A");
    wait_core(32);
    timing_on = 1'b1;

    // rst_n with dev_clk_b selected and running: core_clk returns to
    // dev_clk_a at once, and keeps running when dev_clk_b stops
    switch_clock(1);
    bring_up();
    expect_clock_status(32'h0000_0003, "dev_clk_b selected");
    assert_chip_reset();
    repeat (40) @(posedge aclk);
    expect_clock_status(RESET_CLOCK_STATUS, "rst_n held with dev_clk_b selected");
    expect_register(CLOCK_SELECT, 32'h0);
    stop_b = 1'b1;
    repeat (40) @(posedge aclk);
    expect_clock_status(RESET_CLOCK_STATUS, "rst_n held with dev_clk_b selected, then stopped");
    fork
      begin
        axi.read_timed(link_register(2, RELEASE_DELAY), data, response, cycles);
        answer = $realtime;
      end
      watch_handshake(1'b0, handshake);
      release_chip_reset();
    join
    expect_held_access("link 2 RELEASE_DELAY read made during rst_n", handshake, answer, response);
    if (data !== 32'h40) begin
      fail($sformatf("link 2 RELEASE_DELAY read made during rst_n returned 0x%08h, expected 0x00000040", data));
    end
    expect_register(CLOCK_SELECT, 32'h0);
    expect_clock_status(32'h0000_0002, "after rst_n with dev_clk_b selected");
    stop_b = 1'b0;
    wait_core(32);
    timing_on = 1'b1;
    bring_up();
    check_links_clean();
  endtask

  // ==========================================================================
  // Test: configuration bits that hold no field
  // ==========================================================================

  // Configuration bits to set on a lane: bit 5 of octet 7, the other bits
  // that hold no field (octets 2, 3, 5 and 10, and octets 11 and 12 whole),
  // or bit 4 of octet 7, which is part of N-1
  typedef enum int {
    SPARE_OCTET_7,
    SPARE_OTHERS,
    SPARE_ALL,
    FIELD_N
  } config_setting_t;

  function automatic void set_config_bits(input int lane, input config_setting_t setting);
    for (int index = 0; index < 14; index++) lane_config_bits[lane][index] = 8'h00;
    if (setting == SPARE_OCTET_7 || setting == SPARE_ALL) lane_config_bits[lane][7] = 8'h20;
    if (setting == SPARE_OTHERS || setting == SPARE_ALL) begin
      lane_config_bits[lane][2] = 8'h80;
      lane_config_bits[lane][3] = 8'h60;
      lane_config_bits[lane][5] = 8'hE0;
      lane_config_bits[lane][10] = 8'h60;
      lane_config_bits[lane][11] = 8'hFF;
      lane_config_bits[lane][12] = 8'hFF;
    end
    if (setting == FIELD_N) lane_config_bits[lane][7] = 8'h10;
  endfunction

  function automatic string setting_text(input config_setting_t setting);
    case (setting)
      SPARE_OCTET_7: return "bit 5 of octet 7";
      SPARE_OTHERS:  return "the bits outside the fields of octets 2, 3, 5 and 10 to 12";
      SPARE_ALL:     return "every bit outside the fields";
      default:       return "bit 4 of octet 7 (N-1)";
    endcase
  endfunction

  function automatic logic [7:0] sent_octet(input int lane, input int index);
    logic [7:0] fields [14];
    fields = '{lane_did[lane], {4'd0, lane_bid[lane]}, {3'd0, lane_lid[lane]}, 8'h81, 8'h01, 8'h1F, 8'h01, 8'h0F,
               8'h2F, 8'h20, 8'h00, 8'h00, 8'h00, 8'(lane_did[lane] + lane_bid[lane] + lane_lid[lane] + 67)};
    return fields[index] | lane_config_bits[lane][index];
  endfunction

  // Lane 6 has N-1 of 31 and must fail the check alone
  localparam int FIELD_LANE = 6;

  task automatic test_ilas_unused_bits();
    config_setting_t settings [8] = '{SPARE_OCTET_7, SPARE_OTHERS, SPARE_OTHERS, SPARE_OCTET_7,
                                      SPARE_ALL, SPARE_ALL, FIELD_N, SPARE_ALL};
    counter_set_t    counters;
    int              mismatches;
    int              lane;
    string           what;
    logic [31:0]     data;
    logic [31:0]     expected;

    power_on_wired(8'h00);
    bring_up();

    for (int lane = 0; lane < 8; lane++) set_config_bits(lane, settings[lane]);
    for (int link = 0; link < 4; link++) begin
      restart(link);
      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_RESYNC));
    end
    wait_up(4'hF);
    wait_core(100);

    // rst_n cleared the counters, so they hold this resynchronization alone
    for (int link = 0; link < 4; link++) begin
      snapshot(link, counters);
      note_counters_built(counters);
      for (int side = 0; side < 2; side++) begin
        lane = 2 * link + side;
        what = $sformatf("lane %0d with %0s set", lane, setting_text(settings[lane]));
        read_register(link_register(link, LINK_STATUS), data);
        expected = {15'd0, 1'b1, 16'h1F1F};
        if (lane == FIELD_LANE) expected[8 * side +: 8] = LANE_MISMATCH_STATUS;
        if (data[8 * side +: 8] !== expected[8 * side +: 8] || data[17:16] !== expected[17:16]) begin
          fail($sformatf("%s: LINK_STATUS 0x%08h, expected 0x%08h", what, data, expected));
        end
        read_register(link_register(link, LINK_ERRORS), data);
        expected = (lane == FIELD_LANE) ? 32'h10 : 32'h0;
        if (data[8 * side +: 8] !== expected[7:0]) begin
          fail($sformatf("%s: LINK_ERRORS lane byte 0x%02h, expected 0x%02h", what, data[8 * side +: 8], expected[7:0]));
        end
        mismatches = (lane == FIELD_LANE && counters_built > 4) ? 1 : 0;
        for (int i = 0; i < 6; i++) begin
          if (counters[side][i] != ((i == 4) ? mismatches : 0)) begin
            fail($sformatf("%s: counter %0d is %0d", what, i, counters[side][i]));
          end
        end

        // ILAS_LANE registers: the octets as sent
        for (int word = 0; word < 4; word++) begin
          expected = 32'h0;
          for (int octet = 0; octet < 4 && 4 * word + octet < 14; octet++) begin
            expected[8 * octet +: 8] = sent_octet(lane, 4 * word + octet);
          end
          read_register(link_register(link, (side == 0 ? ILAS_LANE0 : ILAS_LANE1) + 4 * word), data);
          if (data !== expected) begin
            fail($sformatf("%s: ILAS_LANE%0d_%0d 0x%08h, expected 0x%08h", what, side, word, data, expected));
          end
        end
      end
    end

    // the failed lane again with N-1 of 15 and every bit outside the fields set
    set_config_bits(FIELD_LANE, SPARE_ALL);
    write_register(link_register(FIELD_LANE / 2, LINK_ERRORS), 32'h0000_FFFF);
    restart(FIELD_LANE / 2);
    write_register(link_register(FIELD_LANE / 2, LINK_CTRL), link_ctrl(FIELD_LANE / 2, LINK_RESYNC));
    wait_up(4'(1 << (FIELD_LANE / 2)));
    wait_core(100);
    check_links_clean();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // about three times the simulated time of a passing run
  function automatic real watchdog_for(input string name);
    case (name)
      "resync_a":    return 8.0e5;
      "resync_b":    return 1.1e6;
      "resets":      return 6.0e5;
      "window":      return 6.0e5;
      "counters":    return 3.0e6;
      "errors":      return 1.0e6;
      "polarity":    return 1.2e6;
      "polarity_resets": return 7.0e5;
      "polarity_resync": return 4.0e5;
      "polarity_clock_stop": return 4.0e5;
      "snapshot_soft_reset": return 1.1e6;
      default:       return 3.0e5;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":       test_workload();
      "resync_a":       test_resync(0);
      "resync_b":       test_resync(1);
      "sysref":         test_sysref();
      "mode_switch":    test_mode_switch();
      "errors":         test_errors();
      "resets":         test_resets();
      "delay_training": test_delay_training();
      "regmap":         test_regmap();
      "window":         test_window();
      "vectors":        test_vectors();
      "counters":       test_counters();
      "request_cut":    test_request_cut();
      "polarity":       test_polarity();
      "polarity_resets": test_polarity_resets();
      "polarity_resync": test_polarity_resync();
      "polarity_clock_stop": test_polarity_clock_stop();
      "snapshot_soft_reset": test_snapshot_soft_reset();
      "clock_in_reset": test_clock_in_reset();
      "ilas_unused_bits": test_ilas_unused_bits();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Tests joined by commas run in order in one run, because the bench is
  // allowed twelve runs
  string test_list [$];

  initial begin
    int start;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    watchdog_ns = 0.0;
    foreach (test_list[i]) watchdog_ns += watchdog_for(test_list[i]);
    start_run();
    foreach (test_list[i]) run_test(test_list[i]);
    end_run();
  end

endmodule
