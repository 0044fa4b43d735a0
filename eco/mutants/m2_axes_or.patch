Deliberate test bug, not a design change: either axis at the outer level keeps the error (OR for AND).
--- a/rtl/dce_phase_detector.sv
+++ b/rtl/dce_phase_detector.sv
@@ -81,7 +81,7 @@
 
   // Corner decisions stay right at larger phase offsets than inner points, so in DD1
   // only they steer the loop.
-  assign keep_error = (mode_c != MODE_DD1) || (outer_i && outer_q);
+  assign keep_error = (mode_c != MODE_DD1) || (outer_i || outer_q);
 
   // Decisions never exceed the outer level, so the error fits 20 bits.
   always_ff @(posedge clk or negedge rst_n) begin
