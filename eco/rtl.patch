--- a/rtl/lane_align.sv
+++ b/rtl/lane_align.sv
@@ -16,7 +16,8 @@
   output logic [3:0]   symbol_index,
   output logic         abandon,
   output logic         locked,
-  output logic         overrun
+  output logic         overrun,
+  output logic [3:0]   overrun_lanes
 );
 
   localparam int DEPTH = 8;
@@ -103,6 +104,7 @@
   logic all_ready;
   logic pattern_error;
   logic overrun_now;
+  logic [3:0] overrun_lanes_now;
   logic lock_lost;
   logic word_pop;
 
@@ -113,6 +115,7 @@
   // lap, or when even its lagging synchronized pointer is more than the depth ahead,
   // which also catches a lane that has run two laps ahead
   assign overrun_now = locked & ((all_ready & (|overwritten)) | (|beyond_depth));
+  assign overrun_lanes_now = {4{locked}} & (({4{all_ready}} & overwritten) | beyond_depth);
   assign lock_lost = locked & (restart | ~acquire | (|lane_reset) | overrun_now | pattern_error);
   assign word_pop = lock_start | (locked & ~lock_lost & all_ready);
 
@@ -143,11 +146,13 @@
       word_valid <= 1'b0;
       abandon <= 1'b0;
       overrun <= 1'b0;
+      overrun_lanes <= 4'd0;
     end else begin
       locked <= lock_start | (locked & ~lock_lost);
       word_valid <= word_pop;
       abandon <= lock_lost & window_open;
       overrun <= overrun_now;
+      overrun_lanes <= overrun_lanes_now;
       if (lock_lost) begin
         window_open <= 1'b0;
       end else if (word_pop) begin
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -18,6 +18,7 @@
   input  logic [127:0] weights,
   input  logic         weights_valid,
   input  logic         overrun,
+  input  logic [3:0]   overrun_lanes,
   input  logic         window_end,
   input  logic [31:0]  report,
   input  logic         report_valid,
@@ -91,6 +92,17 @@
     end
   end
 
+  // lanes of the counted events
+  logic [3:0] lost_lanes;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_lanes <= '0;
+    end else if (overrun && lost != 16'hFFFF) begin
+      lost_lanes <= lost_lanes | overrun_lanes;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       windows <= '0;
@@ -122,7 +134,7 @@
   logic         sts_running;
   logic         sts_loaded;
   logic         sts_start;
-  logic [201:0] sts_hold;
+  logic [205:0] sts_hold;
 
   sync_bit u_sts_ack_sync (
     .clk      (clk),
@@ -162,7 +174,7 @@
 
   always_ff @(posedge clk) begin
     if (sts_start) begin
-      sts_hold <= {overrun_event, detect_event, queue_peak, last_report, windows, lost, last_weights, weights_exist,
+      sts_hold <= {lost_lanes, overrun_event, detect_event, queue_peak, last_report, windows, lost, last_weights, weights_exist,
                    configured, locked};
     end
   end
@@ -181,6 +193,6 @@
     end
   end
 
-  assign sts_data = {54'd0, sts_hold};
+  assign sts_data = {50'd0, sts_hold};
 
 endmodule
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -23,7 +23,7 @@
   output logic         sts_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4841_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4841_0002;
 
   // word addresses
   localparam logic [9:0] ADDR_ID        = 10'h000;
@@ -210,6 +210,7 @@
   logic         weights_valid;
   logic [127:0] weights;
   logic [15:0]  lost;
+  logic [3:0]   lost_lanes;
   logic [15:0]  windows;
   logic [31:0]  report;
   logic [4:0]   queue_peak;
@@ -242,6 +243,7 @@
       weights_valid <= 1'b0;
       weights       <= '0;
       lost          <= '0;
+      lost_lanes    <= '0;
       windows       <= '0;
       report        <= '0;
       queue_peak    <= '0;
@@ -251,6 +253,7 @@
       weights_valid <= sts_data[2];
       weights       <= sts_data[130:3];
       lost          <= sts_data[146:131];
+      lost_lanes    <= sts_data[205:202];
       windows       <= sts_data[162:147];
       report        <= sts_data[194:163];
       queue_peak    <= sts_data[199:195];
@@ -290,7 +293,7 @@
       ADDR_DELTA:     read_value = {16'd0, delta};
       ADDR_SHIFT:     read_value = {27'd0, shift};
       ADDR_STATUS:    read_value = {22'd0, overrun, detect, 5'd0, weights_valid, configured, locked};
-      ADDR_LOST:      read_value = {16'd0, lost};
+      ADDR_LOST:      read_value = {12'd0, lost_lanes, lost};
       ADDR_WINDOWS:   read_value = {16'd0, windows};
       ADDR_REPORT:    read_value = report;
       ADDR_QUEUE:     read_value = {27'd0, queue_peak};
--- a/rtl/hamburg_acq.sv
+++ b/rtl/hamburg_acq.sv
@@ -144,6 +144,7 @@
   logic         abandon;
   logic         locked;
   logic         overrun;
+  logic [3:0]   overrun_lanes;
   logic         nsu_ready;
 
   assign acquire = configured & nsu_ready & cfg_enable & phy_enable;
@@ -163,7 +164,8 @@
     .symbol_index    (symbol_index),
     .abandon         (abandon),
     .locked          (locked),
-    .overrun         (overrun)
+    .overrun         (overrun),
+    .overrun_lanes   (overrun_lanes)
   );
 
   // accumulator
@@ -279,6 +281,7 @@
     .weights       (weights),
     .weights_valid (weights_valid),
     .overrun       (overrun),
+    .overrun_lanes (overrun_lanes),
     .window_end    (window_end),
     .report        (phy_report),
     .report_valid  (phy_report_valid),
