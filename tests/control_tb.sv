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

  logic       sched_rst_n = 1'b0;
  logic       strobe0 = 1'b0;
  logic       strobe1 = 1'b0;
  logic       ref_branch = 1'b0;
  logic       slot_run;
  logic [2:0] slot_ph;
  logic       shift;
  logic       fresh;
  logic       cadence_err;

  // The state stays at OUTAGE, so the first RUN is kept once a lock has made it fresh.
  dce_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (sched_rst_n),
    .strobe0      (strobe0),
    .strobe1      (strobe1),
    .ref_branch   (ref_branch),
    .state        (2'd0),
    .outage_event (1'b0),
    .slot_run     (slot_run),
    .slot_ph      (slot_ph),
    .shift        (shift),
    .fresh        (fresh),
    .cadence_err  (cadence_err)
  );

  localparam int PATTERN_LENGTH = 40;

  // Strobe bit k is the registered strobe in cycle k, counted from the first cycle after reset.
  // The lock falls in the first cycle c with strobes in c - 6, c - 3 and c, and RUN begins with
  // ph = 0 in cycle c + 4, whatever the strobes after the lock.
  task automatic run_lock(input string name, input bit reference, input bit [PATTERN_LENGTH-1:0] pattern,
                          input bit [PATTERN_LENGTH-1:0] other);
    int lock_cycle;
    int run_cycle;

    lock_cycle = -1;
    for (int c = 6; c < PATTERN_LENGTH; c++) begin
      if (lock_cycle < 0 && pattern[c] && pattern[c-3] && pattern[c-6])
        lock_cycle = c;
    end
    if (lock_cycle < 0) begin
      failed++;
      $display("FAIL: pattern %s has no lock", name);
      return;
    end
    run_cycle = lock_cycle + 4;

    // reset
    @(posedge clk);
    #1;
    sched_rst_n = 1'b0;
    ref_branch = reference;
    strobe0 = 1'b0;
    strobe1 = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    sched_rst_n = 1'b1;

    // strobes and slot counter
    for (int k = 0; k < PATTERN_LENGTH; k++) begin
      if (reference) begin
        strobe1 = pattern[k];
        strobe0 = other[k];
      end else begin
        strobe0 = pattern[k];
        strobe1 = other[k];
      end
      #1;
      if (k < run_cycle) begin
        check(!slot_run, $sformatf("%s: slot counter in RUN in cycle %0d, expected from cycle %0d",
                                   name, k, run_cycle));
      end else begin
        check(slot_run && slot_ph == 3'((k - run_cycle) % 6),
              $sformatf("%s: cycle %0d run %0b ph %0d, expected RUN with ph %0d", name, k, slot_run,
                        slot_ph, (k - run_cycle) % 6));
      end
      @(posedge clk);
      #1;
    end
    strobe0 = 1'b0;
    strobe1 = 1'b0;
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
    run_lock("clean cadence", 1'b0, 40'h49_2492_4924, 40'h0);
    run_lock("clean cadence on branch 1", 1'b1, 40'h92_4924_9248, 40'h49_2492_4924);
    run_lock("late cadence after a lone strobe", 1'b0, 40'h24_9249_2001, 40'hff_ffff_ffff);
    run_lock("strobe every cycle", 1'b0, 40'hff_ffff_ffff, 40'h0);
    run_lock("strobe every cycle on branch 1", 1'b1, 40'hff_ffff_ffff, 40'h49_2492_4924);
    run_lock("two strobes in three cycles", 1'b0, 40'hdb_6db6_db6d, 40'h0);
    run_lock("two strobes in three cycles, shifted", 1'b0, 40'hb6_db6d_b6d8, 40'h0);

    // reset synchronizer
    run_reset_sync();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
