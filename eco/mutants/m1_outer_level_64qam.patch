Deliberate test bug, not a design change: the 64-QAM outer level is one level in (416 for 448).
--- a/rtl/dce_phase_detector.sv
+++ b/rtl/dce_phase_detector.sv
@@ -71,7 +71,7 @@
     case (qam)
       2'd0: outer_level = 10'd256;
       2'd1: outer_level = 10'd384;
-      2'd2: outer_level = 10'd448;
+      2'd2: outer_level = 10'd416;
       default: outer_level = 10'd480;
     endcase
   end
