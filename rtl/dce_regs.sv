// Register file and the core side of the APB handshake.
module dce_regs #(
  parameter int NTAPS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,
  // configuration
  output logic [1:0]  qam,
  output logic        restart,      // CTRL.restart or SKEW written in this cycle
  output logic        skew_write,   // SKEW written in this cycle, clears the fill counts
  output logic [10:0] skew,
  output logic        ref_branch,
  output logic [9:0]  delay0,
  output logic [9:0]  delay1,
  output logic [3:0]  mu_blind,
  output logic [3:0]  mu_dd,
  output logic [4:0]  kp1,
  output logic [4:0]  ki1,
  output logic [4:0]  kp2,
  output logic [4:0]  ki2,
  output logic [3:0]  init_main,
  output logic [11:0] init_coef,
  output logic [3:0]  start_main,   // INIT as it stands from the next cycle
  output logic [11:0] start_coef,
  output logic [15:0] disp_thr,
  output logic [15:0] dwell,
  output logic [15:0] mse_lock,
  output logic [15:0] mse_loss,
  output logic [15:0] collapse_thr,
  // status
  input  logic [1:0]  state,
  input  logic        slot_run,
  input  logic        filled,
  input  logic [1:0]  fault,
  input  logic [1:0]  collapse,
  input  logic [1:0]  slip,
  input  logic        cadence_err,
  input  logic [15:0] disp,
  input  logic [15:0] mse,
  input  logic [27:0] energy0,
  input  logic [27:0] energy1,
  input  logic [3:0]  main0,
  input  logic [3:0]  main1,
  input  logic [23:0] theta,
  input  logic [23:0] freq,
  output logic [5:0]  reg_sel,
  input  logic [19:0] reg_tap
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_CTRL     = 10'h001;
  localparam logic [9:0] ADDR_SKEW     = 10'h002;
  localparam logic [9:0] ADDR_STEP     = 10'h003;
  localparam logic [9:0] ADDR_LOOP     = 10'h004;
  localparam logic [9:0] ADDR_INIT     = 10'h005;
  localparam logic [9:0] ADDR_HANDOVER = 10'h006;
  localparam logic [9:0] ADDR_LOCK     = 10'h007;
  localparam logic [9:0] ADDR_FAULT    = 10'h008;
  localparam logic [9:0] ADDR_STATUS   = 10'h010;
  localparam logic [9:0] ADDR_CADENCE  = 10'h011;
  localparam logic [9:0] ADDR_DISP     = 10'h012;
  localparam logic [9:0] ADDR_MSE      = 10'h013;
  localparam logic [9:0] ADDR_ENERGY0  = 10'h014;
  localparam logic [9:0] ADDR_ENERGY1  = 10'h015;
  localparam logic [9:0] ADDR_MAINTAP  = 10'h016;
  localparam logic [9:0] ADDR_PHASE    = 10'h017;
  localparam logic [9:0] ADDR_FREQ     = 10'h018;
  localparam logic [9:0] ADDR_TAP_LAST = 10'(64 + 4 * NTAPS - 1);  // TAPI of the last tap

  logic        req_sync;
  logic        req_seen_low;
  logic        access;
  logic        write;
  logic        tap_hit;
  logic        mapped;
  logic [31:0] read_data;
  logic        config_clk;
  logic [15:0] cadence_count;
  logic [10:0] skew_next;
  logic [9:0]  skew_magnitude;

  // HANDSHAKE
  // The request synchronizer resets high, so only a low request that really came through it
  // counts as seen.
  dce_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // After a reset the request is taken only once it has been seen low, because a request that
  // was high across the reset belongs to a transfer that the bridge refuses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
    end else if (!req_sync) begin
      req_seen_low <= 1'b1;
    end
  end

  assign access = req_sync && !ack && req_seen_low;
  assign write  = access && req_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack     <= 1'b0;
      ack_err <= 1'b0;
    end else if (access) begin
      ack     <= 1'b1;
      ack_err <= !mapped;
    end else if (!req_sync) begin
      ack     <= 1'b0;
    end
  end

  // Read data hold without reset
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= read_data;
    end
  end

  // WRITE STROBES
  assign restart    = write && (((req_addr == ADDR_CTRL) && req_wdata[4]) || (req_addr == ADDR_SKEW));
  assign skew_write = write && (req_addr == ADDR_SKEW);

  // CONFIGURATION REGISTERS
  dce_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  // A skew of -1024 has no delay that fits the buffer and is stored as -1023.
  assign skew_next = (req_wdata[10:0] == 11'h400) ? 11'h401 : req_wdata[10:0];

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      qam          <= 2'd3;
      skew         <= 11'd0;
      mu_blind     <= 4'd6;
      mu_dd        <= 4'd8;
      kp1          <= 5'd1;
      ki1          <= 5'd7;
      kp2          <= 5'd3;
      ki2          <= 5'd10;
      init_main    <= 4'd5;
      init_coef    <= 12'd896;
      disp_thr     <= 16'd14000;
      dwell        <= 16'd300;
      mse_lock     <= 16'd1600;
      mse_loss     <= 16'd9600;
      collapse_thr <= 16'd8;
    end else if (write) begin
      case (req_addr)
        ADDR_CTRL: begin
          qam <= req_wdata[1:0];
        end
        ADDR_SKEW: begin
          skew <= skew_next;
        end
        ADDR_STEP: begin
          mu_blind <= req_wdata[3:0];
          mu_dd    <= req_wdata[11:8];
        end
        ADDR_LOOP: begin
          kp1 <= req_wdata[4:0];
          ki1 <= req_wdata[12:8];
          kp2 <= req_wdata[20:16];
          ki2 <= req_wdata[28:24];
        end
        ADDR_INIT: begin
          init_main <= req_wdata[3:0];
          init_coef <= req_wdata[27:16];
        end
        ADDR_HANDOVER: begin
          disp_thr <= req_wdata[15:0];
          dwell    <= req_wdata[31:16];
        end
        ADDR_LOCK: begin
          mse_lock <= req_wdata[15:0];
          mse_loss <= req_wdata[31:16];
        end
        ADDR_FAULT: begin
          collapse_thr <= req_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // START VALUES
  // The taps load their start values at the end of every OUTAGE cycle, so a write of INIT passes
  // its data straight to them and a write in the last OUTAGE cycle still takes effect.
  assign start_main = (write && (req_addr == ADDR_INIT)) ? req_wdata[3:0] : init_main;
  assign start_coef = (write && (req_addr == ADDR_INIT)) ? req_wdata[27:16] : init_coef;

  // BRANCH DELAYS
  assign ref_branch     = !skew[10];
  assign skew_magnitude = 10'd0 - skew[9:0];
  assign delay0         = skew[10] ? 10'd0 : skew[9:0];
  assign delay1         = skew[10] ? skew_magnitude : 10'd0;

  // CADENCE COUNT
  // A clear wins over an error counted in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence_count <= '0;
    end else if (write && (req_addr == ADDR_CADENCE)) begin
      cadence_count <= '0;
    end else if (cadence_err && (cadence_count != 16'hFFFF)) begin
      cadence_count <= cadence_count + 16'd1;
    end
  end

  // READ MUX
  // Tap t sits at word 64 + 2t (real) and 65 + 2t (imaginary), so the low address bits select it.
  assign reg_sel = req_addr[5:0];
  assign tap_hit = (req_addr[9:6] == 4'd1) && (req_addr <= ADDR_TAP_LAST);

  always_comb begin
    mapped    = 1'b1;
    read_data = 32'd0;
    case (req_addr)
      ADDR_ID:       read_data = 32'h0DCE_0001;
      ADDR_CTRL:     read_data = {30'd0, qam};
      ADDR_SKEW:     read_data = {21'd0, skew};
      ADDR_STEP:     read_data = {20'd0, mu_dd, 4'd0, mu_blind};
      ADDR_LOOP:     read_data = {3'd0, ki2, 3'd0, kp2, 3'd0, ki1, 3'd0, kp1};
      ADDR_INIT:     read_data = {4'd0, init_coef, 12'd0, init_main};
      ADDR_HANDOVER: read_data = {dwell, disp_thr};
      ADDR_LOCK:     read_data = {mse_loss, mse_lock};
      ADDR_FAULT:    read_data = {16'd0, collapse_thr};
      ADDR_STATUS:   read_data = {22'd0, slip, collapse, fault, filled, slot_run, state};
      ADDR_CADENCE:  read_data = {16'd0, cadence_count};
      ADDR_DISP:     read_data = {16'd0, disp};
      ADDR_MSE:      read_data = {16'd0, mse};
      ADDR_ENERGY0:  read_data = {4'd0, energy0};
      ADDR_ENERGY1:  read_data = {4'd0, energy1};
      ADDR_MAINTAP:  read_data = {20'd0, main1, 4'd0, main0};
      ADDR_PHASE:    read_data = {8'd0, theta};
      ADDR_FREQ:     read_data = {8'd0, freq};
      default: begin
        mapped    = tap_hit;
        read_data = tap_hit ? {{12{reg_tap[19]}}, reg_tap} : 32'd0;
      end
    endcase
  end

endmodule
