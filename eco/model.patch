--- a/model/dce_model.sv
+++ b/model/dce_model.sv
@@ -1,4 +1,4 @@
-// Cycle-exact behavioural reference model of the wren_dce equalizer and combiner.
+// Cycle-exact behavioural reference model of the wren_dce equalizer and combiner, ECO revision.
 module dce_model #(
   parameter int NTAPS = 10
 ) (
@@ -95,6 +95,10 @@
     return ((v >>> (k + 1)) <<< (k + 1)) + (longint'(1) <<< k);
   endfunction
 
+  function automatic longint outer_level(int k);
+    return 512 - (longint'(1) <<< k);
+  endfunction
+
   // NCO TABLE
   // Rounded half away from zero; $rtoi truncates towards zero.
   function automatic int round_away(real r);
@@ -373,6 +377,8 @@
     longint      value;
     longint      tap_energy;
     longint      phase_next;
+    longint      phase_error;
+    logic        corner;
     int          kp;
     int          ki;
     int          t;
@@ -834,7 +840,10 @@
         edd_late_q <= edd_q;
         emma_i     <= sat(rnd(z_i * dev_i, 20), 11);
         emma_q     <= sat(rnd(z_q * dev_q, 20), 11);
-        pe         <= rnd(z_q * dr - z_i * di, 2 * (k - 5));
+        // In DD1 only the four corner decisions steer the loop
+        phase_error = rnd(z_q * dr - z_i * di, 2 * (k - 5));
+        corner      = (absl(dr) == outer_level(k)) && (absl(di) == outer_level(k));
+        pe         <= (mode_c == DD1 && !corner) ? 0 : phase_error;
         disp_inst  <= usat((absl(z_i * z_i - rconst) + absl(z_q * z_q - rconst)) >>> 4, 16);
         mse_inst   <= edd_i * edd_i + edd_q * edd_q;
       end
