--- a/tb/jrx_bench_common.svh
+++ b/tb/jrx_bench_common.svh
@@ -225,6 +225,7 @@
   logic [4:0]  lane_lid [8];
   logic        cgs_hold [8];
   logic        force_align [8];
+  logic        line_invert [8];
   logic        playback [8];
   string       word_file [8];
   int          align_request [8];
@@ -259,6 +260,7 @@
       lane_lid[lane] = 5'(lane);
       cgs_hold[lane] = 1'b0;
       force_align[lane] = 1'b0;
+      line_invert[lane] = 1'b0;
       playback[lane] = 1'b0;
       word_file[lane] = "";
       align_request[lane] = 0;
@@ -280,6 +282,7 @@
       .lid             (lane_lid[lane]),
       .cgs_hold        (cgs_hold[lane]),
       .force_align     (force_align[lane]),
+      .line_invert     (line_invert[lane]),
       .playback        (playback[lane]),
       .word_file       (word_file[lane]),
       .align_request   (align_request[lane]),
@@ -434,6 +437,7 @@
 
   int link_slot [4];
   int link_offset [4];
+  logic [1:0] link_polarity [4];
   int link_release [4];
   int link_sample_delay [4];
   int link_first_address [4];
@@ -450,10 +454,16 @@
       link_sample_delay[link] = 0;
       link_first_address[link] = 160;
       link_training[link] = 0;
+      link_polarity[link] = 2'b00;
     end
     train_pattern = 8'h35;
   endtask
 
+  // LINK_CTRL is written whole, so every write carries the polarity bits
+  function automatic logic [31:0] link_ctrl(input int link, input logic [31:0] bits);
+    return bits | {22'd0, link_polarity[link], 8'd0};
+  endfunction
+
   task automatic set_sync_config(input int link, input int slot, input int offset);
     link_slot[link] = slot;
     link_offset[link] = offset;
@@ -699,7 +709,7 @@
     for (int link = 0; link < 4; link++) begin
       if (mask[link]) begin
         write_register(link_register(link, EXPECT_ID), expect_id_value(link));
-        write_register(link_register(link, LINK_CTRL), LINK_ENABLE);
+        write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
       end
     end
   endtask
@@ -802,7 +812,7 @@
     cgs_hold[2 * link] = 1'b1;
     cgs_hold[2 * link + 1] = 1'b1;
     restart(link);
-    write_register(link_register(link, LINK_CTRL), LINK_RESYNC);
+    write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_RESYNC));
     wait_tx_cgs(link);
     wait_core(16);
   endtask
--- a/tb/jrx_tb.sv
+++ b/tb/jrx_tb.sv
@@ -18,14 +18,18 @@
   // Lanes
   // ==========================================================================
 
-  // Lane clocks at twice the device clock period, each with its own phase
+  // Lane clocks at twice the device clock period, each with its own phase.
+  // A PHY lane whose clock stops holds it low.
+  logic lane_clock_stop [8];
+
   for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
     initial begin
+      lane_clock_stop[lane] = 1'b0;
       rx_clk[lane] = 1'b0;
       #(0.37 + 1.713 * lane);
       forever begin
         #((phy_mode == 1) ? period_b : period_a);
-        rx_clk[lane] = ~rx_clk[lane];
+        rx_clk[lane] = lane_clock_stop[lane] ? 1'b0 : ~rx_clk[lane];
       end
     end
   end
@@ -196,6 +200,10 @@
       lane_offset[lane] = offsets[lane];
       force_align[lane] = 1'b1;
     end
+
+    // swapped wires on lanes 1, 2, 5 and 6, their bits written with enable
+    for (int lane = 0; lane < 8; lane++) line_invert[lane] = (lane % 4 == 1 || lane % 4 == 2);
+    for (int link = 0; link < 4; link++) link_polarity[link] = wiring(link);
     power_on();
     bring_up();
     check_links_clean();
@@ -901,11 +909,11 @@
     logic [31:0] data;
     int          response;
     restart(link);
-    write_register(link_register(link, LINK_CTRL), LINK_ENABLE | bits);
+    write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE | bits));
     wait_core(20);
-    write_register(link_register(link, LINK_CTRL), LINK_ENABLE);
+    write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
     axi.read(link_register(link, LINK_CTRL), data, response, 1);
-    if (response != OKAY || data !== LINK_ENABLE) begin
+    if (response != OKAY || data !== link_ctrl(link, LINK_ENABLE)) begin
       fail($sformatf("LINK_CTRL read in the first cycle after a soft reset: response %0d, 0x%08h", response, data));
     end
     wait_up(4'(1 << link));
@@ -1188,7 +1196,11 @@
       expect_register(link_register(link, EXPECT_ID), 32'h1F1F_0FFF);
       write_register(link_register(link, EXPECT_ID), 32'h0100_0000);
       write_register(link_register(link, LINK_CTRL), 32'hFFFF_FFFF);
-      expect_register(link_register(link, LINK_CTRL), 32'h75);
+      expect_register(link_register(link, LINK_CTRL), 32'h375);
+      write_register(link_register(link, LINK_CTRL), 32'h104);
+      expect_register(link_register(link, LINK_CTRL), 32'h104);
+      write_register(link_register(link, LINK_CTRL), 32'h204);
+      expect_register(link_register(link, LINK_CTRL), 32'h204);
       write_register(link_register(link, LINK_CTRL), 32'h04);
       expect_register(link_register(link, LINK_CTRL), 32'h04);
     end
@@ -1655,6 +1667,586 @@
   endtask
 
   // ==========================================================================
+  // Test: lane polarity
+  // ==========================================================================
+
+  localparam logic [31:0] LINK_DISABLED = 32'h0000_0004;
+  localparam logic [31:0] LANE_RESETS   = 32'h0000_0060;
+  localparam int          CHECK_WAIT    = 2;
+
+  // LINK_STATUS byte of a lane in data whose configuration check failed
+  localparam logic [7:0] LANE_MISMATCH_STATUS = 8'h17;
+
+  // Bits that match the wiring of a link's lanes
+  function automatic logic [1:0] wiring(input int link);
+    return {line_invert[2 * link + 1], line_invert[2 * link]};
+  endfunction
+
+  // rst_n with a new set of swapped lanes. The wires change while the lanes
+  // are in reset, so no word of the change is counted.
+  task automatic power_on_wired(input logic [7:0] swapped);
+    for (int link = 0; link < 4; link++) restart(link);
+    timing_on = 1'b0;
+    counter_valid = 1'b0;
+    rst_n = 1'b0;
+    #1.0;
+    for (int lane = 0; lane < 8; lane++) line_invert[lane] = swapped[lane];
+    core_registers_reset();
+    power_on();
+  endtask
+
+  // Snapshot of the error counters 0 to 5 of both lanes
+  task automatic error_counts(input int link, output int counts [2][6]);
+    logic [31:0] data;
+    write_register(link_register(link, SNAPSHOT), 32'h1);
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      read_register(link_register(link, SNAPSHOT), data);
+      if (data[0] == 1'b0) break;
+      if (attempt == 19) fail($sformatf("link %0d snapshot still in progress", link));
+    end
+    for (int i = 0; i < 6; i++) begin
+      read_register(link_register(link, COUNT_LANE0 + 4 * i), data);
+      counts[0][i] = int'(data);
+      read_register(link_register(link, COUNT_LANE1 + 4 * i), data);
+      counts[1][i] = int'(data);
+    end
+  endtask
+
+  // LINK_ERRORS and every error counter of the link read 0
+  task automatic expect_no_errors(input int link, input string what);
+    int          counts [2][6];
+    logic [31:0] errors;
+    read_register(link_register(link, LINK_ERRORS), errors);
+    if (errors[15:0] !== 16'h0) fail($sformatf("%s: link %0d LINK_ERRORS 0x%04h", what, link, errors[15:0]));
+    error_counts(link, counts);
+    foreach (counts[lane, i]) begin
+      if (counts[lane][i] != 0) fail($sformatf("%s: link %0d lane %0d counter %0d is %0d", what, link, lane, i, counts[lane][i]));
+    end
+  endtask
+
+  // LINK_ERRORS and the counters take the same events, so the counters
+  // are read only where the run asks for them
+  task automatic expect_polarity_clean(input string what, input bit counters = 1);
+    logic [31:0] errors;
+    for (int link = 0; link < 4; link++) begin
+      expect_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
+      expect_register(link_register(link, LINK_STATUS), LINK_UP_STATUS);
+      if (counters) begin
+        expect_no_errors(link, what);
+      end else begin
+        read_register(link_register(link, LINK_ERRORS), errors);
+        if (errors[15:0] !== 16'h0) fail($sformatf("%s: link %0d LINK_ERRORS 0x%04h", what, link, errors[15:0]));
+      end
+    end
+  endtask
+
+  // The bits are written while the link is disabled and its lanes are in
+  // CS_DATA on K28.5 of the line's polarity
+  task automatic bring_up_wired(input logic [7:0] swapped, input bit counters = 1);
+    power_on_wired(swapped);
+    for (int link = 0; link < 4; link++) wait_tx_cgs(link);
+    wait_core(40);
+    for (int link = 0; link < 4; link++) begin
+      link_polarity[link] = wiring(link);
+      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_DISABLED));
+    end
+    wait_core(40);
+    bring_up();
+    wait_core(100);
+    expect_polarity_clean($sformatf("bits written before enable, lanes %08b swapped", swapped), counters);
+  endtask
+
+  // Both lanes of every link in soft reset while their wires change. The
+  // bits are written while the reset is held or, late, in the first aclk
+  // cycle after it ends.
+  task automatic rewire_in_soft_reset(input logic [7:0] swapped, input bit late, input bit counters);
+    int response;
+    for (int link = 0; link < 4; link++) begin
+      restart(link);
+      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE | LANE_RESETS));
+    end
+    wait_core(4);
+    for (int lane = 0; lane < 8; lane++) line_invert[lane] = swapped[lane];
+    if (!late) begin
+      for (int link = 0; link < 4; link++) begin
+        link_polarity[link] = wiring(link);
+        write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE | LANE_RESETS));
+      end
+    end
+    wait_core(16);
+    for (int link = 0; link < 4; link++) begin
+      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
+      if (late) begin
+        link_polarity[link] = wiring(link);
+        axi.write(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE), response, 1);
+        if (response != OKAY) fail($sformatf("LINK_CTRL write in the first cycle after a lane soft reset: response %0d", response));
+      end
+    end
+    wait_up(4'hF);
+    wait_core(100);
+    expect_polarity_clean($sformatf("bits written %0s a lane soft reset, lanes %08b swapped", late ? "after" : "during", swapped),
+                          counters);
+  endtask
+
+  // Lanes of the given set swapped on the wires, one lane per link
+  function automatic logic [7:0] lane_set(input int lane);
+    return (lane == 0) ? 8'b0101_0101 : 8'b1010_1010;
+  endfunction
+
+  // Lane of every link taking its words with the wrong polarity: the lane
+  // reaches CS_DATA and passes the ILAS structure, the configuration check
+  // fails once, no code error is counted and the link stays in data with
+  // wrong samples
+  task automatic expect_wrong_polarity(input int lane, input string what);
+    logic [31:0] status;
+    logic [31:0] errors;
+    logic [31:0] octets;
+    logic [31:0] good;
+    logic [7:0]  expected_status [2];
+    int          counts [2][6];
+
+    for (int link = 0; link < 4; link++) resync_allowed[link] = 1'b0;
+    wait_core(600);
+    for (int link = 0; link < 4; link++) begin
+      expected_status[lane] = LANE_MISMATCH_STATUS;
+      expected_status[1 - lane] = 8'h1F;
+      expect_register(link_register(link, LINK_STATUS), {15'd0, 1'b1, expected_status[1], expected_status[0]});
+      read_register(link_register(link, LINK_ERRORS), errors);
+      if (errors[15:0] !== 16'(32'h10 << (8 * lane))) begin
+        fail($sformatf("%s: link %0d LINK_ERRORS 0x%04h, expected a configuration mismatch on lane %0d", what, link,
+                       errors[15:0], lane));
+      end
+      error_counts(link, counts);
+      for (int i = 0; i < 6; i++) begin
+        if (counts[lane][i] != ((i == 4) ? 1 : 0)) begin
+          fail($sformatf("%s: link %0d lane %0d counter %0d is %0d", what, link, lane, i, counts[lane][i]));
+        end
+        if (counts[1 - lane][i] != 0) begin
+          fail($sformatf("%s: link %0d lane %0d counter %0d is %0d", what, link, 1 - lane, i, counts[1 - lane][i]));
+        end
+      end
+      good = 32'h0000_202F;
+      read_register(link_register(link, ((lane == 0) ? ILAS_LANE0 : ILAS_LANE1) + 8), octets);
+      if (octets === good) fail($sformatf("%s: link %0d lane %0d ILAS octets 11..8 read as sent", what, link, lane));
+    end
+  endtask
+
+  // A link in data by its status, for lanes whose samples are wrong
+  task automatic wait_link_data(input logic [3:0] mask);
+    logic [31:0] status;
+    bit          done;
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      done = 1;
+      for (int link = 0; link < 4; link++) begin
+        if (mask[link]) begin
+          read_register(link_register(link, LINK_STATUS), status);
+          if (status[17:16] != 2'b01) done = 0;
+        end
+      end
+      if (done) return;
+      wait_core(20);
+    end
+    fail("links with a wrong polarity never reached data");
+  endtask
+
+  // Read-modify-write of one polarity bit of every link in user data. The
+  // lane leaves CS_DATA, the link requests synchronization, frames read
+  // before frame_valid falls are the ones written before the change, and
+  // no error is counted.
+  task automatic change_in_traffic(input int lane, input logic value);
+    logic [31:0] control;
+    bit          was_right;
+    bit          now_right;
+
+    was_right = (link_polarity[0][lane] == line_invert[lane]);
+    now_right = (value == line_invert[lane]);
+    for (int link = 0; link < 4; link++) begin
+      write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
+      write_register(link_register(link, COUNT_CLEAR), 32'h1);
+    end
+    wait_core(20);
+    for (int link = 0; link < 4; link++) begin
+      restart(link);
+      read_register(link_register(link, LINK_CTRL), control);
+      if (control !== link_ctrl(link, LINK_ENABLE)) begin
+        fail($sformatf("LINK_CTRL of link %0d reads 0x%08h, expected 0x%08h", link, control, link_ctrl(link, LINK_ENABLE)));
+      end
+      control[8 + lane] = value;
+      link_polarity[link][lane] = value;
+      write_register(link_register(link, LINK_CTRL), control);
+      for (int cycle = 0; cycle < 100 && sync_n[link] !== 1'b0; cycle++) @(posedge core_ref);
+      if (sync_n[link] !== 1'b0) fail($sformatf("link %0d lane %0d polarity changed in user data: no request", link, lane));
+    end
+
+    // wrong frames still leave the pipeline for 12 core cycles
+    if (!was_right) begin
+      wait_core(40);
+      for (int link = 0; link < 4; link++) ignore_data[link] = 1'b0;
+    end
+
+    if (now_right) begin
+      wait_up(4'hF);
+      wait_core(200);
+      expect_polarity_clean($sformatf("lane %0d polarity set to %0d in user data", lane, value));
+    end else begin
+      for (int cycle = 0; cycle < 400; cycle++) begin
+        @(posedge core_ref);
+        if (check_state[0] == CHECK_WAIT && check_state[1] == CHECK_WAIT && check_state[2] == CHECK_WAIT
+            && check_state[3] == CHECK_WAIT) break;
+      end
+      for (int link = 0; link < 4; link++) ignore_data[link] = 1'b1;
+      wait_link_data(4'hF);
+      expect_wrong_polarity(lane, $sformatf("lane %0d polarity set to %0d in user data", lane, value));
+    end
+  endtask
+
+  task automatic test_polarity();
+    logic [7:0] swapped;
+    logic [1:0] combination;
+
+    // every combination on every link, bits written before enable, then
+    // the wires of every lane changed in a lane soft reset
+    for (int round = 0; round < 4; round++) begin
+      for (int link = 0; link < 4; link++) begin
+        combination = 2'((link + round) % 4);
+        swapped[2 * link +: 2] = combination;
+      end
+      bring_up_wired(swapped, round == 0);
+      rewire_in_soft_reset(~swapped, round % 2 == 1, round == 1);
+    end
+
+    // lane 0 of every link swapped without its bit, then the bit changed in
+    // user data: right, wrong again, and right
+    power_on_wired(lane_set(0));
+    for (int link = 0; link < 4; link++) ignore_data[link] = 1'b1;
+    configure_links();
+    for (int link = 0; link < 4; link++) restart(link);
+    sysref_edge();
+    wait_link_data(4'hF);
+    expect_wrong_polarity(0, "lane 0 swapped without its bit");
+    change_in_traffic(0, 1'b1);
+    change_in_traffic(0, 1'b0);
+    change_in_traffic(0, 1'b1);
+
+    // lane 1 swapped in a soft reset of that lane, then the same changes
+    for (int link = 0; link < 4; link++) begin
+      ignore_data[link] = 1'b1;
+      restart(link);
+      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE | 32'h40));
+    end
+    wait_core(4);
+    for (int link = 0; link < 4; link++) line_invert[2 * link + 1] = 1'b1;
+    for (int link = 0; link < 4; link++) write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
+    wait_link_data(4'hF);
+    expect_wrong_polarity(1, "lane 1 swapped in a soft reset without its bit");
+    change_in_traffic(1, 1'b1);
+    change_in_traffic(1, 1'b0);
+    change_in_traffic(1, 1'b1);
+  endtask
+
+  // ==========================================================================
+  // Test: resets with the polarity bits set
+  // ==========================================================================
+
+  task automatic test_polarity_resets();
+    logic [31:0] data;
+    int          response;
+
+    bring_up_wired(8'b1011_0110);
+
+    // aresetn alone: the bits are kept and the links run on
+    wait_core(7);
+    #1.7;
+    aresetn = 1'b0;
+    repeat (5) @(posedge aclk);
+    @(negedge aclk);
+    aresetn = 1'b1;
+    axi.read(link_register(2, LINK_CTRL), data, response, 1);
+    if (response != OKAY || data !== link_ctrl(2, LINK_ENABLE)) begin
+      fail($sformatf("LINK_CTRL in the first cycle after aresetn: response %0d, 0x%08h", response, data));
+    end
+    wait_core(200);
+    expect_polarity_clean("aresetn with the bits set");
+
+    // clock switch both ways: the bits are kept and the links resynchronize
+    for (int i = 0; i < 2; i++) begin
+      switch_clock(1 - i);
+      sysref_edge();
+      wait_up(4'hF);
+      wait_core(200);
+      expect_polarity_clean($sformatf("clock switch to mode %0d with the bits set", 1 - i));
+    end
+
+    // each lane soft reset and each datapath soft reset with the bits set
+    for (int lane = 0; lane < 8; lane++) soft_reset(lane / 2, 32'h20 << (lane % 2));
+    for (int link = 0; link < 4; link++) soft_reset(link, 32'h10);
+    wait_core(200);
+    expect_polarity_clean("soft resets with the bits set");
+
+    // rst_n alone: the bits return to 0, and the first access after it
+    // writes them again before enable
+    for (int link = 0; link < 4; link++) restart(link);
+    timing_on = 1'b0;
+    wait_core(13);
+    #0.9;
+    rst_n = 1'b0;
+    core_registers_reset();
+    armed = 1'b1;
+    counter_valid = 1'b0;
+    repeat (4) @(posedge aclk);
+    @(negedge aclk);
+    rst_n = 1'b1;
+    axi.read(link_register(1, LINK_CTRL), data, response, 1);
+    if (response != OKAY || data !== LINK_DISABLED) begin
+      fail($sformatf("LINK_CTRL in the first cycle after rst_n: response %0d, 0x%08h", response, data));
+    end
+    for (int link = 0; link < 4; link++) begin
+      link_polarity[link] = wiring(link);
+      write_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_DISABLED));
+    end
+    wait_core(32);
+    timing_on = 1'b1;
+    bring_up();
+    wait_core(200);
+    expect_polarity_clean("rst_n with the bits set");
+  endtask
+
+  // ==========================================================================
+  // Test: polarity change with a resynchronization
+  // ==========================================================================
+
+  // SYNC~ low periods of each link since its last clear
+  int  request_count [4];
+  real request_shortest [4];
+  real request_fall [4];
+
+  initial begin
+    for (int link = 0; link < 4; link++) begin
+      request_count[link] = 0;
+      request_shortest[link] = -1.0;
+      request_fall[link] = -1.0;
+    end
+  end
+
+  for (genvar link = 0; link < 4; link++) begin : g_request
+    always @(sync_n[link]) begin
+      if (sync_n[link] === 1'b0) begin
+        request_fall[link] = $realtime;
+        request_count[link]++;
+      end else if (sync_n[link] === 1'b1 && request_fall[link] >= 0.0) begin
+        if (request_shortest[link] < 0.0 || $realtime - request_fall[link] < request_shortest[link]) begin
+          request_shortest[link] = $realtime - request_fall[link];
+        end
+        request_fall[link] = -1.0;
+      end
+    end
+  end
+
+  task automatic clear_requests(input int link);
+    request_count[link] = 0;
+    request_shortest[link] = -1.0;
+    request_fall[link] = (sync_n[link] === 1'b0) ? $realtime : -1.0;
+  endtask
+
+  // Exactly one request since the clear, low for at least 12 frames
+  task automatic expect_one_request(input int link, input string what);
+    if (request_count[link] != 1) begin
+      fail($sformatf("%s: sync_n_%0d fell %0d times, expected once", what, link, request_count[link]));
+    end else if (request_shortest[link] < 24.0 * t_core - 0.01) begin
+      fail($sformatf("%s: sync_n_%0d low for %0.1f ns, less than 12 frames", what, link, request_shortest[link]));
+    end else begin
+      $display("NOTE %s: sync_n_%0d low once, for %0.1f frames", what, link, request_shortest[link] / (2.0 * t_core));
+    end
+  endtask
+
+  // Transmitter settings of a plain bring-up, whatever the run did before
+  task automatic plain_lanes();
+    periodic_multiframes = 0;
+    for (int lane = 0; lane < 8; lane++) begin
+      lane_delay[lane] = 2 * lane;
+      lane_offset[lane] = (7 * lane) % 20;
+      lane_phi[lane] = 0;
+      cgs_hold[lane] = 1'b0;
+    end
+  endtask
+
+  // Wrong polarity on one lane of every link, then one LINK_CTRL write per
+  // link sets the bit that matches the wires together with resync
+  task automatic test_polarity_resync();
+    logic [7:0]  swapped;
+    logic [7:0]  lane_status [2];
+    logic [31:0] control;
+    string       what;
+
+    swapped = 8'b1001_1001;
+    plain_lanes();
+    power_on_wired(swapped);
+    for (int link = 0; link < 4; link++) ignore_data[link] = 1'b1;
+    configure_links();
+    for (int link = 0; link < 4; link++) restart(link);
+    sysref_edge();
+    wait_link_data(4'hF);
+    wait_core(200);
+    for (int link = 0; link < 4; link++) begin
+      lane_status[0] = swapped[2 * link] ? LANE_MISMATCH_STATUS : 8'h1F;
+      lane_status[1] = swapped[2 * link + 1] ? LANE_MISMATCH_STATUS : 8'h1F;
+      expect_register(link_register(link, LINK_STATUS), {15'd0, 1'b1, lane_status[1], lane_status[0]});
+      write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
+      write_register(link_register(link, COUNT_CLEAR), 32'h1);
+    end
+    wait_core(20);
+
+    // read-modify-write of LINK_CTRL with the bit and resync
+    what = "bit changed with LINK_CTRL.resync";
+    for (int link = 0; link < 4; link++) begin
+      restart(link);
+      clear_requests(link);
+      read_register(link_register(link, LINK_CTRL), control);
+      if (control !== link_ctrl(link, LINK_ENABLE)) begin
+        fail($sformatf("LINK_CTRL of link %0d reads 0x%08h, expected 0x%08h", link, control, link_ctrl(link, LINK_ENABLE)));
+      end
+      link_polarity[link] = wiring(link);
+      write_register(link_register(link, LINK_CTRL), control | link_ctrl(link, LINK_RESYNC));
+    end
+    for (int link = 0; link < 4; link++) begin
+      for (int cycle = 0; cycle < 100 && request_count[link] == 0; cycle++) @(posedge core_ref);
+      if (request_count[link] == 0) fail($sformatf("%s: no request on sync_n_%0d", what, link));
+    end
+
+    // wrong frames still leave the pipeline for 12 core cycles
+    wait_core(40);
+    for (int link = 0; link < 4; link++) ignore_data[link] = 1'b0;
+    wait_up(4'hF);
+    wait_core(200);
+    for (int link = 0; link < 4; link++) expect_one_request(link, what);
+    expect_polarity_clean(what);
+  endtask
+
+  // ==========================================================================
+  // Test: polarity written while a lane clock is stopped
+  // ==========================================================================
+
+  real lane_clock_stopped_at [8];
+  int  lane_clock_missed [8];
+
+  initial begin
+    for (int lane = 0; lane < 8; lane++) begin
+      lane_clock_stopped_at[lane] = 0.0;
+      lane_clock_missed[lane] = 0;
+    end
+  end
+
+  task automatic stop_lane_clock(input int lane);
+    @(negedge rx_clk[lane]);
+    lane_clock_stopped_at[lane] = $realtime;
+    #0.01;
+    lane_clock_stop[lane] = 1'b1;
+  endtask
+
+  // The clock runs again after whole periods, so that its edges keep their
+  // phase. Whole multiframes in all keep the transmitter's multiframe on
+  // the counter, because the transmitter counts frames on this clock.
+  task automatic run_lane_clock(input int lane, input bit whole_multiframes);
+    real period;
+    int  periods;
+    period = 2.0 * ((phy_mode == 1) ? period_b : period_a);
+    periods = $rtoi($ceil(($realtime - lane_clock_stopped_at[lane]) / period));
+    if (whole_multiframes) periods += wrap(-(lane_clock_missed[lane] + periods), 32);
+    lane_clock_missed[lane] += periods;
+    wait_until(lane_clock_stopped_at[lane] + real'(periods) * period + 0.01);
+    lane_clock_stop[lane] = 1'b0;
+  endtask
+
+  // Lane clock stopped in user data and the bit written. Nothing may change
+  // at the link until the clock runs again.
+  task automatic write_while_stopped(input int link, input int lane, input string what);
+    logic [31:0] status;
+    logic [31:0] control;
+    write_register(link_register(link, LINK_ERRORS), 32'h0000_FFFF);
+    write_register(link_register(link, COUNT_CLEAR), 32'h1);
+    wait_core(20);
+    read_register(link_register(link, LINK_STATUS), status);
+    stop_lane_clock(2 * link + lane);
+    restart(link);
+    clear_requests(link);
+    read_register(link_register(link, LINK_CTRL), control);
+    control[8 + lane] = 1'b1;
+    link_polarity[link][lane] = 1'b1;
+    write_register(link_register(link, LINK_CTRL), control);
+    wait_core(100);
+    expect_register(link_register(link, LINK_CTRL), link_ctrl(link, LINK_ENABLE));
+    expect_register(link_register(link, LINK_STATUS), status);
+    expect_register(link_register(link, LINK_ERRORS), 32'h0, 32'h0000_FFFF);
+    if (request_count[link] != 0 || sync_n[link] !== 1'b1) begin
+      fail($sformatf("%s: sync_n_%0d changed while the lane clock was stopped", what, link));
+    end
+  endtask
+
+  task automatic expect_back_clean(input int link, input string what);
+    ignore_data[link] = 1'b0;
+    wait_up(4'(1 << link));
+    wait_core(200);
+    expect_one_request(link, what);
+    expect_register(link_register(link, LINK_STATUS), LINK_UP_STATUS);
+    expect_no_errors(link, what);
+  endtask
+
+  task automatic test_polarity_clock_stop();
+    int    cycles;
+    string what;
+
+    // Lane 0 of link 1 and lane 1 of link 2 swapped without their bits. A
+    // release delay of 224 frames keeps a lane inside the release window
+    // while its clock is stopped for up to 128 frames.
+    plain_lanes();
+    power_on_wired(8'b0010_0100);
+    for (int link = 1; link <= 2; link++) begin
+      ignore_data[link] = 1'b1;
+      set_release_delay(link, 224);
+    end
+    configure_links();
+    for (int link = 0; link < 4; link++) restart(link);
+    sysref_edge();
+    wait_up(4'b1001);
+    wait_link_data(4'b0110);
+    wait_core(200);
+
+    // lane 2: the synchronizer takes the bit once the clock runs, and that
+    // change restarts the lane
+    what = "bit written while the clock of lane 2 was stopped";
+    write_while_stopped(1, 0, what);
+    run_lane_clock(2, 1'b1);
+    cycles = 0;
+    while (sync_n[1] !== 1'b0 && cycles < 100) begin
+      @(posedge core_ref);
+      cycles++;
+    end
+    if (sync_n[1] !== 1'b0) begin
+      fail($sformatf("%s: no request within 100 core cycles of the clock running again", what));
+    end else begin
+      $display("NOTE %s: sync_n_1 low %0d core cycles after the clock runs again", what, cycles);
+    end
+    wait_core(40);
+    expect_back_clean(1, what);
+
+    // lane 5: the clock stops again in the third cycle after the bit
+    // arrives, while the restart holds, and a lane soft reset meets the hold
+    what = "lane soft reset during the restart, with the clock of lane 5 stopped";
+    write_while_stopped(2, 1, what);
+    run_lane_clock(5, 1'b0);
+    repeat (3) @(posedge rx_clk[5]);
+    stop_lane_clock(5);
+    write_register(link_register(2, LINK_CTRL), link_ctrl(2, LINK_ENABLE | 32'h40));
+    wait_core(20);
+    write_register(link_register(2, LINK_CTRL), link_ctrl(2, LINK_ENABLE));
+    wait_core(40);
+    if (request_count[2] != 1) fail($sformatf("%s: sync_n_2 fell %0d times in the lane reset", what, request_count[2]));
+    run_lane_clock(5, 1'b1);
+    expect_back_clean(2, what);
+    check_links_clean(4'b1001);
+  endtask
+
+  // ==========================================================================
   // Test: model vectors
   // ==========================================================================
 
@@ -1701,6 +2293,10 @@
       "window":      return 6.0e5;
       "counters":    return 3.0e6;
       "errors":      return 1.0e6;
+      "polarity":    return 1.2e6;
+      "polarity_resets": return 7.0e5;
+      "polarity_resync": return 4.0e5;
+      "polarity_clock_stop": return 4.0e5;
       default:       return 3.0e5;
     endcase
   endfunction
@@ -1720,6 +2316,10 @@
       "vectors":        test_vectors();
       "counters":       test_counters();
       "request_cut":    test_request_cut();
+      "polarity":       test_polarity();
+      "polarity_resets": test_polarity_resets();
+      "polarity_resync": test_polarity_resync();
+      "polarity_clock_stop": test_polarity_clock_stop();
       default:          fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/jrx_tx_lane.sv
+++ b/tb/jrx_tx_lane.sv
@@ -18,6 +18,7 @@
   input  logic [4:0]  lid,
   input  logic        cgs_hold,
   input  logic        force_align,
+  input  logic        line_invert,
   input  logic        playback,
   input  string       word_file,
 
@@ -663,9 +664,10 @@
     end
   end
 
-  // Data change half a lane period after the capture edge
+  // Data change half a lane period after the capture edge. line_invert
+  // stands for swapped P and N wires and acts on whole words.
   always @(negedge rx_clk) begin
-    rx_data <= next_output;
+    rx_data <= line_invert ? ~next_output : next_output;
     sample_sync();
   end
 
