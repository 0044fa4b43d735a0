`timescale 1ns/1ps
module control_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #6.6665 clk = ~clk;
  always #12.5 pclk = ~pclk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at time %0t: %s", $time, message);
    end
  endtask

  // SCHEDULER

  localparam logic [1:0] OUTAGE = 2'd0;
  localparam logic [1:0] BLIND  = 2'd1;

  logic       sched_rst_n = 1'b0;
  logic       strobe0 = 1'b0;
  logic       strobe1 = 1'b0;
  logic       ref_branch = 1'b0;
  logic [1:0] sched_state = OUTAGE;
  logic       outage_event = 1'b0;
  logic       slot_run;
  logic [2:0] slot_ph;
  logic       shift;
  logic       fresh;
  logic       cadence_err;

  dce_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (sched_rst_n),
    .strobe0      (strobe0),
    .strobe1      (strobe1),
    .ref_branch   (ref_branch),
    .state        (sched_state),
    .outage_event (outage_event),
    .slot_run     (slot_run),
    .slot_ph      (slot_ph),
    .shift        (shift),
    .fresh        (fresh),
    .cadence_err  (cadence_err)
  );

  localparam int PATTERN_LENGTH = 40;
  localparam int NO_EVENT = -1;

  function automatic bit [PATTERN_LENGTH-1:0] every_third(input int first, input int last);
    every_third = '0;
    for (int k = first; k <= last && k < PATTERN_LENGTH; k += 3)
      every_third[k] = 1'b1;
  endfunction

  // Strobe bit k is the registered strobe in cycle k, counted from the first cycle after reset.
  // The state is OUTAGE before leave_cycle and BLIND from it on, and an outage event in
  // event_cycle returns it to OUTAGE from the next cycle. The expected slot counter, fresh and
  // cadence_err are worked out cycle by cycle from the stimulus alone, by the bench's own model of
  // the lock, the dropped lock and the cadence check.
  task automatic run_lock(input string name, input bit reference, input bit [PATTERN_LENGTH-1:0] pattern,
                          input bit [PATTERN_LENGTH-1:0] other, input int leave_cycle, input int event_cycle);
    bit [PATTERN_LENGTH-1:0] strobes [2];
    int    last_strobe [2];
    int    gap;
    bit    error;
    bit    in_outage;
    bit    candidate;
    bit    window;
    bit    dropped;
    int    lock_cycle;
    int    count_from;
    bit    running;
    int    phase;
    bit    fresh_set;
    bit    expect_fresh;
    bit    expect_cadence;
    string outcome;
    int    entries;

    strobes[reference]  = pattern;
    strobes[!reference] = other;
    last_strobe[0] = -1;
    last_strobe[1] = -1;
    lock_cycle = -1;
    count_from = 0;
    running = 1'b0;
    phase = 0;
    fresh_set = 1'b0;
    expect_cadence = 1'b0;
    outcome = "";
    entries = 0;

    // reset
    @(posedge clk);
    #1;
    sched_rst_n = 1'b0;
    ref_branch = reference;
    strobe0 = 1'b0;
    strobe1 = 1'b0;
    sched_state = OUTAGE;
    outage_event = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    sched_rst_n = 1'b1;

    for (int k = 0; k < PATTERN_LENGTH; k++) begin

      // stimulus
      in_outage = (k < leave_cycle) || (event_cycle != NO_EVENT && k > event_cycle);
      strobe0 = strobes[0][k];
      strobe1 = strobes[1][k];
      sched_state = in_outage ? OUTAGE : BLIND;
      outage_event = k == event_cycle;

      // cadence check
      error = 1'b0;
      for (int b = 0; b < 2; b++) begin
        gap = (last_strobe[b] < 0 || k - last_strobe[b] > 7) ? 7 : k - last_strobe[b];
        if (strobes[b][k] ? gap != 3 : gap == 3)
          error = 1'b1;
      end

      // lock and its window
      candidate = !running && lock_cycle < 0 && k - 6 >= count_from && strobes[reference][k]
                  && strobes[reference][k-3] && strobes[reference][k-6];
      window = candidate || lock_cycle >= 0 || (running && in_outage);
      dropped = window && error;
      expect_fresh = fresh_set && !dropped;

      // compare
      #1;
      check(slot_run == running && (!running || slot_ph == 3'(phase)),
            $sformatf("%s: cycle %0d run %0b ph %0d, expected run %0b ph %0d", name, k, slot_run, slot_ph,
                      running, phase));
      check(fresh == expect_fresh,
            $sformatf("%s: cycle %0d fresh %0b, expected %0b", name, k, fresh, expect_fresh));
      check(cadence_err == expect_cadence,
            $sformatf("%s: cycle %0d cadence_err %0b, expected %0b", name, k, cadence_err, expect_cadence));

      // next cycle
      expect_cadence = running && !in_outage && error;
      if (dropped || k == event_cycle)
        fresh_set = 1'b0;
      if (!running && (dropped || k == event_cycle)) begin
        lock_cycle = -1;
        count_from = k + 1;
      end else if (candidate) begin
        lock_cycle = k;
      end else if (lock_cycle >= 0 && k == lock_cycle + 3) begin
        lock_cycle = -1;
        running = 1'b1;
        phase = 0;
        fresh_set = 1'b1;
        outcome = {outcome, (entries == 0) ? "" : " and ", $sformatf("%0d", k + 1)};
        entries++;
      end else if (running && phase == 5) begin
        phase = 0;
        if (in_outage && !expect_fresh) begin
          running = 1'b0;
          count_from = k + 1;
        end
      end else if (running) begin
        phase++;
      end
      if (k == event_cycle)
        count_from = k + 1;
      for (int b = 0; b < 2; b++) begin
        if (strobes[b][k])
          last_strobe[b] = k;
      end

      @(posedge clk);
      #1;
    end

    if (entries == 0)
      $display("%s: no RUN within %0d cycles", name, PATTERN_LENGTH);
    else
      $display("%s: RUN with ph 0 from cycle%s %s", name, (entries > 1) ? "s" : "", outcome);
    strobe0 = 1'b0;
    strobe1 = 1'b0;
    sched_state = OUTAGE;
    outage_event = 1'b0;
  endtask

  // RESET SYNCHRONIZER

  logic reset_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset_out_n;

  dce_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_in_n  (reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (reset_out_n)
  );

  task automatic run_reset_sync();

    // Functional mode: asynchronous assertion, release on the second pclk edge
    test_mode = 1'b0;
    reset_in_n = 1'b0;
    repeat (4) @(posedge pclk);
    #3;
    check(!reset_out_n, "functional mode: reset not asserted");
    reset_in_n = 1'b1;
    @(posedge pclk);
    #1;
    check(!reset_out_n, "functional mode: reset released on the first pclk edge");
    @(posedge pclk);
    #1;
    check(reset_out_n, "functional mode: reset not released on the second pclk edge");
    repeat (2) @(posedge pclk);
    #3;
    reset_in_n = 1'b0;
    #1;
    check(!reset_out_n, "functional mode: reset not asserted before a pclk edge");
    repeat (4) @(posedge pclk);
    #1;
    reset_in_n = 1'b1;
    repeat (3) @(posedge pclk);
    #1;
    check(reset_out_n, "functional mode: reset not released after three pclk edges");

    // Test mode: the port drives the reset directly, between and across pclk edges
    test_mode = 1'b1;
    #1;
    check(reset_out_n, "test mode: reset asserted with the port high");
    reset_in_n = 1'b0;
    #1;
    check(!reset_out_n, "test mode: reset not asserted at once by the port");
    repeat (4) @(posedge pclk);
    #1;
    check(!reset_out_n, "test mode: reset not held by the port over pclk edges");
    reset_in_n = 1'b1;
    #1;
    check(reset_out_n, "test mode: reset not released at once by the port");
    @(posedge pclk);
    #3;
    reset_in_n = 1'b0;
    #1;
    check(!reset_out_n, "test mode: reset not asserted in mid-cycle");

    // Leaving test mode while the port is low keeps the reset asserted
    test_mode = 1'b0;
    #1;
    check(!reset_out_n, "functional mode after test mode: reset not asserted");
    reset_in_n = 1'b1;
    repeat (2) @(posedge pclk);
    #1;
    check(reset_out_n, "functional mode after test mode: reset not released");
  endtask

  // SEQUENCE

  initial begin
    // scheduler lock
    run_lock("clean cadence", 1'b0, 40'h49_2492_4924, 40'h0, PATTERN_LENGTH, NO_EVENT);
    run_lock("clean cadence on branch 1", 1'b1, 40'h92_4924_9248, 40'h49_2492_4924, PATTERN_LENGTH, NO_EVENT);
    run_lock("late cadence after a lone strobe", 1'b0, 40'h24_9249_2001, 40'hff_ffff_ffff, PATTERN_LENGTH, NO_EVENT);
    run_lock("strobe every cycle", 1'b0, 40'hff_ffff_ffff, 40'h0, PATTERN_LENGTH, NO_EVENT);
    run_lock("strobe every cycle on branch 1", 1'b1, 40'hff_ffff_ffff, 40'h49_2492_4924, PATTERN_LENGTH, NO_EVENT);
    run_lock("two strobes in three cycles", 1'b0, 40'hdb_6db6_db6d, 40'h0, PATTERN_LENGTH, NO_EVENT);
    run_lock("two strobes in three cycles, shifted", 1'b0, 40'hb6_db6d_b6d8, 40'h0, PATTERN_LENGTH, NO_EVENT);
    run_lock("a lone reference strobe", 1'b0, 40'h00_0000_0010, 40'h0, PATTERN_LENGTH, NO_EVENT);
    run_lock("two reference strobes three cycles apart", 1'b0, 40'h00_0000_0090, 40'h0, PATTERN_LENGTH, NO_EVENT);
    run_lock("clean cadence on both branches", 1'b0, every_third(0, 39), every_third(1, 39), PATTERN_LENGTH,
             NO_EVENT);

    // lock dropped before RUN
    run_lock("branch 1 phase moves in the lock cycle", 1'b0, every_third(0, 39),
             every_third(1, 4) | every_third(6, 39), PATTERN_LENGTH, NO_EVENT);
    run_lock("extra strobe on branch 1 in the countdown", 1'b0, every_third(0, 39),
             every_third(1, 39) | (40'h1 << 8), PATTERN_LENGTH, NO_EVENT);
    run_lock("missing reference strobe in the last cycle before RUN", 1'b0,
             every_third(0, 39) & ~(40'h1 << 9), 40'h0, PATTERN_LENGTH, NO_EVENT);
    run_lock("outage event in the countdown", 1'b0, every_third(0, 39), 40'h0, PATTERN_LENGTH, 7);
    run_lock("outage event in the last cycle before RUN", 1'b0, every_third(0, 39), 40'h0, PATTERN_LENGTH, 9);

    // errors and events in RUN
    run_lock("outage event in RUN", 1'b0, every_third(0, 39), 40'h0, PATTERN_LENGTH, 12);
    run_lock("reference phase moves while RUN waits in OUTAGE", 1'b0, every_third(0, 15) | every_third(19, 39),
             40'h0, PATTERN_LENGTH, NO_EVENT);
    run_lock("reference phase moves in the last cycle of a slot", 1'b0, every_third(0, 12) | every_third(16, 39),
             40'h0, PATTERN_LENGTH, NO_EVENT);
    run_lock("reference phase moves after OUTAGE", 1'b0, every_third(0, 21) | every_third(23, 39), 40'h0, 16,
             NO_EVENT);

    // reset synchronizer
    run_reset_sync();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
