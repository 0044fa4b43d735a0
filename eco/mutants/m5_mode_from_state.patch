Deliberate test bug, not a design change: the gate reads the sequencer state, not the mode of the symbol.
--- a/rtl/dce_carrier.sv
+++ b/rtl/dce_carrier.sv
@@ -56,7 +56,7 @@
     .clk     (clk),
     .rst_n   (rst_n),
     .slot_ph (slot_ph),
-    .mode_c  (mode_c),
+    .mode_c  (state),
     .qam     (qam),
     .z_i     (z_i),
     .z_q     (z_q),
