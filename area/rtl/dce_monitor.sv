// Convergence monitors: dispersion, decision error, tap energy and main tap, fault flags.
module dce_monitor #(
  parameter int NTAPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slot_ph,
  input  logic [1:0]  state,
  input  logic [1:0]  mode_c,
  input  logic [1:0]  qam,
  input  logic [9:0]  z_i,
  input  logic [9:0]  z_q,
  input  logic [6:0]  edd_i,
  input  logic [6:0]  edd_q,
  input  logic [3:0]  init_main,
  input  logic [15:0] collapse_thr,
  output logic [4:0]  mon_sel,
  input  logic [11:0] mon_cr,
  input  logic [11:0] mon_ci,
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

  localparam logic [1:0] OUTAGE = 2'd0;
  localparam logic [4:0] SCAN_LAST = 5'(2 * NTAPS - 1);
  localparam logic [4:0] PUBLISH0 = 5'(NTAPS + 1);
  localparam logic [4:0] PUBLISH1 = 5'd1;
  localparam logic [4:0] FLAGS = 5'(NTAPS + 2);

  // INSTANTANEOUS DISPERSION AND ERROR

  logic signed [9:0]  zr;
  logic signed [9:0]  zi;
  logic signed [19:0] zr_square;
  logic signed [19:0] zi_square;
  logic signed [19:0] modulus;
  logic signed [19:0] zr_dispersion;
  logic signed [19:0] zi_dispersion;
  logic [19:0]        dispersion_sum;
  logic signed [6:0]  eddr;
  logic signed [6:0]  eddi;
  logic signed [13:0] eddr_square;
  logic signed [13:0] eddi_square;
  logic [15:0]        disp_inst;
  logic [13:0]        mse_inst;

  assign zr = z_i;
  assign zi = z_q;
  assign eddr = edd_i;
  assign eddi = edd_q;

  always_comb begin
    case (qam)
      2'd0:    modulus = 20'sd65536;
      2'd1:    modulus = 20'sd134349;
      2'd2:    modulus = 20'sd151552;
      default: modulus = 20'sd155853;
    endcase
  end

  assign zr_square = zr * zr;
  assign zi_square = zi * zi;
  assign zr_dispersion = zr_square - modulus;
  assign zi_dispersion = zi_square - modulus;

  // Both magnitudes stay below 2**18, so the sum never needs the 16-bit
  // saturation after the shift.
  assign dispersion_sum = 20'(zr_dispersion < 0 ? -zr_dispersion : zr_dispersion)
                        + 20'(zi_dispersion < 0 ? -zi_dispersion : zi_dispersion);

  // The register takes every cycle and is read only at P+8, so it holds the
  // value formed in P+7 when it is used. It keeps the modulus of the qam
  // setting in P+7, which a register write can change for P+8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_inst <= '0;
    end else begin
      disp_inst <= 16'(dispersion_sum >> 4);
    end
  end

  // The decision-directed error loads at the end of P+6 and holds through
  // P+8, so its squares in P+8 are those of P+7 without a register.
  assign eddr_square = eddr * eddr;
  assign eddi_square = eddi * eddi;
  assign mse_inst = 14'(eddr_square) + 14'(eddi_square);

  // AVERAGES

  logic               average_enable;
  logic               average_clk;
  logic               outage;
  logic signed [16:0] disp_step;
  logic signed [18:0] mse_step;
  logic [15:0]        disp_next;
  logic [15:0]        mse_next;

  assign outage = state == OUTAGE;
  assign average_enable = outage || ((slot_ph == 3'd2) && (mode_c != OUTAGE));

  dce_clock_gate u_average_gate (
    .clk         (clk),
    .enable      (average_enable),
    .test_enable (scan_en),
    .gclk        (average_clk)
  );

  assign disp_step = $signed({1'b0, disp_inst}) - $signed({1'b0, disp});
  assign mse_step = $signed({1'b0, mse_inst, 4'b0}) - $signed({3'b0, mse});

  // The new average lies between the old one and the sample, so the sums are
  // cut to 16 bits without a saturation.
  assign disp_next = disp + 16'(disp_step >>> 5);
  assign mse_next = mse + 16'(mse_step >>> 5);

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp <= 16'hffff;
      mse  <= 16'hffff;
    end else if (outage) begin
      disp <= 16'hffff;
      mse  <= 16'hffff;
    end else begin
      disp <= disp_next;
      mse  <= mse_next;
    end
  end

  // TAP SCAN

  logic [4:0]         scan;
  logic [4:0]         scan_back;
  logic [3:0]         energy_tap;
  logic signed [11:0] scan_cr;
  logic signed [11:0] scan_ci;
  logic signed [23:0] cr_square;
  logic signed [23:0] ci_square;
  logic [23:0]        energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan <= '0;
    end else if (scan == SCAN_LAST) begin
      scan <= '0;
    end else begin
      scan <= scan + 5'd1;
    end
  end

  assign mon_sel = scan;

  // The coefficient pair arrives through the array's select tree, so it is
  // registered before the squarer and squared in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_cr <= '0;
      scan_ci <= '0;
    end else begin
      scan_cr <= mon_cr;
      scan_ci <= mon_ci;
    end
  end

  assign cr_square = scan_cr * scan_cr;
  assign ci_square = scan_ci * scan_ci;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else begin
      energy <= 24'(cr_square) + 24'(ci_square);
    end
  end

  // Tap index of the energy register, read two counts back
  always_comb begin
    if (scan < 5'd2) begin
      scan_back = scan + SCAN_LAST - 5'd1;
    end else begin
      scan_back = scan - 5'd2;
    end
    if (scan_back >= 5'(NTAPS)) begin
      energy_tap = 4'(scan_back - 5'(NTAPS));
    end else begin
      energy_tap = 4'(scan_back);
    end
  end

  // ENERGY SUM AND MAIN TAP

  logic        first;
  logic        larger;
  logic [27:0] energy_sum;
  logic [27:0] energy_sum_next;
  logic [23:0] energy_max;
  logic [23:0] energy_max_next;
  logic [3:0]  main_tap;
  logic [3:0]  main_tap_next;

  assign first = energy_tap == 4'd0;
  assign larger = energy > energy_max;
  assign energy_sum_next = first ? 28'(energy) : energy_sum + 28'(energy);
  assign energy_max_next = (first || larger) ? energy : energy_max;

  always_comb begin
    if (first) begin
      main_tap_next = 4'd0;
    end else if (larger) begin
      main_tap_next = energy_tap;
    end else begin
      main_tap_next = main_tap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_sum <= '0;
      energy_max <= '0;
      main_tap   <= '0;
    end else begin
      energy_sum <= energy_sum_next;
      energy_max <= energy_max_next;
      main_tap   <= main_tap_next;
    end
  end

  // Publish from the sum's next value, two cycles after the last tap was read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy0 <= '0;
      main0   <= '0;
    end else if (scan == PUBLISH0) begin
      energy0 <= energy_sum_next;
      main0   <= main_tap_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy1 <= '0;
      main1   <= '0;
    end else if (scan == PUBLISH1) begin
      energy1 <= energy_sum_next;
      main1   <= main_tap_next;
    end
  end

  // FAULT FLAGS

  logic [3:0] main_distance;
  logic [3:0] offset0;
  logic [3:0] offset1;
  logic       apart;

  assign main_distance = main0 > main1 ? main0 - main1 : main1 - main0;
  assign offset0 = main0 > init_main ? main0 - init_main : init_main - main0;
  assign offset1 = main1 > init_main ? main1 - init_main : init_main - main1;
  assign apart = main_distance >= 4'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collapse <= '0;
      slip     <= '0;
    end else if (scan == FLAGS) begin
      collapse[0] <= energy0[27:12] < collapse_thr;
      collapse[1] <= energy1[27:12] < collapse_thr;
      slip[0]     <= apart && (offset0 >= offset1);
      slip[1]     <= apart && (offset1 >= offset0);
    end
  end

  assign fault = collapse | slip;

endmodule
