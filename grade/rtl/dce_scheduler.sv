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
  output logic       fresh,
  output logic       cadence_err
);

  logic       ref_strobe;
  logic [5:0] history;      // reference strobes of the last six cycles, newest in bit 0
  logic [1:0] start_count;  // cycles left before RUN after a lock
  logic       hunting;
  logic       lock;
  logic       enter_run;
  logic       slot_end;
  logic       slot_run_next;
  logic       outage;
  logic [2:0] gap0;
  logic [2:0] gap1;
  logic       miss0;
  logic       miss1;

  // LOCK SEARCH
  assign ref_strobe = ref_branch ? strobe1 : strobe0;
  assign hunting    = !slot_run && (start_count == 2'd0);
  assign lock       = hunting && ref_strobe && history[2] && history[5];
  assign enter_run  = start_count == 2'd1;

  // Only strobes seen while hunting count towards a lock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (hunting) begin
      history <= {history[4:0], ref_strobe};
    end else begin
      history <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (lock) begin
      start_count <= 2'd3;
    end else if (start_count != 2'd0) begin
      start_count <= start_count - 2'd1;
    end
  end

  // SLOT COUNTER
  assign outage   = state == 2'd0;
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
  // An outage event in the cycle that enters RUN clears the flag, because the lock was made on
  // the settings that the event replaces.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (outage_event) begin
      fresh <= 1'b0;
    end else if (enter_run) begin
      fresh <= 1'b1;
    end
  end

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
