// Derotator: turns the filter output by the NCO phase into the soft symbol.
module dce_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic [27:0] y_i,
  input  logic [27:0] y_q,
  input  logic [11:0] cs,
  input  logic [11:0] sn,
  input  logic [10:0] chosen_i,
  input  logic [10:0] chosen_q,
  output logic [13:0] rotation_i,
  output logic [13:0] rotation_q,
  output logic [9:0]  z_i,
  output logic [9:0]  z_q
);

  localparam logic [2:0] MODULUS_PHASE  = 3'd1;
  localparam logic [2:0] ROTATION_PHASE = 3'd2;
  localparam logic [2:0] PRODUCT_PHASE  = 3'd4;
  localparam logic [2:0] SYMBOL_PHASE   = 3'd5;
  localparam logic signed [40:0] HALF = 41'sd1 <<< 20;

  // OPERANDS
  // The error unit rotates its error back on these multipliers in ph 2, and
  // the error stays on them through ph 3, so that the filter output moves
  // on only once a slot, in ph 4 with the new cosine and sine. The select
  // is a flop set in the phase before, to keep the slot-phase nets off the
  // multiplier inputs. It relies on the slot counter, which enters ph 2, 3
  // and 4 only from the phase before.

  logic               rotating;
  logic signed [27:0] yr;
  logic signed [27:0] yi;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotating <= 1'b0;
    end else begin
      rotating <= (slot_ph == MODULUS_PHASE) || (slot_ph == ROTATION_PHASE);
    end
  end

  assign yr = rotating ? 28'(signed'(chosen_q)) : y_i;
  assign yi = rotating ? 28'(signed'(chosen_i)) : y_q;
  assign cosine = cs;
  assign sine = sn;

  // PRODUCTS

  logic signed [39:0] yr_cos;
  logic signed [39:0] yi_sin;
  logic signed [39:0] yi_cos;
  logic signed [39:0] yr_sin;

  assign yr_cos = yr * cosine;
  assign yi_sin = yi * sine;
  assign yi_cos = yi * cosine;
  assign yr_sin = yr * sine;

  // SUMS AND ROUNDING

  logic signed [40:0] half;
  logic signed [40:0] sum_i;
  logic signed [40:0] sum_q;
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;

  assign half = rotating ? '0 : HALF;
  assign sum_i = 41'(yr_cos) + 41'(yi_sin) + half;
  assign sum_q = 41'(yi_cos) - 41'(yr_sin) + half;

  // The rounded sums are registered instead of the four products, so each
  // pair of products and its rounding form one adder tree. Zero products
  // round to zero, as in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_i <= '0;
      rounded_q <= '0;
    end else if (slot_ph == PRODUCT_PHASE) begin
      rounded_i <= 20'(sum_i >>> 21);
      rounded_q <= 20'(sum_q >>> 21);
    end
  end

  // ROTATION BACK
  // In ph 2 the sums are e_q * cs + e_i * sn and e_i * cs - e_q * sn, exact
  // in 24 bits, of which the error unit keeps bits 23 to 10.
  assign rotation_i = sum_q[23:10];
  assign rotation_q = sum_i[23:10];

  // SATURATION

  function automatic logic [9:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd511) begin
      return 10'h1ff;
    end
    if (value < -20'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i <= '0;
      z_q <= '0;
    end else if (slot_ph == SYMBOL_PHASE) begin
      z_i <= saturate(rounded_i);
      z_q <= saturate(rounded_q);
    end
  end

endmodule
