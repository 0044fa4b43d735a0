// Start phase: where the pulse peaks fall against the start tap, measured after each outage.
module dce_start_phase #(
  parameter int SYMBOLS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic [1:0]  state,
  input  logic        main_odd,    // INIT.main[0]
  input  logic [47:0] near_i,      // x_b[0..3][9:4], branch b in bits 24*b +: 24, x_b[j] in 6*j +: 6
  input  logic [47:0] near_q,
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
  logic                  reload_due;
  logic                  reloaded;
  logic [COUNT_BITS-1:0] count;
  logic signed [16:0]    peak_sum;
  logic signed [17:0]    between_sum;
  logic signed [7:0]     peak_term;
  logic signed [8:0]     between_term;
  logic [16:0]           peak_size;
  logic [17:0]           between_size;
  logic [1:0]            chosen;
  logic [23:0]           branch_i;
  logic [23:0]           branch_q;
  logic [5:0]            later_i;
  logic [5:0]            later_q;
  logic [5:0]            own_i;
  logic [5:0]            own_q;
  logic [5:0]            early_i;
  logic [5:0]            early_q;

  function automatic logic [6:0] magnitude(input logic [5:0] re, input logic [5:0] im);
    logic [5:0] re_abs;
    logic [5:0] im_abs;
    re_abs = re[5] ? 6'(-re) : re;
    im_abs = im[5] ? 6'(-im) : im;
    return {1'b0, re_abs} + {1'b0, im_abs};
  endfunction

  function automatic logic [7:0] pair_magnitude(input logic [5:0] re0, input logic [5:0] im0,
                                                input logic [5:0] re1, input logic [5:0] im1);
    logic signed [6:0] re;
    logic signed [6:0] im;
    logic [6:0]        re_abs;
    logic [6:0]        im_abs;
    re = $signed({re0[5], re0}) + $signed({re1[5], re1});
    im = $signed({im0[5], im0}) + $signed({im1[5], im1});
    re_abs = re[6] ? 7'(-re) : re;
    im_abs = im[6] ? 7'(-im) : im;
    return {1'b0, re_abs} + {1'b0, im_abs};
  endfunction

  // TERMS OF ONE BRANCH
  // Branch 0 is summed in ph 0 and branch 1 in ph 1, while the delay lines hold still. The three
  // samples around the start tap are x_b[main - 1 .. main + 1]; an even shift keeps their
  // statistics, so x_b[0..2] stand for them with an odd main and x_b[1..3] with an even one. The
  // sums need only the upper six bits of each sample.
  assign branch_i = slot_ph[0] ? near_i[47:24] : near_i[23:0];
  assign branch_q = slot_ph[0] ? near_q[47:24] : near_q[23:0];
  assign later_i  = main_odd ? branch_i[5:0]   : branch_i[11:6];
  assign later_q  = main_odd ? branch_q[5:0]   : branch_q[11:6];
  assign own_i    = main_odd ? branch_i[11:6]  : branch_i[17:12];
  assign own_q    = main_odd ? branch_q[11:6]  : branch_q[17:12];
  assign early_i  = main_odd ? branch_i[17:12] : branch_i[23:18];
  assign early_q  = main_odd ? branch_q[17:12] : branch_q[23:18];

  assign peak_term    = $signed({1'b0, magnitude(own_i, own_q)}) - $signed({1'b0, magnitude(later_i, later_q)});
  assign between_term = $signed({1'b0, pair_magnitude(own_i, own_q, later_i, later_q)})
                      - $signed({1'b0, pair_magnitude(own_i, own_q, early_i, early_q)});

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
    end else if (settle && slot_ph[2:1] == 2'b00) begin
      count       <= count + COUNT_BITS'(!slot_ph[0]);
      peak_sum    <= peak_sum + peak_term;
      between_sum <= between_sum + between_term;
    end else if (settle && slot_ph == 3'd5 && count == COUNT_BITS'(SYMBOLS)) begin
      settle <= 1'b0;
    end
  end

  // SHAPE
  assign peak_size    = peak_sum[16] ? 17'(-peak_sum) : peak_sum;
  assign between_size = between_sum[17] ? 18'(-between_sum) : between_sum;

  always_comb begin
    if ({1'b0, peak_size} >= between_size) begin
      chosen = peak_sum[16] ? SPIKE_LATER : SPIKE_MAIN;
    end else begin
      chosen = between_sum[17] ? BETWEEN_EARLY : BETWEEN_LATER;
    end
  end

  // RELOAD
  // A shape other than the start tap is chosen in ph 2 of the last summed symbol and replaces the
  // taps in its ph 5. The two symbols whose filter read the old taps but whose update would land
  // after the load neither update the taps nor count towards the dwell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_due <= 1'b0;
      shape      <= SPIKE_MAIN;
    end else if (state == 2'd0 || slot_ph == 3'd5) begin
      reload_due <= 1'b0;
    end else if (settle && slot_ph == 3'd2 && count == COUNT_BITS'(SYMBOLS)) begin
      reload_due <= chosen != SPIKE_MAIN;
      shape      <= chosen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reloaded <= 1'b0;
    end else if (slot_ph == 3'd3) begin
      reloaded <= reload_due;
    end
  end

  assign load  = reload_due && (slot_ph == 3'd5) && (state != 2'd0);
  assign adapt = !reload_due && !reloaded;

endmodule
