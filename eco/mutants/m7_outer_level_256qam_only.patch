Deliberate test bug, not a design change: every constellation takes the 256-QAM outer level.
--- a/rtl/dce_phase_detector.sv
+++ b/rtl/dce_phase_detector.sv
@@ -69,9 +69,6 @@
 
   always_comb begin
     case (qam)
-      2'd0: outer_level = 10'd256;
-      2'd1: outer_level = 10'd384;
-      2'd2: outer_level = 10'd448;
       default: outer_level = 10'd480;
     endcase
   end
