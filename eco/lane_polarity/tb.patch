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
@@ -196,6 +196,10 @@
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
@@ -901,11 +905,11 @@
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
@@ -1188,7 +1192,11 @@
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
@@ -1655,6 +1663,351 @@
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
   // Test: model vectors
   // ==========================================================================
 
@@ -1701,6 +2054,8 @@
       "window":      return 6.0e5;
       "counters":    return 3.0e6;
       "errors":      return 1.0e6;
+      "polarity":    return 1.2e6;
+      "polarity_resets": return 7.0e5;
       default:       return 3.0e5;
     endcase
   endfunction
@@ -1720,6 +2075,8 @@
       "vectors":        test_vectors();
       "counters":       test_counters();
       "request_cut":    test_request_cut();
+      "polarity":       test_polarity();
+      "polarity_resets": test_polarity_resets();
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
 
