// Multipliers and scheduler state of the two tap proof sides, for the induction.
module lp_tap_claims (
  input  logic clk,
  input  logic started
);

  // MULTIPLIERS
  // Both multipliers of each cell are cut out. A product is free in every cycle, and the two sides
  // get the same product whenever their operands are the same.
  lp_tap_multiplier u_main_m0 (
    .base_sample       (lp_tap_unit_miter.base.u_main_tap.m0_sample),
    .base_factor       (lp_tap_unit_miter.base.u_main_tap.m0_factor),
    .base_product      (lp_tap_unit_miter.base.u_main_tap.m0_product),
    .revision_sample   (lp_tap_unit_miter.revision.u_main_tap.m0_sample),
    .revision_factor   (lp_tap_unit_miter.revision.u_main_tap.m0_factor),
    .revision_product  (lp_tap_unit_miter.revision.u_main_tap.m0_product)
  );

  lp_tap_multiplier u_main_m1 (
    .base_sample       (lp_tap_unit_miter.base.u_main_tap.m1_sample),
    .base_factor       (lp_tap_unit_miter.base.u_main_tap.m1_factor),
    .base_product      (lp_tap_unit_miter.base.u_main_tap.m1_product),
    .revision_sample   (lp_tap_unit_miter.revision.u_main_tap.m1_sample),
    .revision_factor   (lp_tap_unit_miter.revision.u_main_tap.m1_factor),
    .revision_product  (lp_tap_unit_miter.revision.u_main_tap.m1_product)
  );

  lp_tap_multiplier u_other_m0 (
    .base_sample       (lp_tap_unit_miter.base.u_other_tap.m0_sample),
    .base_factor       (lp_tap_unit_miter.base.u_other_tap.m0_factor),
    .base_product      (lp_tap_unit_miter.base.u_other_tap.m0_product),
    .revision_sample   (lp_tap_unit_miter.revision.u_other_tap.m0_sample),
    .revision_factor   (lp_tap_unit_miter.revision.u_other_tap.m0_factor),
    .revision_product  (lp_tap_unit_miter.revision.u_other_tap.m0_product)
  );

  lp_tap_multiplier u_other_m1 (
    .base_sample       (lp_tap_unit_miter.base.u_other_tap.m1_sample),
    .base_factor       (lp_tap_unit_miter.base.u_other_tap.m1_factor),
    .base_product      (lp_tap_unit_miter.base.u_other_tap.m1_product),
    .revision_sample   (lp_tap_unit_miter.revision.u_other_tap.m1_sample),
    .revision_factor   (lp_tap_unit_miter.revision.u_other_tap.m1_factor),
    .revision_product  (lp_tap_unit_miter.revision.u_other_tap.m1_product)
  );

  // INVARIANTS
  // The two schedulers hold the same state, and the slot counter runs 0 to 5 and rests at 0.
  always_comb begin
    if (started) begin
      assert (lp_tap_unit_miter.base.u_sched.history
              == lp_tap_unit_miter.revision.u_sched.history);
      assert (lp_tap_unit_miter.base.u_sched.start_count
              == lp_tap_unit_miter.revision.u_sched.start_count);
      assert (lp_tap_unit_miter.base.u_sched.slot_run
              == lp_tap_unit_miter.revision.u_sched.slot_run);
      assert (lp_tap_unit_miter.base.u_sched.fresh
              == lp_tap_unit_miter.revision.u_sched.fresh);
      assert (lp_tap_unit_miter.base_slot_ph <= 3'd5);
      assert (lp_tap_unit_miter.base.u_sched.slot_run || (lp_tap_unit_miter.base_slot_ph == 3'd0));
    end
  end

endmodule

// One multiplier on both sides: the same product from the same operands.
module lp_tap_multiplier (
  input  logic [9:0]  base_sample,
  input  logic [11:0] base_factor,
  input  logic [21:0] base_product,
  input  logic [9:0]  revision_sample,
  input  logic [11:0] revision_factor,
  input  logic [21:0] revision_product
);

  always_comb begin
    if ((revision_sample == base_sample) && (revision_factor == base_factor)) begin
      assume (revision_product == base_product);
    end
  end

endmodule
