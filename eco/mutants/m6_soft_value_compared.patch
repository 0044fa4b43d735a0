Deliberate test bug, not a design change: the I axis compares the soft value, not its decision, with the outer level.
--- a/rtl/dce_phase_detector.sv
+++ b/rtl/dce_phase_detector.sv
@@ -76,7 +76,7 @@
     endcase
   end
 
-  assign outer_i = (d_i == outer_level) || (d_i == -outer_level);
+  assign outer_i = (z_i == outer_level) || (z_i == -outer_level);
   assign outer_q = (d_q == outer_level) || (d_q == -outer_level);
 
   // Corner decisions stay right at larger phase offsets than inner points, so in DD1
