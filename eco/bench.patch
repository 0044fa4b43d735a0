--- a/tb/dce_channel_pkg.sv
+++ b/tb/dce_channel_pkg.sv
@@ -16,6 +16,7 @@
     int  lead [2];                       // samples a branch runs ahead of the other
     longint base = 0;                    // added to the time index of both branches
     bit  silent [2];                     // branch delivers zeros
+    bit  corners_only = 0;               // every symbol on a corner point
 
     // STATE
     local int unsigned rng;
@@ -89,6 +90,10 @@
       while (sym_count <= upto) begin
         sym_re[sym_count % 4096] = 2 * int'(next() % levels()) - levels() + 1;
         sym_im[sym_count % 4096] = 2 * int'(next() % levels()) - levels() + 1;
+        if (corners_only) begin
+          sym_re[sym_count % 4096] = (sym_re[sym_count % 4096] < 0) ? 1 - levels() : levels() - 1;
+          sym_im[sym_count % 4096] = (sym_im[sym_count % 4096] < 0) ? 1 - levels() : levels() - 1;
+        end
         sym_count++;
       end
     endfunction
--- a/tb/wren_dce_tb.sv
+++ b/tb/wren_dce_tb.sv
@@ -1676,6 +1676,8 @@
   // symbol and the sequencer hands over after one symbol. The smallest steps
   // keep the taps almost still while the carrier moves, and both stages get
   // the widest loop.
+  bit carrier_corners = 1'b0;                   // carrier runs send corner points only
+
   task automatic carrier_setup(int qam, bit narrow);
     real grid = real'(256 >> qam);
     channel.qam = qam;
@@ -1683,6 +1685,7 @@
     channel.noise_rms = 1.0;
     channel.cfo = 0.0;
     channel.drift = 0.0;
+    channel.corners_only = carrier_corners;
     for (int b = 0; b < 2; b++) begin
       channel.echo_re[b] = 0.0;
       channel.echo_im[b] = 0.0;
@@ -1815,9 +1818,14 @@
     reg_expect(REG_FREQ, 32'h0, "FREQ after a restart");
     wait_symbols(30);
 
-    // both frequency limits, one in each carrier stage
+    // both frequency limits, one in each carrier stage. In this revision only
+    // corner decisions steer the loop in DD1, and the 64-QAM ramp of the base
+    // bench is too fast for a sixteenth of the detector's updates, so the DD1
+    // case sends corner points only and the loop sees every symbol.
     carrier_limit(3, 1'b1, 1, 5000);
+    carrier_corners = 1'b1;
     carrier_limit(2, 1'b0, -1, 9000);
+    carrier_corners = 1'b0;
     wait_symbols(20);
   endtask
 
Only in b/tb: wren_dce_tb.sv.orig
