`timescale 1ns/1ps
module requests_tb;

  localparam int NTAPS = 10;
  localparam int TAPS  = 2 * NTAPS;
  localparam int SPAN  = 440;          // cycles of one case's strobe plan
  localparam int ATTEMPTS = 12;
  localparam int LATENCY = 12;

  localparam logic [1:0] OUTAGE = 2'd0;
  localparam logic [1:0] BLIND  = 2'd1;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] SKEW = 12'h008;
  localparam logic [11:0] INIT = 12'h014;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        rx0_valid = 1'b0;
  logic [9:0]  rx0_i = '0;
  logic [9:0]  rx0_q = '0;
  logic        rx1_valid = 1'b0;
  logic [9:0]  rx1_i = '0;
  logic [9:0]  rx1_q = '0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic        sym_valid;
  logic [9:0]  sym_i;
  logic [9:0]  sym_q;
  logic [1:0]  sym_mode;
  logic        sym_lock;
  logic [1:0]  sym_fault;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  always #6.6665 clk = ~clk;
  always #12.5 pclk = ~pclk;

  wren_dce dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .rx0_valid (rx0_valid),
    .rx0_i     (rx0_i),
    .rx0_q     (rx0_q),
    .rx1_valid (rx1_valid),
    .rx1_i     (rx1_i),
    .rx1_q     (rx1_q),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_mode  (sym_mode),
    .sym_lock  (sym_lock),
    .sym_fault (sym_fault),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // TAP PROBES
  logic [19:0] tap_real [TAPS];
  logic [19:0] tap_imag [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_probe
    assign tap_real[t] = dut.u_fir.g_tap[t].u_tap.wr;
    assign tap_imag[t] = dut.u_fir.g_tap[t].u_tap.wi;
  end

  // CHECKS
  int    passed = 0;
  int    failed = 0;
  string case_name;
  int    case_checks;
  int    case_failed;

  task automatic check(input bit condition, input string message);
    case_checks++;
    if (condition) begin
      passed++;
    end else begin
      failed++;
      case_failed++;
      if (case_failed <= 4)
        $display("FAIL %s: %s", case_name, message);
    end
  endtask

  // SAMPLES
  // With QPSK and a unity tap at position 0 every soft value lies within 4 of +-256 or is small,
  // where the multimodulus error rounds to zero, so the taps never move and each soft symbol is
  // exactly the sum of its two samples. Branch 0 gives the sign of each axis and branch 1 an
  // offset, so the indices of both samples can be told apart (branch 0 modulo 4, branch 1 modulo 49).
  bit constant_samples;

  function automatic int sample_i(int branch, int index);
    if (constant_samples)
      return 100;
    if (branch == 0)
      return index[0] ? -256 : 256;
    return index % 7 - 3;
  endfunction

  function automatic int sample_q(int branch, int index);
    if (constant_samples)
      return -60;
    if (branch == 0)
      return index[1] ? -256 : 256;
    return (index / 7) % 7 - 3;
  endfunction

  // Soft value of a sum of samples through one real coefficient, at phase zero
  function automatic int soft_value(int sum, int coef);
    longint value = (longint'(coef) * sum * 2047 + (longint'(1) << 20)) >>> 21;
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return int'(value);
  endfunction

  function automatic logic [19:0] start_real(int tap, int main, int coef);
    if (main < NTAPS && tap % NTAPS == main)
      return {12'(coef), 8'd0};
    return 20'd0;
  endfunction

  // STROBE PLAN AND RECORD
  // Plan index t counts cycles from the start of a case. Port strobes are driven for cycle t
  // at its opening edge, and the outputs are read at its closing edge.
  bit  running = 1'b0;
  int  now_t = 0;
  bit  plan [2][SPAN];
  int  sent_index [2][SPAN];
  int  sent [2];
  int  symbol_t [$];
  int  symbol_i [$];
  int  symbol_q [$];
  int  access_t;
  bit  ack_before;
  logic [1:0] state_at [SPAN];
  bit  run_at [SPAN];
  bit  taps_at_start [SPAN];
  int  tap2_at [SPAN];                 // coefficients of taps 2 and 5 of branch 0
  int  tap5_at [SPAN];
  int  main_tap;                       // start values that taps_at_start compares with
  int  main_coef;

  function automatic bit taps_match();
    for (int k = 0; k < TAPS; k++)
      if (tap_real[k] !== start_real(k, main_tap, main_coef) || tap_imag[k] !== 20'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    int next;

    if (running) begin
      if (sym_valid) begin
        symbol_t.push_back(now_t);
        symbol_i.push_back(int'($signed(sym_i)));
        symbol_q.push_back(int'($signed(sym_q)));
      end
      // The acknowledge rises at the end of the access cycle W.
      if (dut.ack && !ack_before && access_t < 0)
        access_t = now_t - 1;
      ack_before = dut.ack;
      if (now_t >= 0 && now_t < SPAN) begin
        state_at[now_t] = dut.state;
        run_at[now_t] = dut.slot_run;
        taps_at_start[now_t] = taps_match();
        tap2_at[now_t] = int'($signed(tap_real[2][19:8]));
        tap5_at[now_t] = int'($signed(tap_real[5][19:8]));
      end
    end

    next = now_t + 1;
    now_t <= next;
    if (running && next < SPAN && plan[0][next]) begin
      rx0_valid <= 1'b1;
      rx0_i <= 10'(sample_i(0, sent[0]));
      rx0_q <= 10'(sample_q(0, sent[0]));
      sent_index[0][next] = sent[0];
      sent[0]++;
    end else begin
      rx0_valid <= 1'b0;
    end
    if (running && next < SPAN && plan[1][next]) begin
      rx1_valid <= 1'b1;
      rx1_i <= 10'(sample_i(1, sent[1]));
      rx1_q <= 10'(sample_q(1, sent[1]));
      sent_index[1][next] = sent[1];
      sent[1]++;
    end else begin
      rx1_valid <= 1'b0;
    end
  end

  task automatic wait_until(int t);
    while (now_t < t) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Strobes every third cycle from first to last, inclusive
  task automatic plan_cadence(int branch, int first, int last);
    for (int t = first; t <= last && t < SPAN; t += 3)
      plan[branch][t] = 1'b1;
  endtask

  // APB
  bit apb_busy = 1'b0;

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;

    apb_busy = 1'b1;
    @(posedge pclk);
    paddr <= address;
    pwrite <= 1'b1;
    pwdata <= data;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (!pready && waited < 100);
    psel <= 1'b0;
    penable <= 1'b0;
    if (!pready || pslverr)
      check(1'b0, $sformatf("write of %h to %h not accepted", data, address));
    apb_busy = 1'b0;
  endtask

  // CASE SET-UP
  // Every attempt starts from a core and APB reset, which leaves the state in OUTAGE and the
  // slot counter in IDLE, and then writes the registers that the case needs.
  task automatic start_case(bit constants);
    running = 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    presetn <= 1'b0;
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (8) @(posedge pclk);

    constant_samples = constants;
    for (int b = 0; b < 2; b++) begin
      sent[b] = 0;
      for (int t = 0; t < SPAN; t++) begin
        plan[b][t] = 1'b0;
        sent_index[b][t] = -1;
      end
    end
    for (int t = 0; t < SPAN; t++) begin
      state_at[t] = OUTAGE;
      run_at[t] = 1'b0;
      taps_at_start[t] = 1'b0;
    end
    symbol_t.delete();
    symbol_i.delete();
    symbol_q.delete();
    access_t = -1;
    ack_before = 1'b0;
  endtask

  // The plan starts once the acknowledge of the set-up writes has dropped, so that only the
  // placed write's acknowledge can rise during it. The set-up ends on a pclk edge, so a few idle
  // cycles, one more for each attempt, give each attempt another phase of pclk against the plan.
  task automatic begin_plan(int attempt = 0);
    wait (!dut.ack);
    repeat (attempt + 1) @(posedge clk);
    #1;
    now_t = 0;
    running = 1'b1;
  endtask

  // Unity tap at position 0 and QPSK, as the sample encoding needs
  task automatic unity_setup(logic [10:0] skew);
    apb_write(CTRL, 32'h0000_0000);
    apb_write(INIT, {4'd0, 12'd1024, 12'd0, 4'd0});
    apb_write(SKEW, {21'd0, skew});
  endtask

  // ACCESS PLACEMENT
  // The access cycle W follows from the phase of pclk against clk, which the bench does not
  // set. The write is started at a pclk edge after cycle W - 5 + shift, and W is read from the
  // rise of the core's acknowledge. A case whose W misses its cycle is run again from reset with
  // the shift corrected, and only the run that places W exactly is judged.
  task automatic place_write(logic [11:0] address, logic [31:0] data, int target, int shift,
                             output int placed);
    int launch = target - 5 + shift;

    fork
      begin
        wait_until(launch);
        apb_write(address, data);
      end
    join_none
    while (access_t < 0 && now_t < target + 40) begin
      @(posedge clk);
      #1;
    end
    placed = access_t;
  endtask

  // A miss by one cycle comes from the pclk edge that the write found, which the next attempt's
  // phase moves, so only a larger miss moves the start of the write.
  function automatic int correction(int target, int placed);
    if (placed < 0)
      return -8;
    if (placed - target > 1 || placed - target < -1)
      return target - placed;
    return 0;
  endfunction

  task automatic end_attempt();
    wait (!apb_busy);
    running = 1'b0;
  endtask

  // SYMBOL CHECK
  // Each soft symbol after cycle from must leave LATENCY cycles after a strobe A of the reference
  // branch, and pair that sample with the other branch's sample from its latest strobe in A - 2
  // to A, delayed by that branch's skew. Cycles in messages count from R.
  task automatic check_symbols(int r, int from, int reference, int delay, int minimum);
    int other = 1 - reference;
    int count = 0;

    foreach (symbol_t[s]) begin
      int a = symbol_t[s] - LATENCY;
      int latest = -1;
      int index [2];
      int expected_i;
      int expected_q;

      if (symbol_t[s] <= from)
        continue;
      count++;
      if (a < 0 || !plan[reference][a]) begin
        check(1'b0, $sformatf("symbol in R + %0d: no strobe of branch %0d %0d cycles before", symbol_t[s] - r,
                              reference, LATENCY));
        continue;
      end
      check(1'b1, "latency");
      for (int t = a - 2; t <= a; t++)
        if (t >= 0 && plan[other][t])
          latest = t;
      if (latest < 0) begin
        check(1'b0, $sformatf("symbol in R + %0d: no strobe of branch %0d in R + %0d to R + %0d",
                              symbol_t[s] - r, other, a - 2 - r, a - r));
        continue;
      end
      index[reference] = sent_index[reference][a];
      index[other] = sent_index[other][latest] - delay;
      expected_i = soft_value(sample_i(0, index[0]) + sample_i(1, index[1]), 1024);
      expected_q = soft_value(sample_q(0, index[0]) + sample_q(1, index[1]), 1024);
      check(symbol_i[s] == expected_i && symbol_q[s] == expected_q,
            $sformatf("symbol in R + %0d (%0d, %0d), expected (%0d, %0d) from samples %0d and %0d",
                      symbol_t[s] - r, symbol_i[s], symbol_q[s], expected_i, expected_q, index[0], index[1]));
    end
    check(count >= minimum, $sformatf("%0d soft symbols after R + %0d, expected at least %0d", count, from - r,
                                      minimum));

    // cycles from the latest reference strobe, for the log
    for (int gap = 11; gap <= 13; gap++) begin
      int seen = 0;

      foreach (symbol_t[s])
        if (symbol_t[s] > from && latest_strobe(reference, symbol_t[s] - 11) == symbol_t[s] - gap)
          seen++;
      if (seen > 0)
        $display("%s: %0d symbols %0d cycles after the latest strobe of branch %0d", case_name, seen, gap,
                 reference);
    end
  endtask

  // Latest planned strobe of a branch in the three cycles up to t
  function automatic int latest_strobe(int branch, int t);
    for (int k = t; k > t - 3 && k >= 0; k--)
      if (plan[branch][k])
        return k;
    return -1;
  endfunction

  task automatic open_case(string name);
    case_name = name;
    case_checks = 0;
    case_failed = 0;
  endtask

  task automatic close_case();
    $display("%s: %0d checks, %0d failed", case_name, case_checks, case_failed);
  endtask

  // SKEW WRITE WHILE A LOCK COUNTS DOWN
  // SKEW -2, branch 0 at R, R + 3, ... and branch 1 one cycle later. The lock is registered in
  // R + 7, and SKEW is written to +2 in W = R + offset.
  task automatic skew_during_lock(int offset);
    int r = 20;
    int shift = 0;
    int placed;

    open_case($sformatf("SKEW +2 written in R + %0d of a lock on branch 0", offset));
    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      start_case(1'b0);
      unity_setup(11'h7FE);
      plan_cadence(0, r, SPAN - 1);
      plan_cadence(1, r + 1, SPAN - 1);
      begin_plan(attempt);
      place_write(SKEW, 32'h0000_0002, r + offset, shift, placed);
      if (placed == r + offset) begin
        wait_until(r + 260);
        check_symbols(r, placed, 1, 2, 30);
        end_attempt();
        close_case();
        return;
      end
      end_attempt();
      $display("%s: access in R + %0d, run again", case_name, placed - r);
      shift += correction(r + offset, placed);
    end
    check(1'b0, "access cycle not placed");
    close_case();
  endtask

  // INIT WRITE IN OUTAGE
  // SKEW 0, both branches in the same cycles. Strobes run first so that the delay lines hold
  // samples, then stop, which sends the state to OUTAGE and the counter to IDLE. They return at
  // R, the state leaves OUTAGE at the end of R + 16, and INIT is written (main 2, coef 1500) in
  // W = R + offset. The first BLIND symbol's update reaches the taps in R + 28.
  task automatic init_in_outage(int offset);
    int r = 120;
    int shift = 0;
    int placed;

    open_case($sformatf("INIT written in R + %0d, OUTAGE ending with R + 16", offset));
    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      start_case(1'b1);
      for (int b = 0; b < 2; b++) begin
        plan_cadence(b, 0, 87);
        plan_cadence(b, r, SPAN - 1);
      end
      main_tap = 2;
      main_coef = 1500;
      begin_plan(attempt);
      place_write(INIT, {4'd0, 12'd1500, 12'd0, 4'd2}, r + offset, shift, placed);
      if (placed == r + offset) begin
        int first_symbol = -1;
        int wrong_cycle = -1;

        wait_until(r + 40);
        check(state_at[r - 1] == OUTAGE && !run_at[r - 1],
              "set-up: state not OUTAGE with the counter in IDLE in R - 1");
        check(state_at[r + 16] == OUTAGE && state_at[r + 17] == BLIND,
              "set-up: state not moving from OUTAGE to BLIND at the end of R + 16");
        for (int t = placed + 1; t < r + 28; t++)
          if (wrong_cycle < 0 && !taps_at_start[t])
            wrong_cycle = t;
        check(wrong_cycle < 0, $sformatf("taps not at main 2, coef 1500 in W + %0d (tap 2 %0d, tap 5 %0d)",
                                         wrong_cycle - placed, tap2_at[wrong_cycle], tap5_at[wrong_cycle]));

        foreach (symbol_t[s])
          if (first_symbol < 0 && symbol_t[s] > placed)
            first_symbol = s;
        if (first_symbol < 0) begin
          check(1'b0, "no soft symbol after W");
        end else begin
          int expected_i = soft_value(2 * sample_i(0, 0), 1500);
          int expected_q = soft_value(2 * sample_q(0, 0), 1500);
          check(symbol_i[first_symbol] == expected_i && symbol_q[first_symbol] == expected_q,
                $sformatf("first BLIND symbol (%0d, %0d) in R + %0d, expected (%0d, %0d)", symbol_i[first_symbol],
                          symbol_q[first_symbol], symbol_t[first_symbol] - r, expected_i, expected_q));
        end
        end_attempt();
        close_case();
        return;
      end
      end_attempt();
      $display("%s: access in R + %0d, run again", case_name, placed - r);
      shift += correction(r + offset, placed);
    end
    check(1'b0, "access cycle not placed");
    close_case();
  endtask

  // PHASE CHANGE WHILE THE COUNTER WAITS IN RUN
  // SKEW 60, both branches in the same cycles from R. The lock enters RUN in R + 11 and waits
  // there in OUTAGE until branch 0 is filled. About 30 cycles into RUN both branches pause and
  // return one cycle later in phase, with the first strobe after the pause in R + resume.
  task automatic phase_change_while_waiting(int resume);
    int r = 20;

    open_case($sformatf("SKEW 60, strobes pause after R + 39 and return in R + %0d", resume));
    start_case(1'b0);
    unity_setup(11'd60);
    for (int b = 0; b < 2; b++) begin
      plan_cadence(b, r, r + 39);
      plan_cadence(b, r + resume, SPAN - 1);
    end
    begin_plan();
    wait_until(SPAN - 1);
    check_symbols(r, r, 1, 60, 30);
    running = 1'b0;
    close_case();
  endtask

  // PHASE CHANGE BEFORE THE END OF OUTAGE
  // SKEW 0, both branches in the same cycles from R. The strobe due in cycle R + due comes in
  // R + due + move, and the cadence goes on from there.
  task automatic phase_change_before_blind(int due, int move);
    int r = 20;

    open_case($sformatf("SKEW 0, strobe due in R + %0d moved by %0d", due, move));
    start_case(1'b0);
    unity_setup(11'd0);
    for (int b = 0; b < 2; b++) begin
      plan_cadence(b, r, r + due - 3);
      plan_cadence(b, r + due + move, SPAN - 1);
    end
    begin_plan();
    wait_until(r + 240);
    check_symbols(r, r, 1, 0, 30);
    running = 1'b0;
    close_case();
  endtask

  // SEQUENCE
  initial begin
    // SKEW write between the lock and RUN
    for (int offset = 7; offset <= 9; offset++)
      skew_during_lock(offset);

    // INIT write in the last OUTAGE cycle, and in the one before, where the taps must also hold
    // the new values from W + 1
    init_in_outage(16);
    init_in_outage(15);

    // Strobe phase moves between the lock and the end of OUTAGE. The pause while the counter
    // waits is taken both as a gap of 7 cycles and as 7 cycles without a strobe from 30 cycles
    // into RUN.
    phase_change_while_waiting(46);
    phase_change_while_waiting(49);
    phase_change_before_blind(12, 1);
    phase_change_before_blind(12, -1);
    phase_change_before_blind(12, -2);
    phase_change_before_blind(15, -1);
    phase_change_before_blind(15, -2);

    // A SKEW write after RUN has begun, and a strobe moved after the end of OUTAGE
    skew_during_lock(12);
    phase_change_before_blind(30, 1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
