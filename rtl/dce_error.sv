// Tap-update error: multimodulus or decision-directed, rotated back, rounded and broadcast.
module dce_error #(
  parameter int GROUPS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          slot_ph,
  input  logic [1:0]          mode_c,
  input  logic                adapt,       // in ph 3, from the start phase
  input  logic [1:0]          qam,
  input  logic [3:0]          mu_blind,
  input  logic [3:0]          mu_dd,
  input  logic [9:0]          z_i,
  input  logic [9:0]          z_q,
  input  logic [9:0]          d_i,
  input  logic [9:0]          d_q,
  input  logic [11:0]         cs,
  input  logic [11:0]         sn,
  output logic [6:0]          edd_i,
  output logic [6:0]          edd_q,
  output logic [GROUPS*6-1:0] err_i,
  output logic [GROUPS*6-1:0] err_q,
  output logic [GROUPS*4-1:0] upd_mu,
  output logic [GROUPS-1:0]   upd_en
);

  localparam logic [1:0] OUTAGE = 2'd0;
  localparam logic [1:0] BLIND  = 2'd1;
  localparam logic [2:0] DECISION_PHASE  = 3'd0;
  localparam logic [2:0] MODULUS_PHASE   = 3'd1;
  localparam logic [2:0] ROTATION_PHASE  = 3'd2;
  localparam logic [2:0] BROADCAST_PHASE = 3'd3;

  logic signed [9:0] zr;
  logic signed [9:0] zi;

  assign zr = z_i;
  assign zi = z_q;

  // DECISION-DIRECTED ERROR

  logic signed [10:0] diff_i;
  logic signed [10:0] diff_q;
  logic signed [6:0]  edd_i_next;
  logic signed [6:0]  edd_q_next;

  assign diff_i = 11'(zr) - 11'(signed'(d_i));
  assign diff_q = 11'(zi) - 11'(signed'(d_q));

  function automatic logic signed [6:0] scale_decision(input logic [1:0] order, input logic signed [10:0] value);
    case (order)
      2'd0:    return 7'((value + 11'sd4) >>> 3);
      2'd1:    return 7'((value + 11'sd2) >>> 2);
      2'd2:    return 7'((value + 11'sd1) >>> 1);
      default: return 7'(value);
    endcase
  endfunction

  assign edd_i_next = scale_decision(qam, diff_i);
  assign edd_q_next = scale_decision(qam, diff_q);

  // The register holds from P+7, where the monitor reads it, to P+8, where
  // the rotation reads it, so it also gives the one-cycle delay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edd_i <= '0;
      edd_q <= '0;
    end else if (slot_ph == DECISION_PHASE) begin
      edd_i <= edd_i_next;
      edd_q <= edd_q_next;
    end
  end

  // DISPERSION TERM

  logic signed [19:0] modulus;
  logic signed [19:0] zr_square;
  logic signed [19:0] zi_square;
  logic signed [18:0] dispersion_i;
  logic signed [18:0] dispersion_q;

  always_comb begin
    case (qam)
      2'd0:    modulus = 20'sd65536;
      2'd1:    modulus = 20'sd134349;
      2'd2:    modulus = 20'sd151552;
      default: modulus = 20'sd155853;
    endcase
  end

  assign zr_square = zr * zr;
  assign zi_square = zi * zi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispersion_i <= '0;
      dispersion_q <= '0;
    end else if (slot_ph == DECISION_PHASE) begin
      dispersion_i <= 19'(zr_square - modulus);
      dispersion_q <= 19'(zi_square - modulus);
    end
  end

  // MULTIMODULUS ERROR

  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic signed [10:0] emma_i;
  logic signed [10:0] emma_q;

  assign product_i = zr * dispersion_i;
  assign product_q = zi * dispersion_q;

  function automatic logic signed [10:0] scale_modulus(input logic signed [27:0] value);
    logic signed [29:0] widened;
    logic signed [29:0] rounded;
    widened = 30'(value);
    rounded = (widened + 30'sd524288) >>> 20;
    if (rounded > 30'sd1023) begin
      return 11'sd1023;
    end
    if (rounded < -30'sd1024) begin
      return -11'sd1024;
    end
    return 11'(rounded);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emma_i <= '0;
      emma_q <= '0;
    end else if (slot_ph == MODULUS_PHASE) begin
      emma_i <= scale_modulus(product_i);
      emma_q <= scale_modulus(product_q);
    end
  end

  // ROTATION BACK

  logic signed [10:0] error_i;
  logic signed [10:0] error_q;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [22:0] error_i_cos;
  logic signed [22:0] error_q_sin;
  logic signed [22:0] error_q_cos;
  logic signed [22:0] error_i_sin;
  logic signed [23:0] rotated_i_full;
  logic signed [23:0] rotated_q_full;
  logic signed [13:0] rotated_i;
  logic signed [13:0] rotated_q;

  assign error_i = (mode_c == BLIND) ? emma_i : 11'(signed'(edd_i));
  assign error_q = (mode_c == BLIND) ? emma_q : 11'(signed'(edd_q));
  assign cosine = cs;
  assign sine = sn;
  assign error_i_cos = error_i * cosine;
  assign error_q_sin = error_q * sine;
  assign error_q_cos = error_q * cosine;
  assign error_i_sin = error_i * sine;
  assign rotated_i_full = 24'(error_i_cos) - 24'(error_q_sin);
  assign rotated_q_full = 24'(error_q_cos) + 24'(error_i_sin);

  // Only the bits from the rounding bit up are kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else if (slot_ph == ROTATION_PHASE) begin
      rotated_i <= 14'(rotated_i_full >>> 10);
      rotated_q <= 14'(rotated_q_full >>> 10);
    end
  end

  // BROADCAST

  function automatic logic [5:0] scale_error(input logic signed [13:0] value);
    logic signed [12:0] rounded;
    rounded = 13'((15'(value) + 15'sd1) >>> 1);
    if (rounded > 13'sd31) begin
      return 6'h1f;
    end
    if (rounded < -13'sd32) begin
      return 6'h20;
    end
    return rounded[5:0];
  endfunction

  logic [5:0] err_i_next;
  logic [5:0] err_q_next;
  logic [3:0] mu_next;
  logic       enable_next;

  assign err_i_next = scale_error(rotated_i);
  assign err_q_next = scale_error(rotated_q);

  always_comb begin
    case (mode_c)
      OUTAGE:  mu_next = 4'd0;
      BLIND:   mu_next = mu_blind;
      default: mu_next = mu_dd;
    endcase
  end

  assign enable_next = (mode_c != OUTAGE) && adapt;

  // Every copy is kept, because each one is placed beside its own group of
  // tap cells to shorten the error nets of the tap loop.
  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    (* keep *) logic [5:0] err_i_copy;
    (* keep *) logic [5:0] err_q_copy;
    (* keep *) logic [3:0] mu_copy;
    (* keep *) logic       enable_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        err_i_copy  <= '0;
        err_q_copy  <= '0;
        mu_copy     <= '0;
        enable_copy <= 1'b0;
      end else if (slot_ph == BROADCAST_PHASE) begin
        err_i_copy  <= err_i_next;
        err_q_copy  <= err_q_next;
        mu_copy     <= mu_next;
        enable_copy <= enable_next;
      end
    end

    assign err_i[group*6 +: 6] = err_i_copy;
    assign err_q[group*6 +: 6] = err_q_copy;
    assign upd_mu[group*4 +: 4] = mu_copy;
    assign upd_en[group] = enable_copy;
  end

endmodule
