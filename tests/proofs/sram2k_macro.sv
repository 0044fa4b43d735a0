// The 2 KB SRAM macro's port 0 as the formal proofs read it, with the read word given by the proof.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] read_word;  // the addressed word, free and tied to the base's by the claims
  logic [31:0] lost_word;  // free, the macro drives no word

  // PORT 0
  // An edge that reads drives the word until the next edge. Every other edge, a write or one
  // without chip select, leaves the output unknown until the next read.
  always_ff @(posedge clk0) begin
    dout0 <= (!csb0 && web0) ? read_word : lost_word;
  end

endmodule
