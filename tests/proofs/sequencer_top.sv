// Mode sequencer with its dwell count brought out.
module sequencer_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic        slot_run,
  input  logic        fresh,
  input  logic        adapt,
  input  logic        shape_load,
  input  logic        filled,
  input  logic        cadence_err,
  input  logic        restart,
  input  logic [15:0] disp,
  input  logic [15:0] mse,
  input  logic [15:0] disp_thr,
  input  logic [15:0] dwell,
  input  logic [15:0] mse_lock,
  input  logic [15:0] mse_loss,
  output logic [1:0]  state,
  output logic [1:0]  mode_c,
  output logic [15:0] dwell_count
);

  dce_sequencer u_seq (.*);

  assign dwell_count = u_seq.dwell_count;

endmodule
