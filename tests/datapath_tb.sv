`timescale 1ns/1ps
module datapath_tb;

  localparam int GROUPS = 4;

  localparam logic [1:0] OUTAGE = 2'd0;
  localparam logic [1:0] BLIND  = 2'd1;
  localparam logic [1:0] DD1    = 2'd2;
  localparam logic [1:0] DD2    = 2'd3;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [2:0]          slot_ph = '0;
  logic [1:0]          mode_c = OUTAGE;
  logic                adapt = 1'b1;
  logic [1:0]          qam = '0;
  logic [3:0]          mu_blind = 4'd9;
  logic [3:0]          mu_dd = 4'd6;
  logic [9:0]          z_i = '0;
  logic [9:0]          z_q = '0;
  logic [9:0]          d_i = '0;
  logic [9:0]          d_q = '0;
  logic [11:0]         cs = 12'sd2047;
  logic [11:0]         sn = '0;
  logic [6:0]          edd_i;
  logic [6:0]          edd_q;
  logic [GROUPS*6-1:0] err_i;
  logic [GROUPS*6-1:0] err_q;
  logic [GROUPS*4-1:0] upd_mu;
  logic [GROUPS-1:0]   upd_en;
`ifdef SHARED_ROTATION
  logic [10:0]         chosen_i;
  logic [10:0]         chosen_q;
  logic [13:0]         rotation_i;
  logic [13:0]         rotation_q;
  logic [27:0]         y_i = 28'h9e3779b;
  logic [27:0]         y_q = 28'h7f4a7c1;
  logic [9:0]          symbol_i;
  logic [9:0]          symbol_q;
`endif

  int passed = 0;
  int failed = 0;

  always #6.6665 clk = ~clk;

  dce_error #(.GROUPS(GROUPS)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .slot_ph  (slot_ph),
    .mode_c   (mode_c),
    .adapt    (adapt),
    .qam      (qam),
    .mu_blind (mu_blind),
    .mu_dd    (mu_dd),
    .z_i      (z_i),
    .z_q      (z_q),
    .d_i      (d_i),
    .d_q      (d_q),
`ifdef SHARED_ROTATION
    .rotation_i (rotation_i),
    .rotation_q (rotation_q),
    .chosen_i   (chosen_i),
    .chosen_q   (chosen_q),
`else
    .cs       (cs),
    .sn       (sn),
`endif
    .edd_i    (edd_i),
    .edd_q    (edd_q),
    .err_i    (err_i),
    .err_q    (err_q),
    .upd_mu   (upd_mu),
    .upd_en   (upd_en)
  );

`ifdef SHARED_ROTATION
  // SHARED ROTATION
  // The area revision's error unit rotates its error on the derotator's multipliers, so the
  // bench instantiates a derotator beside it.
  dce_derotator derotator (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_ph    (slot_ph),
    .y_i        (y_i),
    .y_q        (y_q),
    .cs         (cs),
    .sn         (sn),
    .chosen_i   (chosen_i),
    .chosen_q   (chosen_q),
    .rotation_i (rotation_i),
    .rotation_q (rotation_q),
    .z_i        (symbol_i),
    .z_q        (symbol_q)
  );
`endif

  // CHECKS
  task automatic check(string what, longint seen, longint expected);
    if (seen == expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("MISMATCH %s: %0d, expected %0d", what, seen, expected);
    end
  endtask

  // ARITHMETIC OF THE SPECIFICATION
  function automatic longint rnd(longint value, int shift);
    if (shift <= 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic int grid_shift(int order);
    return 8 - order;
  endfunction

  function automatic longint dispersion_constant(int order);
    case (order)
      0:       return 65536;
      1:       return 134349;
      2:       return 151552;
      default: return 155853;
    endcase
  endfunction

  function automatic int decision(int value, int order);
    int k = grid_shift(order);
    return ((value >>> (k + 1)) <<< (k + 1)) + (1 << k);
  endfunction

  function automatic longint decision_error(int value, int order);
    return rnd(value - decision(value, order), grid_shift(order) - 5);
  endfunction

  function automatic longint modulus_error(int value, int order);
    longint z = value;
    return sat(rnd(z * (z * z - dispersion_constant(order)), 20), 11);
  endfunction

  function automatic int signed_value(logic [9:0] bits);
    return int'(signed'(bits));
  endfunction

  // ONE SYMBOL
  // The inputs hold for a whole slot, so that every stage of the unit sees the same symbol.
  task automatic run_symbol(logic [1:0] mode, logic [1:0] order, int value_i, int value_q,
                            int cosine, int sine);
    longint expected_edd_i;
    longint expected_edd_q;
    longint error_r;
    longint error_i;
    longint expected_err_i;
    longint expected_err_q;
    longint expected_mu;
    string  where;

    mode_c = mode;
    adapt = value_i[0] ^ value_q[1] ^ 1'b1;
    qam = order;
    z_i = 10'(value_i);
    z_q = 10'(value_q);
    d_i = 10'(decision(value_i, order));
    d_q = 10'(decision(value_q, order));
    cs = 12'(cosine);
    sn = 12'(sine);
    for (int phase = 0; phase < 6; phase++) begin
      slot_ph = 3'(phase);
      @(posedge clk);
      #1;
    end

    expected_edd_i = decision_error(value_i, order);
    expected_edd_q = decision_error(value_q, order);
    if (mode == BLIND) begin
      error_r = modulus_error(value_i, order);
      error_i = modulus_error(value_q, order);
    end else begin
      error_r = expected_edd_i;
      error_i = expected_edd_q;
    end
    expected_err_i = sat(rnd(error_r * cosine - error_i * sine, 11), 6);
    expected_err_q = sat(rnd(error_i * cosine + error_r * sine, 11), 6);
    case (mode)
      OUTAGE:  expected_mu = 0;
      BLIND:   expected_mu = mu_blind;
      default: expected_mu = mu_dd;
    endcase

    where = $sformatf("mode %0d qam %0d z (%0d, %0d) cs %0d sn %0d", mode, order, value_i, value_q,
                      cosine, sine);
    check({"edd_i, ", where}, longint'(signed'(edd_i)), expected_edd_i);
    check({"edd_q, ", where}, longint'(signed'(edd_q)), expected_edd_q);
    for (int group = 0; group < GROUPS; group++) begin
      check($sformatf("err_i[%0d], %s", group, where), longint'(signed'(err_i[group*6 +: 6])), expected_err_i);
      check($sformatf("err_q[%0d], %s", group, where), longint'(signed'(err_q[group*6 +: 6])), expected_err_q);
      check($sformatf("upd_mu[%0d], %s", group, where), longint'(upd_mu[group*4 +: 4]), expected_mu);
      check($sformatf("upd_en[%0d], %s", group, where), longint'(upd_en[group]),
            longint'(mode != OUTAGE && adapt));
    end
  endtask

  // SWEEPS
  // Every soft value on both axes in every constellation and mode, first without rotation, where
  // the 6-bit error shows the unrotated error exactly up to its saturation, then at random phases.
  initial begin
    int cosine;
    int sine;
    real angle;

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int order = 0; order < 4; order++) begin
      for (int mode = 0; mode < 4; mode++) begin
        for (int value = -512; value < 512; value++)
          run_symbol(2'(mode), 2'(order), value, -1 - value, 2047, 0);
      end
    end

    for (int order = 0; order < 4; order++) begin
      for (int mode = 1; mode < 4; mode++) begin
        for (int count = 0; count < 512; count++) begin
          angle = 6.283185307179586 * real'($urandom_range(1023)) / 1024.0;
          cosine = int'($floor(2047.0 * $cos(angle) + 0.5));
          sine = int'($floor(2047.0 * $sin(angle) + 0.5));
          run_symbol(2'(mode), 2'(order), int'($urandom_range(1023)) - 512, int'($urandom_range(1023)) - 512,
                     cosine, sine);
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

`ifdef SHARED_ROTATION
  // FILTER OUTPUT
  // The derotator's filter inputs change every cycle, so that a rotation that reads them in place
  // of the error cannot pass. This block must stay below the sweep, because the simulator seeds
  // each process's random numbers in the order of declaration, and the sweep then draws the same
  // symbols and phases as in the base run.
  always @(posedge clk) begin
    y_i <= {y_i[26:0], y_i[27] ^ y_i[24]};
    y_q <= {y_q[26:0], y_q[27] ^ y_q[24]};
  end
`endif

endmodule
