// Start phase: where the pulse peaks fall against the start tap, measured after each outage.
module dce_start_phase #(
  parameter int SYMBOLS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic [1:0]  state,
  input  logic        main_odd,    // INIT.main[0]
  input  logic [79:0] near_i,      // x_b[0..3], branch b in bits 40*b +: 40, x_b[j] in 10*j +: 10
  input  logic [79:0] near_q,
  output logic        load,        // the chosen shape into the taps
  output logic [1:0]  shape,
  output logic        adapt        // in ph 3: the symbol's update and dwell count go ahead
);

  localparam int COUNT_BITS = $clog2(SYMBOLS + 1);

  localparam logic [1:0] SPIKE_MAIN    = 2'd0;
  localparam logic [1:0] SPIKE_LATER   = 2'd1;
  localparam logic [1:0] BETWEEN_LATER = 2'd2;
  localparam logic [1:0] BETWEEN_EARLY = 2'd3;

  logic                  settle;
  logic                  reloading;
  logic                  reloaded;
  logic [COUNT_BITS-1:0] count;
  logic signed [21:0]    peak_sum;
  logic signed [22:0]    between_sum;
  logic signed [12:0]    peak_term;
  logic signed [14:0]    between_term;
  logic [21:0]           peak_size;
  logic [22:0]           between_size;

  function automatic logic [10:0] magnitude(input logic [9:0] re, input logic [9:0] im);
    logic [9:0] re_abs;
    logic [9:0] im_abs;
    re_abs = re[9] ? 10'(-re) : re;
    im_abs = im[9] ? 10'(-im) : im;
    return {1'b0, re_abs} + {1'b0, im_abs};
  endfunction

  function automatic logic [11:0] pair_magnitude(input logic [9:0] re0, input logic [9:0] im0,
                                                 input logic [9:0] re1, input logic [9:0] im1);
    logic signed [10:0] re;
    logic signed [10:0] im;
    logic [10:0]        re_abs;
    logic [10:0]        im_abs;
    re = $signed({re0[9], re0}) + $signed({re1[9], re1});
    im = $signed({im0[9], im0}) + $signed({im1[9], im1});
    re_abs = re[10] ? 11'(-re) : re;
    im_abs = im[10] ? 11'(-im) : im;
    return {1'b0, re_abs} + {1'b0, im_abs};
  endfunction

  // TERMS OF ONE SYMBOL
  // The three samples around the start tap are x_b[main - 1 .. main + 1]; an even shift keeps
  // their statistics, so x_b[0..2] stand for them with an odd main and x_b[1..3] with an even one.
  always_comb begin
    logic [9:0] later_i;
    logic [9:0] later_q;
    logic [9:0] own_i;
    logic [9:0] own_q;
    logic [9:0] early_i;
    logic [9:0] early_q;
    peak_term    = '0;
    between_term = '0;
    for (int b = 0; b < 2; b++) begin
      later_i = near_i[40*b + 10*(main_odd ? 0 : 1) +: 10];
      later_q = near_q[40*b + 10*(main_odd ? 0 : 1) +: 10];
      own_i   = near_i[40*b + 10*(main_odd ? 1 : 2) +: 10];
      own_q   = near_q[40*b + 10*(main_odd ? 1 : 2) +: 10];
      early_i = near_i[40*b + 10*(main_odd ? 2 : 3) +: 10];
      early_q = near_q[40*b + 10*(main_odd ? 2 : 3) +: 10];
      peak_term = peak_term + $signed({2'b00, magnitude(own_i, own_q)})
                            - $signed({2'b00, magnitude(later_i, later_q)});
      between_term = between_term + $signed({3'b000, pair_magnitude(own_i, own_q, later_i, later_q)})
                                  - $signed({3'b000, pair_magnitude(own_i, own_q, early_i, early_q)});
    end
  end

  // SUMS OVER THE FIRST BLIND SYMBOLS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle      <= 1'b1;
      count       <= '0;
      peak_sum    <= '0;
      between_sum <= '0;
    end else if (state == 2'd0) begin
      settle      <= 1'b1;
      count       <= '0;
      peak_sum    <= '0;
      between_sum <= '0;
    end else if (settle && slot_ph == 3'd0) begin
      count       <= count + 1'b1;
      peak_sum    <= peak_sum + peak_term;
      between_sum <= between_sum + between_term;
    end else if (settle && slot_ph == 3'd5 && count == COUNT_BITS'(SYMBOLS)) begin
      settle <= 1'b0;
    end
  end

  // RELOAD
  // A shape other than the start tap replaces the taps in ph 5 of the last summed symbol. The
  // two symbols whose filter read the old taps but whose update would land after the load
  // neither update the taps nor count towards the dwell.
  assign reloading = settle && (state != 2'd0) && (count == COUNT_BITS'(SYMBOLS)) && (shape != SPIKE_MAIN);
  assign load      = reloading && (slot_ph == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reloaded <= 1'b0;
    end else if (slot_ph == 3'd3) begin
      reloaded <= reloading;
    end
  end

  assign adapt = !reloading && !reloaded;

  // SHAPE
  assign peak_size    = peak_sum[21] ? 22'(-peak_sum) : peak_sum;
  assign between_size = between_sum[22] ? 23'(-between_sum) : between_sum;

  always_comb begin
    if ({1'b0, peak_size} >= between_size) begin
      shape = peak_sum[21] ? SPIKE_LATER : SPIKE_MAIN;
    end else begin
      shape = between_sum[22] ? BETWEEN_EARLY : BETWEEN_LATER;
    end
  end

endmodule
