// Proportional-integral loop filter of the carrier loop, with the NCO's next phase.
module dce_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic [1:0]  state,
  input  logic [1:0]  mode_c,
  input  logic [4:0]  kp1,
  input  logic [4:0]  ki1,
  input  logic [4:0]  kp2,
  input  logic [4:0]  ki2,
  input  logic [19:0] pe,
  input  logic [23:0] theta,
  output logic [23:0] freq,
  output logic [23:0] theta_next  // theta after the NCO's next step
);

  localparam logic [1:0] OUTAGE = 2'd0;
  localparam logic [2:0] FILTER_PHASE = 3'd2;

  // GAINS

  logic       track;
  logic [4:0] kp;
  logic [4:0] ki;

  assign track = mode_c[1];
  assign kp = mode_c[0] ? kp2 : kp1;
  assign ki = mode_c[0] ? ki2 : ki1;

  // SCALED ERROR

  // Shifting the doubled value and halving after the increment rounds half up
  // for every shift from 0 to 31, beyond the width of the error as well.
  function automatic logic signed [19:0] scale(input logic signed [19:0] value, input logic [4:0] shift);
    logic signed [20:0] doubled;
    logic signed [20:0] shifted;
    doubled = {value, 1'b0};
    shifted = doubled >>> shift;
    return 20'((shifted + 21'sd1) >>> 1);
  endfunction

  logic signed [19:0] error;
  logic signed [19:0] prop_step;
  logic signed [19:0] freq_step;

  assign error = pe;
  assign prop_step = scale(error, kp);
  assign freq_step = scale(error, ki);

  // INTEGRATOR

  logic signed [23:0] freq_value;
  logic signed [24:0] freq_sum;
  logic [23:0]        freq_next;
  logic [23:0]        prop;

  assign freq_value = freq;
  assign freq_sum = 25'(freq_value) + 25'(freq_step);

  always_comb begin
    if (freq_sum > 25'sd8388607) begin
      freq_next = 24'h7fffff;
    end else if (freq_sum < -25'sd8388608) begin
      freq_next = 24'h800000;
    end else begin
      freq_next = freq_sum[23:0];
    end
  end

  // NEXT PHASE
  // The NCO's next theta (theta + freq + prop) is formed here, a cycle ahead, so that the NCO's own
  // cycle holds only the cosine and sine table. theta holds from this cycle to the NCO's, except in
  // OUTAGE, where the NCO clears it. The sum is formed for every outcome of the saturation, so that
  // only the final select waits for freq_sum.
  logic [23:0] theta_freq;
  logic [23:0] theta_prop;
  logic [23:0] theta_open;
  logic [23:0] theta_sum;

  assign theta_freq = theta + freq;
  assign theta_prop = theta + 24'(prop_step);
  assign theta_open = theta_freq + 24'(freq_step) + 24'(prop_step);

  always_comb begin
    if (freq_sum > 25'sd8388607) begin
      theta_sum = theta_prop + 24'h7fffff;
    end else if (freq_sum < -25'sd8388608) begin
      theta_sum = theta_prop + 24'h800000;
    end else begin
      theta_sum = theta_open;
    end
  end

  // REGISTERS
  // No logic reads prop now, so synthesis removes it. The register check still compares it with
  // the model.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq       <= '0;
      prop       <= '0;
      theta_next <= '0;
    end else if (state == OUTAGE) begin
      freq       <= '0;
      prop       <= '0;
      theta_next <= '0;
    end else if ((slot_ph == FILTER_PHASE) && track) begin
      freq       <= freq_next;
      prop       <= 24'(prop_step);
      theta_next <= theta_sum;
    end
  end

endmodule
