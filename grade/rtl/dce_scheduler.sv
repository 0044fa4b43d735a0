// Symbol framing: slot counter locked to the reference branch, and the cadence check.
module dce_scheduler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       strobe0,
  input  logic       strobe1,
  input  logic       ref_branch,    // 1: branch 1 is the reference
  input  logic [1:0] state,         // sequencer state, 0 is OUTAGE
  input  logic       outage_event,  // restart or cadence event, clears fresh
  output logic       slot_run,
  output logic [2:0] slot_ph,
  output logic [2:0] slot_ph_next,  // ph of the next cycle
  output logic       shift,
  output logic       fresh,         // low already in the cycle of a strobe error that drops the lock
  output logic       cadence_err
);

  logic       ref_strobe;
  logic [5:0] history;      // reference strobes of the last six cycles, newest in bit 0
  logic [1:0] start_count;  // cycles left before RUN after a lock
  logic       hunting;
  logic       candidate;
  logic       lock;
  logic       pending;      // a lock counts down to RUN or waits in RUN for the end of OUTAGE
  logic       lock_miss;
  logic       drop;
  logic       enter_run;
  logic       fresh_flag;
  logic       slot_end;
  logic       slot_run_next;
  logic       outage;
  logic [2:0] gap0;
  logic [2:0] gap1;
  logic       miss0;
  logic       miss1;

  // LOCK SEARCH
  assign ref_strobe = ref_branch ? strobe1 : strobe0;
  assign outage     = state == 2'd0;
  assign hunting    = !slot_run && (start_count == 2'd0);
  assign candidate  = hunting && ref_strobe && history[2] && history[5];
  assign pending    = (start_count != 2'd0) || (slot_run && outage);

  // A strobe error of either branch from the lock to the end of OUTAGE, or an outage event before
  // RUN, drops the lock, so that the counter locks again on the phase that the strobes now have.
  assign lock_miss = (miss0 || miss1) && (candidate || pending);
  assign drop      = outage_event || lock_miss;
  assign lock      = candidate && !drop;
  assign enter_run = (start_count == 2'd1) && !drop;

  // Only strobes seen while hunting, and since the last drop, count towards a lock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (hunting && !drop) begin
      history <= {history[4:0], ref_strobe};
    end else begin
      history <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (drop) begin
      start_count <= '0;
    end else if (lock) begin
      start_count <= 2'd3;
    end else if (start_count != 2'd0) begin
      start_count <= start_count - 2'd1;
    end
  end

  // SLOT COUNTER
  assign slot_end = slot_run && (slot_ph == 3'd5);

  // The next phase also leaves the unit, so that the filter array registers its own decode of it.
  always_comb begin
    slot_run_next = slot_run;
    slot_ph_next  = slot_ph;
    if (enter_run) begin
      slot_run_next = 1'b1;
      slot_ph_next  = '0;
    end else if (slot_end) begin
      slot_run_next = !(outage && !fresh);
      slot_ph_next  = '0;
    end else if (slot_run) begin
      slot_ph_next  = slot_ph + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_run <= 1'b0;
      slot_ph  <= '0;
    end else begin
      slot_run <= slot_run_next;
      slot_ph  <= slot_ph_next;
    end
  end

  assign shift = slot_run && ((slot_ph == 3'd2) || (slot_ph == 3'd5));

  // FRESH LOCK
  // A strobe error clears fresh in its own cycle too, because an error in the last cycle of OUTAGE
  // must stop the move to BLIND at the end of that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_flag <= 1'b0;
    end else if (drop) begin
      fresh_flag <= 1'b0;
    end else if (enter_run) begin
      fresh_flag <= 1'b1;
    end
  end

  assign fresh = fresh_flag && !lock_miss;

  // CADENCE CHECK
  // The gap counters start saturated. A branch cannot fill its buffer without a strobe, so the
  // state leaves OUTAGE only after both counters have seen one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap0 <= 3'd7;
      gap1 <= 3'd7;
    end else begin
      if (strobe0) begin
        gap0 <= 3'd1;
      end else if (gap0 != 3'd7) begin
        gap0 <= gap0 + 3'd1;
      end
      if (strobe1) begin
        gap1 <= 3'd1;
      end else if (gap1 != 3'd7) begin
        gap1 <= gap1 + 3'd1;
      end
    end
  end

  assign miss0 = strobe0 ? (gap0 != 3'd3) : (gap0 == 3'd3);
  assign miss1 = strobe1 ? (gap1 != 3'd3) : (gap1 == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence_err <= 1'b0;
    end else begin
      cadence_err <= slot_run && !outage && (miss0 || miss1);
    end
  end

endmodule
