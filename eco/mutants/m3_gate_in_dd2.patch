Deliberate test bug, not a design change: the gate acts in DD2 instead of DD1.
--- a/rtl/dce_phase_detector.sv
+++ b/rtl/dce_phase_detector.sv
@@ -13,7 +13,7 @@
 );
 
   localparam logic [2:0] DETECT_PHASE = 3'd1;
-  localparam logic [1:0] MODE_DD1 = 2'd2;
+  localparam logic [1:0] MODE_DD1 = 2'd3;
 
   // CROSS PRODUCT
 
