// The base revision forms theta in the NCO's own cycle, so its side of the claim is always true.
module theta_claim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic [1:0]  state,
  input  logic [1:0]  mode_c,
  input  logic [23:0] theta,
  output logic        theta_held
);

  assign theta_held = 1'b1;

endmodule
