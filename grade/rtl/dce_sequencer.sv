// Mode sequencer: OUTAGE, BLIND, DD1 and DD2.
module dce_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic        slot_run,
  input  logic        fresh,
  input  logic        adapt,         // in ph 3, from the start phase
  input  logic        shape_load,    // the start phase reloads the taps
  input  logic        filled,        // both buffers filled
  input  logic        cadence_err,
  input  logic        restart,       // CTRL.restart or SKEW write, in cycle W
  input  logic [15:0] disp,
  input  logic [15:0] mse,
  input  logic [15:0] disp_thr,
  input  logic [15:0] dwell,
  input  logic [15:0] mse_lock,
  input  logic [15:0] mse_loss,
  output logic [1:0]  state,
  output logic [1:0]  mode_c
);

  localparam logic [1:0] OUTAGE = 2'd0;
  localparam logic [1:0] BLIND  = 2'd1;
  localparam logic [1:0] DD1    = 2'd2;
  localparam logic [1:0] DD2    = 2'd3;

  logic [1:0]  mode_f;
  logic [1:0]  state_next;
  logic [15:0] dwell_count;
  logic [16:0] dwell_count_next;
  logic        compare;
  logic        condition;
  logic        loss;
  logic        dwell_done;
  logic        start;
  logic        outage_event;
  logic        leave;

  // COMPARISON AT P+9
  // Only a symbol sent in the current state counts, so the symbols still in
  // flight after a change of state are skipped.
  assign compare = (slot_ph == 3'd3) && (mode_c == state) && (mode_c != OUTAGE) && adapt;

  always_comb begin
    case (state)
      BLIND:   condition = disp < disp_thr;
      DD1:     condition = mse < mse_lock;
      default: condition = 1'b0;
    endcase
  end

  assign loss = ((state == DD1) || (state == DD2)) && (mse > mse_loss);
  assign dwell_count_next = {1'b0, dwell_count} + 17'd1;
  assign dwell_done = dwell_count_next >= {1'b0, dwell};
  assign start = slot_run && (slot_ph == 3'd5) && fresh && filled;
  assign outage_event = restart || cadence_err;
  assign leave = compare && (loss || (condition && dwell_done));

  // NEXT STATE
  always_comb begin
    state_next = state;
    if (outage_event) begin
      state_next = OUTAGE;
    end else if (state == OUTAGE) begin
      if (start) begin
        state_next = BLIND;
      end
    end else if (compare && loss) begin
      state_next = BLIND;
    end else if (compare && condition && dwell_done) begin
      state_next = state + 2'd1;
    end
  end

  // STATE AND DWELL COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OUTAGE;
    end else begin
      state <= state_next;
    end
  end

  // The count is zero throughout OUTAGE, since it clears on entry and counts only symbols of the
  // current state. The exit from OUTAGE therefore needs no clear of its own, which keeps the buffer
  // fill and the skew decode off the counter's input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_count <= '0;
    end else if (outage_event || leave || shape_load) begin
      dwell_count <= '0;
    end else if (compare) begin
      dwell_count <= condition ? dwell_count_next[15:0] : 16'd0;
    end
  end

  // SYMBOL MODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_f <= OUTAGE;
      mode_c <= OUTAGE;
    end else if (!slot_run) begin
      mode_f <= OUTAGE;
      mode_c <= OUTAGE;
    end else begin
      if (slot_ph == 3'd0) begin
        mode_f <= state;
      end
      if (slot_ph == 3'd3) begin
        mode_c <= mode_f;
      end
    end
  end

endmodule
