// Derotator, slicer and phase detector cut out of both carrier loops and fed from the miter.
module dce_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic [27:0] y_i,
  input  logic [27:0] y_q,
  input  logic [11:0] cs,
  input  logic [11:0] sn,
  output logic [9:0]  z_i,
  output logic [9:0]  z_q
);

  assign z_i = loop_filter_miter.cut_z_i;
  assign z_q = loop_filter_miter.cut_z_q;

endmodule

module dce_slicer (
  input  logic [1:0] qam,
  input  logic [9:0] z_i,
  input  logic [9:0] z_q,
  output logic [9:0] d_i,
  output logic [9:0] d_q
);

  assign d_i = loop_filter_miter.cut_d_i;
  assign d_q = loop_filter_miter.cut_d_q;

endmodule

module dce_phase_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_ph,
  input  logic [1:0]  mode_c,
  input  logic [1:0]  qam,
  input  logic [9:0]  z_i,
  input  logic [9:0]  z_q,
  input  logic [9:0]  d_i,
  input  logic [9:0]  d_q,
  output logic [19:0] pe
);

  assign pe = loop_filter_miter.cut_pe;

endmodule
