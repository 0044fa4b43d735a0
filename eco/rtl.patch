--- a/rtl/dce_phase_detector.sv
+++ b/rtl/dce_phase_detector.sv
@@ -1,11 +1,9 @@
-// Decision-directed phase detector of the carrier loop.
+// Decision-directed phase detector of the carrier loop, gated to corner points in DD1.
 module dce_phase_detector (
   input  logic        clk,
   input  logic        rst_n,
   input  logic [2:0]  slot_ph,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [1:0]  mode_c,    // for the DD1 outer-point gate of the ECO revision
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [1:0]  mode_c,
   input  logic [1:0]  qam,
   input  logic [9:0]  z_i,
   input  logic [9:0]  z_q,
@@ -15,6 +13,7 @@
 );
 
   localparam logic [2:0] DETECT_PHASE = 3'd1;
+  localparam logic [1:0] MODE_DD1 = 2'd2;
 
   // CROSS PRODUCT
 
@@ -61,12 +60,35 @@
     endcase
   end
 
+  // OUTER CORNER GATE
+
+  logic [9:0] outer_level;
+  logic       outer_i;
+  logic       outer_q;
+  logic       keep_error;
+
+  always_comb begin
+    case (qam)
+      2'd0: outer_level = 10'd256;
+      2'd1: outer_level = 10'd384;
+      2'd2: outer_level = 10'd448;
+      default: outer_level = 10'd480;
+    endcase
+  end
+
+  assign outer_i = (d_i == outer_level) || (d_i == -outer_level);
+  assign outer_q = (d_q == outer_level) || (d_q == -outer_level);
+
+  // Corner decisions stay right at larger phase offsets than inner points, so in DD1
+  // only they steer the loop.
+  assign keep_error = (mode_c != MODE_DD1) || (outer_i && outer_q);
+
   // Decisions never exceed the outer level, so the error fits 20 bits.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pe <= '0;
     end else if (slot_ph == DETECT_PHASE) begin
-      pe <= error;
+      pe <= keep_error ? error : '0;
     end
   end
 
