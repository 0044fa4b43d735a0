// The 2 KB macro's memory at one tracked word, written through its byte masks.
module sram2k_tracked_word (
  input  logic        clk,
  input  logic [8:0]  tracked,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] word
);

  always_ff @(posedge clk) begin
    if (!csb0 && !web0 && (addr0 == tracked)) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          word[8 * b +: 8] <= din0[8 * b +: 8];
        end
      end
    end
  end

endmodule
