// Soft-symbol output register.
module dce_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] slot_ph,
  input  logic       slot_run,
  input  logic [1:0] mode_c,
  input  logic [9:0] z_i,
  input  logic [9:0] z_q,
  input  logic [1:0] fault,
  output logic       sym_valid,
  output logic [9:0] sym_i,
  output logic [9:0] sym_q,
  output logic [1:0] sym_mode,
  output logic       sym_lock,
  output logic [1:0] sym_fault
);

  localparam logic [1:0] OUTAGE = 2'd0;
  localparam logic [1:0] DD2    = 2'd3;

  logic load;

  // LOAD AT P+6
  // The phase reads 0 while the slot counter is idle, so the load also needs
  // slot_run.
  assign load = slot_run && (slot_ph == 3'd0) && (mode_c != OUTAGE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= load;
    end
  end

  // SYMBOL REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_i     <= '0;
      sym_q     <= '0;
      sym_mode  <= '0;
      sym_lock  <= 1'b0;
      sym_fault <= '0;
    end else if (load) begin
      sym_i     <= z_i;
      sym_q     <= z_q;
      sym_mode  <= mode_c;
      sym_lock  <= mode_c == DD2;
      sym_fault <= fault;
    end
  end

endmodule
