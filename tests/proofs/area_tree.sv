// Adder tree of one product column at the block's size, with its carry-save pair completed.
module area_tree_unit (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [439:0]   terms,
  output logic [27:0]    total
);

  logic [27:0] sum;
  logic [27:0] carry;

  dce_adder_tree #(
    .INPUTS    (20),
    .WIDTH     (22),
    .OUT_WIDTH (28)
  ) u_tree (
    .clk   (clk),
    .rst_n (rst_n),
    .terms (terms),
    .sum   (sum),
    .carry (carry)
  );

  assign total = sum + carry;

endmodule
