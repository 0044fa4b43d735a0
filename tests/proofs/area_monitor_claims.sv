// Multipliers and state of the two sides of the monitor proof, for the induction.
module area_monitor_claims (
  input  logic clk,
  input  logic started
);

  logic [2:0] phase;

  assign phase = area_monitor_unit_miter.base_slot_ph;

  // PRODUCTS
  // The error unit's products, the squares of z and the tap-energy squares
  // are cut out, and the two sides get the same product whenever their
  // operands are the same. The squares of the decision-directed error are
  // not cut, because the revision forms in P+8 the squares that the base
  // registers in P+7.
  area_monitor_pair #(.WIDTH_A(10), .WIDTH_B(10), .WIDTH_P(20)) u_zr_square (
    .base_a           (area_monitor_unit_miter.base.u_error.zr),
    .base_b           (area_monitor_unit_miter.base.u_error.zr),
    .base_product     (area_monitor_unit_miter.base.u_error.zr_square),
    .revision_a       (area_monitor_unit_miter.revision.u_error.zr),
    .revision_b       (area_monitor_unit_miter.revision.u_error.zr),
    .revision_product (area_monitor_unit_miter.revision.u_error.zr_square)
  );

  area_monitor_pair #(.WIDTH_A(10), .WIDTH_B(10), .WIDTH_P(20)) u_zi_square (
    .base_a           (area_monitor_unit_miter.base.u_error.zi),
    .base_b           (area_monitor_unit_miter.base.u_error.zi),
    .base_product     (area_monitor_unit_miter.base.u_error.zi_square),
    .revision_a       (area_monitor_unit_miter.revision.u_error.zi),
    .revision_b       (area_monitor_unit_miter.revision.u_error.zi),
    .revision_product (area_monitor_unit_miter.revision.u_error.zi_square)
  );

  area_monitor_pair #(.WIDTH_A(10), .WIDTH_B(19), .WIDTH_P(28)) u_product_i (
    .base_a           (area_monitor_unit_miter.base.u_error.zr),
    .base_b           (area_monitor_unit_miter.base.u_error.dispersion_i),
    .base_product     (area_monitor_unit_miter.base.u_error.product_i),
    .revision_a       (area_monitor_unit_miter.revision.u_error.zr),
    .revision_b       (area_monitor_unit_miter.revision.u_error.dispersion_i),
    .revision_product (area_monitor_unit_miter.revision.u_error.product_i)
  );

  area_monitor_pair #(.WIDTH_A(10), .WIDTH_B(19), .WIDTH_P(28)) u_product_q (
    .base_a           (area_monitor_unit_miter.base.u_error.zi),
    .base_b           (area_monitor_unit_miter.base.u_error.dispersion_q),
    .base_product     (area_monitor_unit_miter.base.u_error.product_q),
    .revision_a       (area_monitor_unit_miter.revision.u_error.zi),
    .revision_b       (area_monitor_unit_miter.revision.u_error.dispersion_q),
    .revision_product (area_monitor_unit_miter.revision.u_error.product_q)
  );

  area_monitor_pair #(.WIDTH_A(11), .WIDTH_B(12), .WIDTH_P(23)) u_error_i_cos (
    .base_a           (area_monitor_unit_miter.base.u_error.error_i),
    .base_b           (area_monitor_unit_miter.base.u_error.cosine),
    .base_product     (area_monitor_unit_miter.base.u_error.error_i_cos),
    .revision_a       (area_monitor_unit_miter.revision.u_error.error_i),
    .revision_b       (area_monitor_unit_miter.revision.u_error.cosine),
    .revision_product (area_monitor_unit_miter.revision.u_error.error_i_cos)
  );

  area_monitor_pair #(.WIDTH_A(11), .WIDTH_B(12), .WIDTH_P(23)) u_error_q_sin (
    .base_a           (area_monitor_unit_miter.base.u_error.error_q),
    .base_b           (area_monitor_unit_miter.base.u_error.sine),
    .base_product     (area_monitor_unit_miter.base.u_error.error_q_sin),
    .revision_a       (area_monitor_unit_miter.revision.u_error.error_q),
    .revision_b       (area_monitor_unit_miter.revision.u_error.sine),
    .revision_product (area_monitor_unit_miter.revision.u_error.error_q_sin)
  );

  area_monitor_pair #(.WIDTH_A(11), .WIDTH_B(12), .WIDTH_P(23)) u_error_q_cos (
    .base_a           (area_monitor_unit_miter.base.u_error.error_q),
    .base_b           (area_monitor_unit_miter.base.u_error.cosine),
    .base_product     (area_monitor_unit_miter.base.u_error.error_q_cos),
    .revision_a       (area_monitor_unit_miter.revision.u_error.error_q),
    .revision_b       (area_monitor_unit_miter.revision.u_error.cosine),
    .revision_product (area_monitor_unit_miter.revision.u_error.error_q_cos)
  );

  area_monitor_pair #(.WIDTH_A(11), .WIDTH_B(12), .WIDTH_P(23)) u_error_i_sin (
    .base_a           (area_monitor_unit_miter.base.u_error.error_i),
    .base_b           (area_monitor_unit_miter.base.u_error.sine),
    .base_product     (area_monitor_unit_miter.base.u_error.error_i_sin),
    .revision_a       (area_monitor_unit_miter.revision.u_error.error_i),
    .revision_b       (area_monitor_unit_miter.revision.u_error.sine),
    .revision_product (area_monitor_unit_miter.revision.u_error.error_i_sin)
  );

  area_monitor_pair #(.WIDTH_A(12), .WIDTH_B(12), .WIDTH_P(24)) u_cr_square (
    .base_a           (area_monitor_unit_miter.base.u_monitor.scan_cr),
    .base_b           (area_monitor_unit_miter.base.u_monitor.scan_cr),
    .base_product     (area_monitor_unit_miter.base.u_monitor.cr_square),
    .revision_a       (area_monitor_unit_miter.revision.u_monitor.scan_cr),
    .revision_b       (area_monitor_unit_miter.revision.u_monitor.scan_cr),
    .revision_product (area_monitor_unit_miter.revision.u_monitor.cr_square)
  );

  area_monitor_pair #(.WIDTH_A(12), .WIDTH_B(12), .WIDTH_P(24)) u_ci_square (
    .base_a           (area_monitor_unit_miter.base.u_monitor.scan_ci),
    .base_b           (area_monitor_unit_miter.base.u_monitor.scan_ci),
    .base_product     (area_monitor_unit_miter.base.u_monitor.ci_square),
    .revision_a       (area_monitor_unit_miter.revision.u_monitor.scan_ci),
    .revision_b       (area_monitor_unit_miter.revision.u_monitor.scan_ci),
    .revision_product (area_monitor_unit_miter.revision.u_monitor.ci_square)
  );

  area_monitor_pair #(.WIDTH_A(10), .WIDTH_B(10), .WIDTH_P(20)) u_monitor_zr (
    .base_a           (area_monitor_unit_miter.base.u_monitor.zr),
    .base_b           (area_monitor_unit_miter.base.u_monitor.zr),
    .base_product     (area_monitor_unit_miter.base.u_monitor.zr_square),
    .revision_a       (area_monitor_unit_miter.revision.u_monitor.zr),
    .revision_b       (area_monitor_unit_miter.revision.u_monitor.zr),
    .revision_product (area_monitor_unit_miter.revision.u_monitor.zr_square)
  );

  area_monitor_pair #(.WIDTH_A(10), .WIDTH_B(10), .WIDTH_P(20)) u_monitor_zi (
    .base_a           (area_monitor_unit_miter.base.u_monitor.zi),
    .base_b           (area_monitor_unit_miter.base.u_monitor.zi),
    .base_product     (area_monitor_unit_miter.base.u_monitor.zi_square),
    .revision_a       (area_monitor_unit_miter.revision.u_monitor.zi),
    .revision_b       (area_monitor_unit_miter.revision.u_monitor.zi),
    .revision_product (area_monitor_unit_miter.revision.u_monitor.zi_square)
  );

  // INVARIANTS
  // The two schedulers hold the same state, the slot counter runs 0 to 5 and
  // rests at 0, the error units and monitors hold the same registers, and in
  // ph 2 the base's registered squares are those of the error as it stands.
  logic signed [6:0]  eddr;
  logic signed [6:0]  eddi;
  logic signed [13:0] eddr_square;
  logic signed [13:0] eddi_square;

  assign eddr = area_monitor_unit_miter.base.edd_i;
  assign eddi = area_monitor_unit_miter.base.edd_q;
  assign eddr_square = eddr * eddr;
  assign eddi_square = eddi * eddi;

  always_comb begin
    if (started) begin
      assert (area_monitor_unit_miter.base.u_sched.history
              == area_monitor_unit_miter.revision.u_sched.history);
      assert (area_monitor_unit_miter.base.u_sched.start_count
              == area_monitor_unit_miter.revision.u_sched.start_count);
      assert (area_monitor_unit_miter.base.u_sched.fresh
              == area_monitor_unit_miter.revision.u_sched.fresh);
      assert (area_monitor_unit_miter.base.u_sched.fresh_flag
              == area_monitor_unit_miter.revision.u_sched.fresh_flag);
      assert (area_monitor_unit_miter.base.u_sched.gap0
              == area_monitor_unit_miter.revision.u_sched.gap0);
      assert (area_monitor_unit_miter.base.u_sched.gap1
              == area_monitor_unit_miter.revision.u_sched.gap1);
      assert (phase <= 3'd5);
      assert (area_monitor_unit_miter.base_slot_run || (phase == 3'd0));
      assert (area_monitor_unit_miter.revision.u_error.dispersion_i
              == area_monitor_unit_miter.base.u_error.dispersion_i);
      assert (area_monitor_unit_miter.revision.u_error.dispersion_q
              == area_monitor_unit_miter.base.u_error.dispersion_q);
      assert (area_monitor_unit_miter.revision.u_error.emma_i
              == area_monitor_unit_miter.base.u_error.emma_i);
      assert (area_monitor_unit_miter.revision.u_error.emma_q
              == area_monitor_unit_miter.base.u_error.emma_q);
      assert (area_monitor_unit_miter.revision.u_error.rotated_i
              == area_monitor_unit_miter.base.u_error.rotated_i);
      assert (area_monitor_unit_miter.revision.u_error.rotated_q
              == area_monitor_unit_miter.base.u_error.rotated_q);
      assert (area_monitor_unit_miter.revision.u_monitor.scan
              == area_monitor_unit_miter.base.u_monitor.scan);
      assert (area_monitor_unit_miter.revision.u_monitor.scan_cr
              == area_monitor_unit_miter.base.u_monitor.scan_cr);
      assert (area_monitor_unit_miter.revision.u_monitor.scan_ci
              == area_monitor_unit_miter.base.u_monitor.scan_ci);
      assert (area_monitor_unit_miter.revision.u_monitor.energy
              == area_monitor_unit_miter.base.u_monitor.energy);
      assert (area_monitor_unit_miter.revision.u_monitor.energy_sum
              == area_monitor_unit_miter.base.u_monitor.energy_sum);
      assert (area_monitor_unit_miter.revision.u_monitor.energy_max
              == area_monitor_unit_miter.base.u_monitor.energy_max);
      assert (area_monitor_unit_miter.revision.u_monitor.main_tap
              == area_monitor_unit_miter.base.u_monitor.main_tap);
      assert (area_monitor_unit_miter.revision.u_monitor.disp_inst
              == area_monitor_unit_miter.base.u_monitor.disp_inst);
      if (phase == 3'd2) begin
        assert (area_monitor_unit_miter.base.u_monitor.mse_inst == 14'(eddr_square) + 14'(eddi_square));
      end
    end
  end

endmodule

// One product that both sides form alike: the same product from the same operands.
module area_monitor_pair #(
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
