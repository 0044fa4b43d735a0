// Products of the base and low-power arrays, equal in every cycle.
module lp_tree_claims #(
  parameter int TAPS = 8
) (
  input  logic clk,
  input  logic started
);

  // PRODUCTS
  // The proof's cut points give every product register of both arrays a free value in every cycle.
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    always_comb begin
      assume (lp_array_unit_miter.base.u_fir.g_tap[t].u_tap.product0
              == lp_array_unit_miter.revision.u_fir.g_tap[t].u_tap.product0);
      assume (lp_array_unit_miter.base.u_fir.g_tap[t].u_tap.product1
              == lp_array_unit_miter.revision.u_fir.g_tap[t].u_tap.product1);
    end
  end

  // INVARIANTS
  always_comb begin
    if (started) begin
      assert (lp_array_unit_miter.base.u_sched.history
              == lp_array_unit_miter.revision.u_sched.history);
      assert (lp_array_unit_miter.base.u_sched.start_count
              == lp_array_unit_miter.revision.u_sched.start_count);
      assert (lp_array_unit_miter.base.u_sched.fresh
              == lp_array_unit_miter.revision.u_sched.fresh);
      assert (lp_array_unit_miter.base.u_sched.fresh_flag
              == lp_array_unit_miter.revision.u_sched.fresh_flag);
      assert (lp_array_unit_miter.base.u_sched.gap0
              == lp_array_unit_miter.revision.u_sched.gap0);
      assert (lp_array_unit_miter.base.u_sched.gap1
              == lp_array_unit_miter.revision.u_sched.gap1);
      assert (lp_array_unit_miter.base_slot_ph <= 3'd5);
      assert (lp_array_unit_miter.base_slot_run || (lp_array_unit_miter.base_slot_ph == 3'd0));
    end
  end

endmodule
