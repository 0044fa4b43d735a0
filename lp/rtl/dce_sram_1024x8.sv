// Wrapper of one 1024x8 SRAM macro, port 0 only, with its clock gated to the access cycles.
module dce_sram_1024x8 (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       cs_n,
  input  logic       we_n,
  input  logic [9:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic clock;

  // The macro takes an edge only in the cycles that select it. After a read it then keeps driving
  // the word through the next edge whenever that edge accesses nothing, so the capture register
  // never sees the word dropped earlier than with a free-running clock.
  dce_clock_gate u_gate (
    .clk         (clk),
    .enable      (!cs_n),
    .test_enable (scan_en),
    .gclk        (clock)
  );

  // Port 1 is parked: deselected, with its clock tied low so that it adds no sink to the clock tree.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clock),
    .csb0   (cs_n),
    .web0   (we_n),
    .wmask0 (1'b1),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  ()
  );

endmodule
