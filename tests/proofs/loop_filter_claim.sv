// Whenever the NCO steps, theta still holds the value that the loop filter read at its write.
module theta_claim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic [1:0]  state,
  input  logic [1:0]  mode_c,
  input  logic [23:0] theta,
  output logic        theta_held
);

  logic        filter_write;
  logic        nco_step;
  logic        written;        // a write since the last step
  logic [23:0] theta_written;

  // Enables of the loop filter (ph 2) and the NCO (ph 3), outside OUTAGE and in DD1 or DD2
  assign filter_write = (state != 2'd0) && (slot_ph == 3'd2) && mode_c[1];
  assign nco_step     = (state != 2'd0) && (slot_ph == 3'd3) && mode_c[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written       <= 1'b0;
      theta_written <= '0;
    end else if (filter_write) begin
      written       <= 1'b1;
      theta_written <= theta;
    end else if (nco_step) begin
      written       <= 1'b0;
    end
  end

  assign theta_held = !nco_step || (written && (theta == theta_written));

endmodule
