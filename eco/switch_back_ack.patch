--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -152,9 +152,8 @@
                     end
                 end
                 SWITCH_BACK: begin
-                    // The acknowledge is the AND of eight clock switches, so its fall shows only
-                    // the first of them. Wait 15 cycles more before releasing the fabric, which
-                    // covers the spread of their port-side synchronizers.
+                    // The acknowledge falls once the last of the eight clock switches runs on
+                    // its port clock again. The 15 cycles after it are kept from release 1.0.
                     if (!clk_sel_ack) begin
                         settle_q <= 4'd15;
                         state_q  <= SETTLE;
--- a/rtl/vergennes_core.sv
+++ b/rtl/vergennes_core.sv
@@ -282,6 +282,12 @@
     logic        bist_port_b;
     logic        bist_descending;
     logic        bist_prng;
+    logic        bist_clk_ack_seen;
+
+    // The acknowledge follows the select. Towards core_clk it rises once all eight
+    // switches are on the core clock, and back towards port_clk it stays high until
+    // the last of them runs on its port clock again.
+    assign bist_clk_ack_seen = bist_clk_sel ? &bist_clk_ack : |bist_clk_ack;
 
     mbist_ctrl u_mbist (
         .clk            (core_clk),
@@ -294,7 +300,7 @@
         .hold_req       (bist_hold_req),
         .hold_ack       (bist_hold_ack),
         .clk_sel_core   (bist_clk_sel),
-        .clk_sel_ack    (&bist_clk_ack),
+        .clk_sel_ack    (bist_clk_ack_seen),
         .bist_en        (bist_en),
         .run            (bist_run),
         .step           (bist_step),
