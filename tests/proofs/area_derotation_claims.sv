// Multipliers and state of the two sides of the derotation proof, for the induction.
module area_derotation_claims (
  input  logic clk,
  input  logic started
);

  // DEROTATION PRODUCTS
  // The revision's four products are cut out. Where its operands are those of
  // the base derotator, each is the product of the base operands, formed here
  // as the base derotator forms it.
  area_derotation_product u_yr_cos (
    .base_a           (area_derotation_unit_miter.base.u_carrier.u_derotator.yr),
    .base_b           (area_derotation_unit_miter.base.u_carrier.u_derotator.cosine),
    .revision_a       (area_derotation_unit_miter.revision.u_carrier.u_derotator.yr),
    .revision_b       (area_derotation_unit_miter.revision.u_carrier.u_derotator.cosine),
    .revision_product (area_derotation_unit_miter.revision.u_carrier.u_derotator.yr_cos)
  );

  area_derotation_product u_yi_sin (
    .base_a           (area_derotation_unit_miter.base.u_carrier.u_derotator.yi),
    .base_b           (area_derotation_unit_miter.base.u_carrier.u_derotator.sine),
    .revision_a       (area_derotation_unit_miter.revision.u_carrier.u_derotator.yi),
    .revision_b       (area_derotation_unit_miter.revision.u_carrier.u_derotator.sine),
    .revision_product (area_derotation_unit_miter.revision.u_carrier.u_derotator.yi_sin)
  );

  area_derotation_product u_yi_cos (
    .base_a           (area_derotation_unit_miter.base.u_carrier.u_derotator.yi),
    .base_b           (area_derotation_unit_miter.base.u_carrier.u_derotator.cosine),
    .revision_a       (area_derotation_unit_miter.revision.u_carrier.u_derotator.yi),
    .revision_b       (area_derotation_unit_miter.revision.u_carrier.u_derotator.cosine),
    .revision_product (area_derotation_unit_miter.revision.u_carrier.u_derotator.yi_cos)
  );

  area_derotation_product u_yr_sin (
    .base_a           (area_derotation_unit_miter.base.u_carrier.u_derotator.yr),
    .base_b           (area_derotation_unit_miter.base.u_carrier.u_derotator.sine),
    .revision_a       (area_derotation_unit_miter.revision.u_carrier.u_derotator.yr),
    .revision_b       (area_derotation_unit_miter.revision.u_carrier.u_derotator.sine),
    .revision_product (area_derotation_unit_miter.revision.u_carrier.u_derotator.yr_sin)
  );

  // ROTATION PRODUCTS
  // The base error unit's four rotation products are cut out as well. Where
  // the revision's operands are the base error operands, sign-extended, each
  // revision product is the base product, sign-extended.
  area_derotation_rotation u_error_i_cos (
    .base_a            (area_derotation_unit_miter.base.u_error.error_i),
    .base_b            (area_derotation_unit_miter.base.u_error.cosine),
    .base_product      (area_derotation_unit_miter.base.u_error.error_i_cos),
    .revision_a        (area_derotation_unit_miter.revision.u_carrier.u_derotator.yi),
    .revision_b        (area_derotation_unit_miter.revision.u_carrier.u_derotator.cosine),
    .revision_product  (area_derotation_unit_miter.revision.u_carrier.u_derotator.yi_cos)
  );

  area_derotation_rotation u_error_q_sin (
    .base_a            (area_derotation_unit_miter.base.u_error.error_q),
    .base_b            (area_derotation_unit_miter.base.u_error.sine),
    .base_product      (area_derotation_unit_miter.base.u_error.error_q_sin),
    .revision_a        (area_derotation_unit_miter.revision.u_carrier.u_derotator.yr),
    .revision_b        (area_derotation_unit_miter.revision.u_carrier.u_derotator.sine),
    .revision_product  (area_derotation_unit_miter.revision.u_carrier.u_derotator.yr_sin)
  );

  area_derotation_rotation u_error_q_cos (
    .base_a            (area_derotation_unit_miter.base.u_error.error_q),
    .base_b            (area_derotation_unit_miter.base.u_error.cosine),
    .base_product      (area_derotation_unit_miter.base.u_error.error_q_cos),
    .revision_a        (area_derotation_unit_miter.revision.u_carrier.u_derotator.yr),
    .revision_b        (area_derotation_unit_miter.revision.u_carrier.u_derotator.cosine),
    .revision_product  (area_derotation_unit_miter.revision.u_carrier.u_derotator.yr_cos)
  );

  area_derotation_rotation u_error_i_sin (
    .base_a            (area_derotation_unit_miter.base.u_error.error_i),
    .base_b            (area_derotation_unit_miter.base.u_error.sine),
    .base_product      (area_derotation_unit_miter.base.u_error.error_i_sin),
    .revision_a        (area_derotation_unit_miter.revision.u_carrier.u_derotator.yi),
    .revision_b        (area_derotation_unit_miter.revision.u_carrier.u_derotator.sine),
    .revision_product  (area_derotation_unit_miter.revision.u_carrier.u_derotator.yi_sin)
  );

  // UNCHANGED PRODUCTS
  // The squares, the multimodulus products and the phase detector's products
  // are the same lines on both sides. They are cut out, and the two sides get
  // the same product whenever their operands are the same.
  area_derotation_pair #(.WIDTH_A(10), .WIDTH_B(10), .WIDTH_P(20)) u_zr_square (
    .base_a           (area_derotation_unit_miter.base.u_error.zr),
    .base_b           (area_derotation_unit_miter.base.u_error.zr),
    .base_product     (area_derotation_unit_miter.base.u_error.zr_square),
    .revision_a       (area_derotation_unit_miter.revision.u_error.zr),
    .revision_b       (area_derotation_unit_miter.revision.u_error.zr),
    .revision_product (area_derotation_unit_miter.revision.u_error.zr_square)
  );

  area_derotation_pair #(.WIDTH_A(10), .WIDTH_B(10), .WIDTH_P(20)) u_zi_square (
    .base_a           (area_derotation_unit_miter.base.u_error.zi),
    .base_b           (area_derotation_unit_miter.base.u_error.zi),
    .base_product     (area_derotation_unit_miter.base.u_error.zi_square),
    .revision_a       (area_derotation_unit_miter.revision.u_error.zi),
    .revision_b       (area_derotation_unit_miter.revision.u_error.zi),
    .revision_product (area_derotation_unit_miter.revision.u_error.zi_square)
  );

  area_derotation_pair #(.WIDTH_A(10), .WIDTH_B(19), .WIDTH_P(28)) u_product_i (
    .base_a           (area_derotation_unit_miter.base.u_error.zr),
    .base_b           (area_derotation_unit_miter.base.u_error.dispersion_i),
    .base_product     (area_derotation_unit_miter.base.u_error.product_i),
    .revision_a       (area_derotation_unit_miter.revision.u_error.zr),
    .revision_b       (area_derotation_unit_miter.revision.u_error.dispersion_i),
    .revision_product (area_derotation_unit_miter.revision.u_error.product_i)
  );

  area_derotation_pair #(.WIDTH_A(10), .WIDTH_B(19), .WIDTH_P(28)) u_product_q (
    .base_a           (area_derotation_unit_miter.base.u_error.zi),
    .base_b           (area_derotation_unit_miter.base.u_error.dispersion_q),
    .base_product     (area_derotation_unit_miter.base.u_error.product_q),
    .revision_a       (area_derotation_unit_miter.revision.u_error.zi),
    .revision_b       (area_derotation_unit_miter.revision.u_error.dispersion_q),
    .revision_product (area_derotation_unit_miter.revision.u_error.product_q)
  );

  area_derotation_pair #(.WIDTH_A(10), .WIDTH_B(10), .WIDTH_P(20)) u_zi_dr (
    .base_a           (area_derotation_unit_miter.base.u_carrier.u_phase_detector.zi),
    .base_b           (area_derotation_unit_miter.base.u_carrier.u_phase_detector.dr),
    .base_product     (area_derotation_unit_miter.base.u_carrier.u_phase_detector.zi_dr),
    .revision_a       (area_derotation_unit_miter.revision.u_carrier.u_phase_detector.zi),
    .revision_b       (area_derotation_unit_miter.revision.u_carrier.u_phase_detector.dr),
    .revision_product (area_derotation_unit_miter.revision.u_carrier.u_phase_detector.zi_dr)
  );

  area_derotation_pair #(.WIDTH_A(10), .WIDTH_B(10), .WIDTH_P(20)) u_zr_di (
    .base_a           (area_derotation_unit_miter.base.u_carrier.u_phase_detector.zr),
    .base_b           (area_derotation_unit_miter.base.u_carrier.u_phase_detector.di),
    .base_product     (area_derotation_unit_miter.base.u_carrier.u_phase_detector.zr_di),
    .revision_a       (area_derotation_unit_miter.revision.u_carrier.u_phase_detector.zr),
    .revision_b       (area_derotation_unit_miter.revision.u_carrier.u_phase_detector.di),
    .revision_product (area_derotation_unit_miter.revision.u_carrier.u_phase_detector.zr_di)
  );

  // INVARIANTS
  // The two schedulers hold the same state, the slot counter runs 0 to 5 and
  // rests at 0, the revision's operand select marks ph 2 and 3, and its
  // rounded sums are those of the base product registers.
  logic [2:0] phase;

  assign phase = area_derotation_unit_miter.base_slot_ph;

  always_comb begin
    if (started) begin
      assert (area_derotation_unit_miter.base.u_sched.history
              == area_derotation_unit_miter.revision.u_sched.history);
      assert (area_derotation_unit_miter.base.u_sched.start_count
              == area_derotation_unit_miter.revision.u_sched.start_count);
      assert (area_derotation_unit_miter.base.u_sched.fresh
              == area_derotation_unit_miter.revision.u_sched.fresh);
      assert (area_derotation_unit_miter.base.u_sched.fresh_flag
              == area_derotation_unit_miter.revision.u_sched.fresh_flag);
      assert (area_derotation_unit_miter.base.u_sched.gap0
              == area_derotation_unit_miter.revision.u_sched.gap0);
      assert (area_derotation_unit_miter.base.u_sched.gap1
              == area_derotation_unit_miter.revision.u_sched.gap1);
      assert (phase <= 3'd5);
      assert (area_derotation_unit_miter.base_slot_run || (phase == 3'd0));
      assert (area_derotation_unit_miter.revision.u_carrier.u_derotator.rotating
              == ((phase == 3'd2) || (phase == 3'd3)));
      assert (area_derotation_unit_miter.revision.u_carrier.u_derotator.rounded_i
              == area_derotation_unit_miter.base.u_carrier.u_derotator.rounded_i);
      assert (area_derotation_unit_miter.revision.u_carrier.u_derotator.rounded_q
              == area_derotation_unit_miter.base.u_carrier.u_derotator.rounded_q);
      assert (area_derotation_unit_miter.revision.u_error.dispersion_i
              == area_derotation_unit_miter.base.u_error.dispersion_i);
      assert (area_derotation_unit_miter.revision.u_error.dispersion_q
              == area_derotation_unit_miter.base.u_error.dispersion_q);
      assert (area_derotation_unit_miter.revision.u_error.emma_i
              == area_derotation_unit_miter.base.u_error.emma_i);
      assert (area_derotation_unit_miter.revision.u_error.emma_q
              == area_derotation_unit_miter.base.u_error.emma_q);
      assert (area_derotation_unit_miter.revision.u_error.rotated_i
              == area_derotation_unit_miter.base.u_error.rotated_i);
      assert (area_derotation_unit_miter.revision.u_error.rotated_q
              == area_derotation_unit_miter.base.u_error.rotated_q);
    end
  end

endmodule

// One derotation product: the product of the base operands where the revision's are the same.
module area_derotation_product (
  input  logic signed [27:0] base_a,
  input  logic signed [11:0] base_b,
  input  logic signed [27:0] revision_a,
  input  logic signed [11:0] revision_b,
  input  logic signed [39:0] revision_product
);

  logic signed [39:0] product;

  assign product = base_a * base_b;

  always_comb begin
    if ((revision_a == base_a) && (revision_b == base_b)) begin
      assume (revision_product == product);
    end
  end

endmodule

// One rotation product: the base product, sign-extended, where the operands are the base's, sign-extended.
module area_derotation_rotation (
  input  logic signed [10:0] base_a,
  input  logic signed [11:0] base_b,
  input  logic signed [22:0] base_product,
  input  logic signed [27:0] revision_a,
  input  logic signed [11:0] revision_b,
  input  logic signed [39:0] revision_product
);

  always_comb begin
    if ((revision_a == 28'(base_a)) && (revision_b == base_b)) begin
      assume (revision_product == 40'(base_product));
    end
  end

  // LEMMA
  // A product of the operands sign-extended to the derotator's widths is the
  // narrow product sign-extended, for the operands that occur. These two
  // multipliers are not cut out.
  logic signed [27:0] wide_a;
  logic signed [39:0] wide_product;
  logic signed [22:0] narrow_product;

  assign wide_a = 28'(base_a);
  assign wide_product = wide_a * base_b;
  assign narrow_product = base_a * base_b;

  always_comb begin
    assert (wide_product == 40'(narrow_product));
  end

endmodule

// One product that both sides form alike: the same product from the same operands.
module area_derotation_pair #(
  parameter int WIDTH_A = 10,
  parameter int WIDTH_B = 10,
  parameter int WIDTH_P = 20
) (
  input  logic [WIDTH_A-1:0] base_a,
  input  logic [WIDTH_B-1:0] base_b,
  input  logic [WIDTH_P-1:0] base_product,
  input  logic [WIDTH_A-1:0] revision_a,
  input  logic [WIDTH_B-1:0] revision_b,
  input  logic [WIDTH_P-1:0] revision_product
);

  always_comb begin
    if ((revision_a == base_a) && (revision_b == base_b)) begin
      assume (revision_product == base_product);
    end
  end

endmodule
