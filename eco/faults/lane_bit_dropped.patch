deliberate test bug: lane 2 never sets its bit of LOST[19:16]
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -99,7 +99,7 @@
     if (!rst_n) begin
       lost_lanes <= '0;
     end else if (overrun && lost != 16'hFFFF) begin
-      lost_lanes <= lost_lanes | overrun_lanes;
+      lost_lanes <= lost_lanes | (overrun_lanes & 4'b1011);
     end
   end
 
