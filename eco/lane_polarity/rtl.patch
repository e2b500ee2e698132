--- a/rtl/jrx_lane_rx.sv
+++ b/rtl/jrx_lane_rx.sv
@@ -8,6 +8,7 @@
     input  logic         rx_clk,
     input  logic         rx_rst_n,
     input  logic [19:0]  rx_data,
+    input  logic         polarity,
     input  logic         sync_request,
     input  logic         error_clear_toggle,
     input  logic         snapshot_toggle,
@@ -99,6 +100,47 @@
     assign clear_counts = count_clear_level ^ count_clear_previous;
 
     // ------------------------------------------------------------------------
+    // Polarity
+    // ------------------------------------------------------------------------
+
+    logic        polarity_level;
+    logic        polarity_previous;
+    logic [1:0]  polarity_hold;
+    logic        polarity_change;
+    logic        polarity_restart;
+    logic [19:0] line_data;
+
+    jrx_sync u_sync_polarity (
+        .clk   (rx_clk),
+        .rst_n (rx_rst_n),
+        .d     (polarity),
+        .q     (polarity_level)
+    );
+
+    assign polarity_change = polarity_level ^ polarity_previous;
+
+    // The word of the change pairs old and new bits in the comma window and
+    // reaches the code group sync three cycles later. The sync is held in
+    // CS_INIT for those three cycles, so that the word counts no error and
+    // the lane starts again on commas of the new polarity.
+    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
+        if (!rx_rst_n) begin
+            polarity_previous <= 1'b0;
+            polarity_hold     <= 2'd0;
+        end else begin
+            polarity_previous <= polarity_level;
+            if (polarity_change) begin
+                polarity_hold <= 2'd3;
+            end else if (polarity_hold != 2'd0) begin
+                polarity_hold <= polarity_hold - 2'd1;
+            end
+        end
+    end
+
+    assign polarity_restart = polarity_hold != 2'd0;
+    assign line_data        = rx_data ^ {20{polarity_level}};
+
+    // ------------------------------------------------------------------------
     // Comma alignment
     // ------------------------------------------------------------------------
 
@@ -109,7 +151,7 @@
     jrx_comma_align u_comma_align (
         .clk          (rx_clk),
         .rst_n        (rx_rst_n),
-        .rx_data      (rx_data),
+        .rx_data      (line_data),
         .search       (cs_init),
         .code_group_0 (code_group_0),
         .code_group_1 (code_group_1)
@@ -186,12 +228,13 @@
     assign comma[0] = pair_control[0] & (pair_octets[15:8] == 8'hBC) & ~pair_disparity[0];
     assign comma[1] = pair_control[1] & (pair_octets[7:0] == 8'hBC) & ~pair_disparity[1];
 
-    // An ILAS sequence error returns the lane to CS_INIT, so the link asks
-    // for resynchronization instead of running a multiframe off
+    // An ILAS sequence error or a change of polarity returns the lane to
+    // CS_INIT, so the link asks for resynchronization instead of running a
+    // multiframe off
     jrx_cgs u_cgs (
         .clk        (rx_clk),
         .rst_n      (rx_rst_n),
-        .restart    (sync_rise | (|sequence_error)),
+        .restart    (sync_rise | (|sequence_error) | polarity_restart),
         .comma      (comma),
         .invalid    (pair_disparity | pair_table),
         .cs_init    (cs_init),
--- a/rtl/jrx_link.sv
+++ b/rtl/jrx_link.sv
@@ -123,6 +123,7 @@
     logic [1:0][111:0] ilas_config;
     logic [1:0]        lane_snapshot_done;
     logic [1:0][255:0] snapshot_counts;
+    logic [1:0]        lane_polarity;
 
     jrx_lane_rx #(
         .MON_COUNTERS (MON_COUNTERS)
@@ -130,6 +131,7 @@
         .rx_clk               (rx_clk_0),
         .rx_rst_n             (lane_rst_n[0]),
         .rx_data              (rx_data_0),
+        .polarity             (lane_polarity[0]),
         .sync_request         (sync_request),
         .error_clear_toggle   (error_clear_toggle[0]),
         .snapshot_toggle      (snapshot_toggle),
@@ -157,6 +159,7 @@
         .rx_clk               (rx_clk_1),
         .rx_rst_n             (lane_rst_n[1]),
         .rx_data              (rx_data_1),
+        .polarity             (lane_polarity[1]),
         .sync_request         (sync_request),
         .error_clear_toggle   (error_clear_toggle[1]),
         .snapshot_toggle      (snapshot_toggle),
@@ -249,6 +252,7 @@
         .report_enable      (report_enable),
         .datapath_reset     (datapath_reset),
         .lane_reset         (lane_reset),
+        .lane_polarity      (lane_polarity),
         .sync_slot          (sync_slot),
         .sync_offset        (sync_offset),
         .release_delay      (release_delay),
--- a/rtl/jrx_link_regs.sv
+++ b/rtl/jrx_link_regs.sv
@@ -21,6 +21,7 @@
     output logic              report_enable,
     output logic              datapath_reset,
     output logic [1:0]        lane_reset,
+    output logic [1:0]        lane_polarity,
     output logic [2:0]        sync_slot,
     output logic [4:0]        sync_offset,
     output logic [7:0]        release_delay,
@@ -91,6 +92,7 @@
             report_enable  <= 1'b1;
             datapath_reset <= 1'b0;
             lane_reset     <= 2'b00;
+            lane_polarity  <= 2'b00;
             sync_slot      <= 3'd0;
             sync_offset    <= 5'd8;
             release_delay  <= 8'h40;
@@ -106,6 +108,7 @@
                 report_enable  <= bus_write_data[2];
                 datapath_reset <= bus_write_data[4];
                 lane_reset     <= bus_write_data[6:5];
+                lane_polarity  <= bus_write_data[9:8];
             end
             if (write_sync_cfg) begin
                 sync_slot   <= bus_write_data[2:0];
@@ -274,7 +277,7 @@
     always_comb begin
         case (bus_address)
             ADDRESS_LINK_CTRL: begin
-                read_value = {25'd0, lane_reset, datapath_reset, 1'b0, report_enable, 1'b0, link_enable};
+                read_value = {22'd0, lane_polarity, 1'b0, lane_reset, datapath_reset, 1'b0, report_enable, 1'b0, link_enable};
             end
             ADDRESS_SYNC_CFG: begin
                 read_value = {19'd0, sync_offset, 5'd0, sync_slot};
