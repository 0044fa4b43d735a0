// Products and state of the base and area-recovery filter arrays, for the induction.
module area_array_claims #(
  parameter int TAPS = 8
) (
  input  logic clk,
  input  logic started
);

  logic [2:0] phase;

  assign phase = area_array_unit_miter.base_slot_ph;

  // PRODUCTS
  // The proof's cut points give every product register of both arrays a free
  // value in every cycle, the same on both sides.
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    always_comb begin
      assume (area_array_unit_miter.base.u_fir.g_tap[t].u_tap.product0
              == area_array_unit_miter.revision.u_fir.g_tap[t].u_tap.product0);
      assume (area_array_unit_miter.base.u_fir.g_tap[t].u_tap.product1
              == area_array_unit_miter.revision.u_fir.g_tap[t].u_tap.product1);
    end
  end

  // INVARIANTS
  // The two schedulers hold the same state, the slot counter runs 0 to 5 and
  // rests at 0, and in ph 3 the revision's output registers hold the base's
  // first-half sums.
  always_comb begin
    if (started) begin
      assert (area_array_unit_miter.base.u_sched.history
              == area_array_unit_miter.revision.u_sched.history);
      assert (area_array_unit_miter.base.u_sched.start_count
              == area_array_unit_miter.revision.u_sched.start_count);
      assert (area_array_unit_miter.base.u_sched.fresh
              == area_array_unit_miter.revision.u_sched.fresh);
      assert (area_array_unit_miter.base.u_sched.fresh_flag
              == area_array_unit_miter.revision.u_sched.fresh_flag);
      assert (area_array_unit_miter.base.u_sched.gap0
              == area_array_unit_miter.revision.u_sched.gap0);
      assert (area_array_unit_miter.base.u_sched.gap1
              == area_array_unit_miter.revision.u_sched.gap1);
      assert (phase <= 3'd5);
      assert (area_array_unit_miter.base_slot_run || (phase == 3'd0));
      if (phase == 3'd3) begin
        assert (area_array_unit_miter.revision.u_fir.y_i == area_array_unit_miter.base.u_fir.first_real);
        assert (area_array_unit_miter.revision.u_fir.y_q == area_array_unit_miter.base.u_fir.first_imag);
      end
    end
  end

endmodule
