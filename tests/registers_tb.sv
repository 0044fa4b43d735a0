`timescale 1ns/1ps
module registers_tb;

  localparam int NTAPS = 10;
  localparam int TAPS  = 2 * NTAPS;

  localparam logic [1:0] OUTAGE = 2'd0;
  localparam logic [1:0] BLIND  = 2'd1;

  // REGISTER MAP
  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] CTRL     = 12'h004;
  localparam logic [11:0] SKEW     = 12'h008;
  localparam logic [11:0] INIT     = 12'h014;
  localparam logic [11:0] HANDOVER = 12'h018;
  localparam logic [11:0] STATUS   = 12'h040;
  localparam logic [11:0] CADENCE  = 12'h044;
  localparam logic [11:0] DISP     = 12'h048;
  localparam logic [11:0] MSE      = 12'h04C;
  localparam logic [11:0] TAP_BASE = 12'h100;

  localparam int WRITABLE = 8;

  logic [11:0] writable_address [WRITABLE] = '{12'h004, 12'h008, 12'h00C, 12'h010,
                                                12'h014, 12'h018, 12'h01C, 12'h020};
  logic [31:0] writable_mask    [WRITABLE] = '{32'h0000_0003, 32'h0000_07FF, 32'h0000_0F0F, 32'h1F1F_1F1F,
                                                32'h0FFF_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF};
  logic [31:0] writable_reset   [WRITABLE] = '{32'h0000_0003, 32'h0000_0000, 32'h0000_0806, 32'h0A03_0701,
                                                32'h0380_0005, 32'h012C_36B0, 32'h2580_0640, 32'h0000_0008};
  string       writable_name    [WRITABLE] = '{"CTRL", "SKEW", "STEP", "LOOP", "INIT", "HANDOVER", "LOCK",
                                                "FAULT"};

  logic [11:0] unmapped_address [6] = '{12'h024, 12'h03C, 12'h064, 12'h0FC, 12'h1A0, 12'hFFC};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        rx0_valid = 1'b0;
  logic [9:0]  rx0_i = '0;
  logic [9:0]  rx0_q = '0;
  logic        rx1_valid = 1'b0;
  logic [9:0]  rx1_i = '0;
  logic [9:0]  rx1_q = '0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic        sym_valid;
  logic [9:0]  sym_i;
  logic [9:0]  sym_q;
  logic [1:0]  sym_mode;
  logic        sym_lock;
  logic [1:0]  sym_fault;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always #6.6665 clk = ~clk;
  always #12.5 pclk = ~pclk;

  wren_dce dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .rx0_valid (rx0_valid),
    .rx0_i     (rx0_i),
    .rx0_q     (rx0_q),
    .rx1_valid (rx1_valid),
    .rx1_i     (rx1_i),
    .rx1_q     (rx1_q),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_mode  (sym_mode),
    .sym_lock  (sym_lock),
    .sym_fault (sym_fault),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // TAP PROBES
  logic [19:0] tap_real [TAPS];
  logic [19:0] tap_imag [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_probe
    assign tap_real[t] = dut.u_fir.g_tap[t].u_tap.wr;
    assign tap_imag[t] = dut.u_fir.g_tap[t].u_tap.wi;
  end

  // CHECKS
  task automatic check(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("MISMATCH %s: %h, expected %h", what, seen, expected);
    end
  endtask

  task automatic fail(string what);
    failed++;
    $display("FAIL %s", what);
  endtask

  // APB
  // The bus carries random data outside a transfer, so that only the setup cycle's values can be taken.
  task automatic apb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited = 0;

    @(posedge pclk);
    paddr <= address;
    pwrite <= write;
    pwdata <= data;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (!pready && waited < 100);
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    paddr <= 12'($urandom);
    pwrite <= 1'($urandom);
    pwdata <= $urandom;
    if (!pready)
      fail($sformatf("no pready for %h within 100 pclk cycles", address));
  endtask

  task automatic write_register(string what, logic [11:0] address, logic [31:0] data, logic error_expected = 1'b0);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(address, 1'b1, data, read_data, error);
    check({what, " write pslverr"}, 32'(error), 32'(error_expected));
  endtask

  task automatic expect_register(string what, logic [11:0] address, logic [31:0] expected,
                                 logic error_expected = 1'b0);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(address, 1'b0, 32'd0, read_data, error);
    check({what, " read pslverr"}, 32'(error), 32'(error_expected));
    check(what, read_data, expected);
  endtask

  // EXPECTED VALUES
  function automatic logic [31:0] stored(int index, logic [31:0] data);
    logic [31:0] value = data & writable_mask[index];
    if (writable_address[index] == SKEW && value == 32'h400)
      value = 32'h401;
    return value;
  endfunction

  function automatic logic [31:0] start_real(int tap, logic [3:0] main, logic [11:0] coef);
    if (main < NTAPS && tap % NTAPS == main)
      return {{12{coef[11]}}, coef, 8'd0};
    return 32'd0;
  endfunction

  // REGISTER PATTERNS
  // Each round writes every writable register, then reads them all, so that an address that
  // reaches the wrong register shows too. Register r takes the round's pattern rotated by r.
  logic [31:0] written [WRITABLE];

  task automatic pattern_round(string round, logic [31:0] pattern, bit random_data);
    for (int r = 0; r < WRITABLE; r++) begin
      written[r] = random_data ? $urandom : ((pattern << r) | (pattern >> (32 - r)));
      write_register($sformatf("%s %s", round, writable_name[r]), writable_address[r], written[r]);
    end
    for (int r = 0; r < WRITABLE; r++)
      expect_register($sformatf("%s %s %h", round, writable_name[r], written[r]), writable_address[r],
                      stored(r, written[r]));
  endtask

  task automatic register_access();
    int first = passed + failed;

    for (int r = 0; r < WRITABLE; r++)
      expect_register({writable_name[r], " reset"}, writable_address[r], writable_reset[r]);

    pattern_round("zeros", 32'h0000_0000, 1'b0);
    pattern_round("ones", 32'hFFFF_FFFF, 1'b0);
    pattern_round("fives", 32'h5555_5555, 1'b0);
    pattern_round("tens", 32'hAAAA_AAAA, 1'b0);
    for (int b = 0; b < 32; b++)
      pattern_round($sformatf("one %0d", b), 32'd1 << b, 1'b0);
    for (int b = 0; b < 32; b++)
      pattern_round($sformatf("zero %0d", b), ~(32'd1 << b), 1'b0);
    for (int n = 0; n < 16; n++)
      pattern_round($sformatf("random %0d", n), 32'd0, 1'b1);

    // Stored skew of -1024
    write_register("SKEW -1024", SKEW, 32'hFFFF_FC00);
    expect_register("SKEW -1024", SKEW, 32'h0000_0401);

    // Byte address bits ignored
    write_register("HANDOVER byte 3", HANDOVER + 12'd3, 32'h1234_5678);
    expect_register("HANDOVER byte 1", HANDOVER + 12'd1, 32'h1234_5678);

    // Read-only registers
    expect_register("ID", ID, 32'h0DCE_0001);
    write_register("ID", ID, 32'hFFFF_FFFF);
    expect_register("ID after write", ID, 32'h0DCE_0001);
    write_register("DISP", DISP, 32'h0000_1234);
    expect_register("DISP in OUTAGE", DISP, 32'h0000_FFFF);
    expect_register("MSE in OUTAGE", MSE, 32'h0000_FFFF);
    write_register("CADENCE", CADENCE, 32'hFFFF_FFFF);
    expect_register("CADENCE", CADENCE, 32'd0);
    write_register("TAPR 0", TAP_BASE, 32'h000F_FFFF);

    // No register behind these
    for (int r = 0; r < WRITABLE; r++) begin
      written[r] = $urandom;
      write_register({writable_name[r], " before unmapped writes"}, writable_address[r], written[r]);
    end
    foreach (unmapped_address[u]) begin
      write_register($sformatf("unmapped %h", unmapped_address[u]), unmapped_address[u], 32'hFFFF_FFFF, 1'b1);
      expect_register($sformatf("unmapped %h", unmapped_address[u]), unmapped_address[u], 32'd0, 1'b1);
    end
    for (int r = 0; r < WRITABLE; r++)
      expect_register({writable_name[r], " after unmapped writes"}, writable_address[r], stored(r, written[r]));

    for (int r = 0; r < WRITABLE; r++)
      write_register({writable_name[r], " reset value"}, writable_address[r], writable_reset[r]);
    $display("register access: %0d checks, %0d failed so far", passed + failed - first, failed);
  endtask

  // START VALUES
  // The state stays OUTAGE without samples, so every INIT write reloads the taps.
  task automatic expect_taps(string what, logic [3:0] main, logic [11:0] coef);
    for (int t = 0; t < TAPS; t++) begin
      expect_register($sformatf("%s TAPR %0d", what, t), TAP_BASE + 12'(8 * t), start_real(t, main, coef));
      expect_register($sformatf("%s TAPI %0d", what, t), TAP_BASE + 12'(8 * t + 4), 32'd0);
    end
  endtask

  task automatic start_values();
    int          first = passed + failed;
    logic [11:0] coef;

    expect_taps("INIT reset value", 4'd5, 12'd896);
    for (int main = 0; main < 16; main++) begin
      coef = 12'(main * 1237 + 601);
      write_register($sformatf("INIT main %0d", main), INIT, {4'hF, coef, 12'hFFF, 4'(main)});
      expect_register($sformatf("INIT main %0d", main), INIT, {4'h0, coef, 12'h000, 4'(main)});
      expect_taps($sformatf("main %0d", main), 4'(main), coef);
    end
    $display("start values: %0d checks, %0d failed so far", passed + failed - first, failed);
  endtask

  // SAMPLES
  // Branch 0 strobes one cycle after branch 1, with random samples that make the taps adapt.
  bit samples_on = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rx1_valid <= samples_on && (cycle % 3 == 0);
    rx0_valid <= samples_on && (cycle % 3 == 1);
    rx0_i <= 10'($urandom);
    rx0_q <= 10'($urandom);
    rx1_i <= 10'($urandom);
    rx1_q <= 10'($urandom);
  end

  // RESTART WATCH
  // The strobes stop once the restart has sent the state to OUTAGE, so that it stays there for the
  // reads. Taps are checked in every cycle that follows an OUTAGE cycle.
  bit          watching = 1'b0;
  bit          outage_before = 1'b0;
  int          outage_checks = 0;
  logic [3:0]  watch_main;
  logic [11:0] watch_coef;

  always @(negedge clk) begin
    if (watching) begin
      if (outage_before) begin
        outage_checks++;
        for (int t = 0; t < TAPS; t++) begin
          check($sformatf("restart cycle %0d tap %0d real", cycle, t), 32'(tap_real[t]),
                32'(start_real(t, watch_main, watch_coef) & 32'h000F_FFFF));
          check($sformatf("restart cycle %0d tap %0d imag", cycle, t), 32'(tap_imag[t]), 32'd0);
        end
      end
      outage_before = (dut.state == OUTAGE);
      if (dut.state == OUTAGE)
        samples_on = 1'b0;
    end
  end

  function automatic bit taps_at_start(logic [3:0] main, logic [11:0] coef);
    for (int t = 0; t < TAPS; t++)
      if (32'(tap_real[t]) !== (start_real(t, main, coef) & 32'h000F_FFFF) || tap_imag[t] !== 20'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic restart_load();
    int          first = passed + failed;
    int          waited;
    logic [31:0] status;
    logic        error;

    write_register("INIT main 5", INIT, {4'h0, 12'd896, 12'h000, 4'd5});
    samples_on = 1'b1;

    waited = 0;
    while (dut.state != BLIND && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check("state after lock", 32'(dut.state), 32'(BLIND));

    waited = 0;
    while (taps_at_start(4'd5, 12'd896) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    check("taps adapted in BLIND", 32'(taps_at_start(4'd5, 12'd896)), 32'd0);
    $display("taps adapted %0d cycles after BLIND", waited);

    // INIT while symbols flow, then a restart
    watch_main = 4'd6;
    watch_coef = 12'hA5C;
    write_register("INIT main 6 in BLIND", INIT, {4'h0, watch_coef, 12'h000, watch_main});
    if (dut.state == OUTAGE)
      fail("state OUTAGE before the restart");
    watching = 1'b1;
    write_register("CTRL restart", CTRL, 32'h0000_0013);

    // STATUS state and slot counter only, since the buffers stay filled
    repeat (40) @(posedge clk);
    apb_transfer(STATUS, 1'b0, 32'd0, status, error);
    check("STATUS read pslverr", 32'(error), 32'd0);
    check("STATUS state and slot counter after restart", status & 32'h7, 32'd0);
    expect_taps("restart", watch_main, watch_coef);
    watching = 1'b0;
    if (outage_checks < 40)
      fail($sformatf("only %0d cycles checked in OUTAGE after the restart", outage_checks));
    $display("restart: %0d checks in %0d OUTAGE cycles, %0d failed so far", passed + failed - first,
             outage_checks, failed);
  endtask

  // SEQUENCE
  initial begin
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (8) @(posedge pclk);

    register_access();
    start_values();
    restart_load();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("register or start value mismatch");
    $finish;
  end

endmodule
