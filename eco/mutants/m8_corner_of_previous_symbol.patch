Deliberate test bug, not a design change: the gate takes the corner flag registered in the previous symbol's P + 7.
--- a/rtl/dce_phase_detector.sv
+++ b/rtl/dce_phase_detector.sv
@@ -81,7 +81,17 @@
 
   // Corner decisions stay right at larger phase offsets than inner points, so in DD1
   // only they steer the loop.
-  assign keep_error = (mode_c != MODE_DD1) || (outer_i && outer_q);
+  logic corner_held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      corner_held <= 1'b0;
+    end else if (slot_ph == DETECT_PHASE) begin
+      corner_held <= outer_i && outer_q;
+    end
+  end
+
+  assign keep_error = (mode_c != MODE_DD1) || corner_held;
 
   // Decisions never exceed the outer level, so the error fits 20 bits.
   always_ff @(posedge clk or negedge rst_n) begin
