// Wrapper of one 512x32 SRAM macro with byte write masks, port 0 only.
module dce_sram_512x32 (
  input  logic        clk,
  input  logic        cs_n,
  input  logic        we_n,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Port 1 is parked: deselected, with its clock tied low so that it adds no sink to the clock tree.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (cs_n),
    .web0   (we_n),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
