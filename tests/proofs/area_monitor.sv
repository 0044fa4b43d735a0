// Monitor on the slot counter, with the decision-directed error of the base error unit.
module area_monitor_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        strobe0,
  input  logic        strobe1,
  input  logic        ref_branch,
  input  logic [1:0]  state,
  input  logic        outage_event,
  input  logic [1:0]  mode_c,
  input  logic       adapt,
  input  logic [1:0]  qam,
  input  logic [3:0]  mu_blind,
  input  logic [3:0]  mu_dd,
  input  logic [9:0]  z_i,
  input  logic [9:0]  z_q,
  input  logic [9:0]  d_i,
  input  logic [9:0]  d_q,
  input  logic [11:0] cs,
  input  logic [11:0] sn,
  input  logic [3:0]  init_main,
  input  logic [15:0] collapse_thr,
  input  logic [11:0] mon_cr,
  input  logic [11:0] mon_ci,
  output logic [2:0]  slot_ph,
  output logic        slot_run,
  output logic [6:0]  edd_i,
  output logic [6:0]  edd_q,
  output logic [4:0]  mon_sel,
  output logic [15:0] disp,
  output logic [15:0] mse,
  output logic [27:0] energy0,
  output logic [27:0] energy1,
  output logic [3:0]  main0,
  output logic [3:0]  main1,
  output logic [1:0]  collapse,
  output logic [1:0]  slip,
  output logic [1:0]  fault
);

  logic        shift;
  logic        fresh;
  logic        cadence_err;
  logic [23:0] err_i;
  logic [23:0] err_q;
  logic [15:0] upd_mu;
  logic [3:0]  upd_en;

  // SCHEDULER
  dce_scheduler u_sched (
    .clk          (clk),
    .rst_n        (rst_n),
    .strobe0      (strobe0),
    .strobe1      (strobe1),
    .ref_branch   (ref_branch),
    .state        (state),
    .outage_event (outage_event),
    .slot_run     (slot_run),
    .slot_ph      (slot_ph),
    .shift        (shift),
    .fresh        (fresh),
    .cadence_err  (cadence_err)
  );

  // DECISION-DIRECTED ERROR
  dce_error u_error (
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
    .cs       (cs),
    .sn       (sn),
    .edd_i    (edd_i),
    .edd_q    (edd_q),
    .err_i    (err_i),
    .err_q    (err_q),
    .upd_mu   (upd_mu),
    .upd_en   (upd_en)
  );

  // MONITORS
  dce_monitor #(
    .NTAPS (10)
  ) u_monitor (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_ph      (slot_ph),
    .state        (state),
    .mode_c       (mode_c),
    .qam          (qam),
    .z_i          (z_i),
    .z_q          (z_q),
    .edd_i        (edd_i),
    .edd_q        (edd_q),
    .init_main    (init_main),
    .collapse_thr (collapse_thr),
    .mon_sel      (mon_sel),
    .mon_cr       (mon_cr),
    .mon_ci       (mon_ci),
    .disp         (disp),
    .mse          (mse),
    .energy0      (energy0),
    .energy1      (energy1),
    .main0        (main0),
    .main1        (main1),
    .collapse     (collapse),
    .slip         (slip),
    .fault        (fault)
  );

endmodule
