Deliberate test bug, not a design change: the negative outer level of the Q axis is not a corner.
--- a/rtl/dce_phase_detector.sv
+++ b/rtl/dce_phase_detector.sv
@@ -77,7 +77,7 @@
   end
 
   assign outer_i = (d_i == outer_level) || (d_i == -outer_level);
-  assign outer_q = (d_q == outer_level) || (d_q == -outer_level);
+  assign outer_q = (d_q == outer_level);
 
   // Corner decisions stay right at larger phase offsets than inner points, so in DD1
   // only they steer the loop.
