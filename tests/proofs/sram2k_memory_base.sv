// The base buffer's memory at one tracked word, the three 1024x8 macros side by side.
module sram2k_tracked_word (
  input  logic        clk,
  input  logic [9:0]  tracked,
  input  logic        csb0,
  input  logic        web0,
  input  logic [9:0]  addr0,
  input  logic [23:0] din0,
  output logic [23:0] word
);

  always_ff @(posedge clk) begin
    if (!csb0 && !web0 && (addr0 == tracked)) begin
      word <= din0;
    end
  end

endmodule
