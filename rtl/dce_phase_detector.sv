// Decision-directed phase detector of the carrier loop.
module dce_phase_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  mode_c,    // for the DD1 outer-point gate of the ECO revision
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  qam,
  input  logic [9:0]  z_i,
  input  logic [9:0]  z_q,
  input  logic [9:0]  d_i,
  input  logic [9:0]  d_q,
  output logic [19:0] pe
);

  localparam logic [2:0] DETECT_PHASE = 3'd1;

  // CROSS PRODUCT

  logic signed [9:0]  zr;
  logic signed [9:0]  zi;
  logic signed [9:0]  dr;
  logic signed [9:0]  di;
  logic signed [19:0] zi_dr;
  logic signed [19:0] zr_di;
  logic signed [20:0] cross_product;

  assign zr = z_i;
  assign zi = z_q;
  assign dr = d_i;
  assign di = d_q;

  assign zi_dr = zi * dr;
  assign zr_di = zr * di;
  assign cross_product = 21'(zi_dr) - 21'(zr_di);

  // ROUNDING

  logic signed [20:0] biased;
  logic signed [19:0] error;

  always_comb begin
    case (qam)
      2'd0: begin
        biased = cross_product + 21'sd32;
        error = 20'(biased >>> 6);
      end
      2'd1: begin
        biased = cross_product + 21'sd8;
        error = 20'(biased >>> 4);
      end
      2'd2: begin
        biased = cross_product + 21'sd2;
        error = 20'(biased >>> 2);
      end
      default: begin
        biased = cross_product;
        error = 20'(biased);
      end
    endcase
  end

  // Decisions never exceed the outer level, so the error fits 20 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe <= '0;
    end else if (slot_ph == DETECT_PHASE) begin
      pe <= error;
    end
  end

endmodule
