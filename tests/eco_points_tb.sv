module eco_points_tb;

  localparam int OUTAGE = 0;
  localparam int BLIND  = 1;
  localparam int DD1    = 2;
  localparam int DD2    = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [2:0]  slot_ph = 3'd0;
  logic [1:0]  mode_c = 2'd0;
  logic [1:0]  qam = 2'd3;
  logic [9:0]  z_i = '0;
  logic [9:0]  z_q = '0;
  logic [9:0]  d_i;
  logic [9:0]  d_q;
  logic [19:0] pe;

  dce_slicer u_slicer (
    .qam (qam),
    .z_i (z_i),
    .z_q (z_q),
    .d_i (d_i),
    .d_q (d_q)
  );

  dce_phase_detector u_detector (
    .clk     (clk),
    .rst_n   (rst_n),
    .slot_ph (slot_ph),
    .mode_c  (mode_c),
    .qam     (qam),
    .z_i     (z_i),
    .z_q     (z_q),
    .d_i     (d_i),
    .d_q     (d_q),
    .pe      (pe)
  );

  always #5 clk = ~clk;

  string  revision = "eco";
  bit     gated;                     // the revision gates DD1 to corner points
  longint passed = 0;
  longint failed = 0;
  int     reported = 0;
  longint expected = 0;              // pe written by the last detect cycle

  // SPECIFICATION FORMULAS
  function automatic longint rnd(longint v, int s);
    if (s <= 0)
      return v;
    return (v + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic int grid_shift(int order);
    return 8 - order;
  endfunction

  function automatic longint grid(int order);
    return longint'(1) <<< grid_shift(order);
  endfunction

  function automatic longint outer(int order);
    return 512 - grid(order);
  endfunction

  function automatic longint decision(longint v, int order);
    int k = grid_shift(order);
    return ((v >>> (k + 1)) <<< (k + 1)) + (longint'(1) <<< k);
  endfunction

  function automatic longint magnitude(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic longint base_error(int order, longint zr, longint zi);
    longint dr = decision(zr, order);
    longint di = decision(zi, order);
    return rnd(zi * dr - zr * di, 2 * (grid_shift(order) - 5));
  endfunction

  function automatic bit corner(int order, longint zr, longint zi);
    return magnitude(decision(zr, order)) == outer(order) && magnitude(decision(zi, order)) == outer(order);
  endfunction

  function automatic longint phase_error(int order, int mode, longint zr, longint zi);
    if (gated && mode == DD1 && !corner(order, zr, zi))
      return 0;
    return base_error(order, zr, zi);
  endfunction

  // soft value of a level plus an offset that keeps its decision
  function automatic longint near_level(int order, longint level);
    longint span = grid(order) - 1;
    longint offset = longint'($urandom_range(0, 2 * span)) - span;
    longint value = level + offset;
    if (value > 511)
      value = 511;
    if (value < -512)
      value = -512;
    return value;
  endfunction

  function automatic longint random_level(int order);
    int levels = 2 << order;
    return grid(order) * (2 * longint'($urandom_range(0, levels - 1)) - levels + 1);
  endfunction

  function automatic longint random_inner_level(int order);
    longint level;
    do
      level = random_level(order);
    while (magnitude(level) == outer(order));
    return level;
  endfunction

  function automatic longint random_sign();
    return $urandom_range(0, 1) ? 1 : -1;
  endfunction

  // CHECKS
  task automatic check(string what);
    if (pe !== 20'(expected)) begin
      if (reported < 10)
        $display("FAIL %s: qam %0d mode %0d z (%0d, %0d) d (%0d, %0d): pe %0d, expected %0d", what, qam, mode_c,
                 $signed(z_i), $signed(z_q), $signed(d_i), $signed(d_q), $signed(pe), expected);
      reported++;
      failed++;
    end else begin
      passed++;
    end
  endtask

  // One symbol through P + 6 and P + 7. The soft value changes at the start of
  // P + 6 and again after P + 7, so pe must be written from the values of P + 7
  // alone and hold on either side.
  task automatic symbol(int order, int mode, longint zr, longint zi);
    @(negedge clk);
    check("hold after P + 7");
    slot_ph = 3'd0;
    mode_c = 2'(mode);
    qam = 2'(order);
    z_i = 10'(zr);
    z_q = 10'(zi);

    @(negedge clk);
    check("hold in P + 6");
    slot_ph = 3'd1;

    @(negedge clk);
    expected = phase_error(order, mode, zr, zi);
    check("written in P + 7");
    slot_ph = 3'd2;
    z_i = 10'($urandom);
    z_q = 10'($urandom);
    qam = 2'($urandom);
    mode_c = 2'($urandom);
  endtask

  // a case that shows the gate only where the base error is not zero
  task automatic gated_symbol(int order, int mode, longint level_r, longint level_i);
    longint zr;
    longint zi;
    int     tries = 0;
    do begin
      zr = near_level(order, level_r);
      zi = near_level(order, level_i);
      tries++;
    end while (base_error(order, zr, zi) == 0 && tries < 100);
    if (base_error(order, zr, zi) == 0) begin
      $display("FAIL no soft value near (%0d, %0d) gives a base phase error", level_r, level_i);
      failed++;
    end
    symbol(order, mode, zr, zi);
  endtask

  // GROUPS
  int modes [4] = '{DD1, DD2, BLIND, OUTAGE};

  task automatic group_done(string name, longint first_check);
    $display("%-28s %0d checks, %0d failed so far", name, passed + failed - first_check, failed);
  endtask

  task automatic corner_points();
    longint first_check = passed + failed;
    for (int order = 0; order < 4; order++)
      foreach (modes[m])
        for (int quadrant = 0; quadrant < 4; quadrant++)
          for (int repeat_count = 0; repeat_count < 4; repeat_count++)
            gated_symbol(order, modes[m], (quadrant[0] ? -1 : 1) * outer(order),
                         (quadrant[1] ? -1 : 1) * outer(order));
    group_done("corner points", first_check);
  endtask

  // In QPSK one level in is the other corner, so the group starts at 16-QAM.
  task automatic one_level_in();
    longint first_check = passed + failed;
    for (int order = 1; order < 4; order++)
      foreach (modes[m])
        for (int quadrant = 0; quadrant < 4; quadrant++)
          for (int axes = 1; axes < 4; axes++) begin
            longint sign_r = quadrant[0] ? -1 : 1;
            longint sign_i = quadrant[1] ? -1 : 1;
            longint level_r = sign_r * (outer(order) - (axes[0] ? 2 * grid(order) : 0));
            longint level_i = sign_i * (outer(order) - (axes[1] ? 2 * grid(order) : 0));
            gated_symbol(order, modes[m], level_r, level_i);
          end
    group_done("one level in from a corner", first_check);
  endtask

  task automatic one_axis_at_top();
    longint first_check = passed + failed;
    for (int order = 1; order < 4; order++)
      foreach (modes[m])
        for (int i = 0; i < 16; i++) begin
          gated_symbol(order, modes[m], random_sign() * outer(order), random_inner_level(order));
          gated_symbol(order, modes[m], random_inner_level(order), random_sign() * outer(order));
        end
    group_done("one axis at the top level", first_check);
  endtask

  // Soft values between the outer level and the end of the 10-bit range.
  task automatic beyond_outer();
    longint first_check = passed + failed;
    longint edges [4] = '{511, -512, 0, 0};
    for (int order = 0; order < 4; order++)
      foreach (modes[m]) begin
        edges[2] = outer(order) + 1;
        edges[3] = -outer(order) - 1;
        foreach (edges[a])
          foreach (edges[b]) begin
            symbol(order, modes[m], edges[a], edges[b]);
            symbol(order, modes[m], edges[a], near_level(order, random_level(order)));
            symbol(order, modes[m], near_level(order, random_level(order)), edges[b]);
          end
      end
    group_done("beyond the outer level", first_check);
  endtask

  // CTRL.qam written between P + 6 and P + 7: the value of P + 7 sets both
  // the rounding and the outer level.
  task automatic qam_in_detect_cycle();
    longint first_check = passed + failed;
    longint zr;
    longint zi;
    for (int i = 0; i < 64; i++) begin
      int first = $urandom_range(0, 3);
      int order = $urandom_range(0, 3);
      int mode = modes[$urandom_range(0, 3)];
      zr = near_level(order, random_sign() * outer(order));
      zi = near_level(order, (i % 2 == 0) ? random_sign() * outer(order) : random_level(order));
      @(negedge clk);
      check("hold after P + 7");
      slot_ph = 3'd0;
      mode_c = 2'(mode);
      qam = 2'(first);
      z_i = 10'(zr);
      z_q = 10'(zi);
      @(negedge clk);
      check("hold in P + 6");
      slot_ph = 3'd1;
      qam = 2'(order);
      @(negedge clk);
      expected = phase_error(order, mode, zr, zi);
      check("qam of P + 7");
      slot_ph = 3'd2;
    end
    group_done("CTRL.qam written in P + 7", first_check);
  endtask

  task automatic random_symbols();
    longint first_check = passed + failed;
    for (int order = 0; order < 4; order++)
      foreach (modes[m])
        for (int i = 0; i < 400; i++)
          symbol(order, modes[m], longint'($signed(10'($urandom))), longint'($signed(10'($urandom))));
    group_done("random soft values", first_check);
  endtask

  // MAIN
  int seed = 1;

  initial begin
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (revision != "eco" && revision != "base") begin
      $display("unknown revision %s", revision);
      $display("0 passed, 1 failed");
      $finish;
    end
    gated = (revision == "eco");
    $display("revision %s seed %0d", revision, seed);

    #12;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    expected = 0;

    corner_points();
    one_level_in();
    one_axis_at_top();
    beyond_outer();
    qam_in_detect_cycle();
    random_symbols();
    @(negedge clk);
    check("hold at the end");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(10_000_000);
    $display("watchdog");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
