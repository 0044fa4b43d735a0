// Derotator: turns the filter output by the NCO phase into the soft symbol.
module dce_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic [27:0] y_i,
  input  logic [27:0] y_q,
  input  logic [11:0] cs,
  input  logic [11:0] sn,
  output logic [9:0]  z_i,
  output logic [9:0]  z_q
);

  localparam logic [2:0] PRODUCT_PHASE = 3'd4;
  localparam logic [2:0] SYMBOL_PHASE  = 3'd5;
  localparam logic signed [40:0] HALF = 41'sd1 <<< 20;

  // PRODUCTS

  logic signed [27:0] yr;
  logic signed [27:0] yi;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [39:0] yr_cos;
  logic signed [39:0] yi_sin;
  logic signed [39:0] yi_cos;
  logic signed [39:0] yr_sin;

  assign yr = y_i;
  assign yi = y_q;
  assign cosine = cs;
  assign sine = sn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      yr_cos <= '0;
      yi_sin <= '0;
      yi_cos <= '0;
      yr_sin <= '0;
    end else if (slot_ph == PRODUCT_PHASE) begin
      yr_cos <= yr * cosine;
      yi_sin <= yi * sine;
      yi_cos <= yi * cosine;
      yr_sin <= yr * sine;
    end
  end

  // SUMS AND ROUNDING

  logic signed [40:0] sum_i;
  logic signed [40:0] sum_q;
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;

  assign sum_i = 41'(yr_cos) + 41'(yi_sin);
  assign sum_q = 41'(yi_cos) - 41'(yr_sin);
  assign rounded_i = 20'((sum_i + HALF) >>> 21);
  assign rounded_q = 20'((sum_q + HALF) >>> 21);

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
