// Wrapper of one 1024x8 SRAM macro, port 0 only.
module dce_sram_1024x8 (
  input  logic       clk,
  input  logic       cs_n,
  input  logic       we_n,
  input  logic [9:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  // Port 1 is parked: deselected, with its clock tied low so that it adds no sink to the clock tree.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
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
