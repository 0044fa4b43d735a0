module regcheck_tb;

  localparam int TAPS = 2 * 10;               // two branches of NTAPS

  // The top-level bench supplies stimulus, design and model, for any of its runs.
  wren_dce_tb bench ();

  // DESIGN REGISTERS
  logic signed [19:0] dut_wr [TAPS];
  logic signed [19:0] dut_wi [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    assign dut_wr[t] = bench.dut.u_fir.g_tap[t].u_tap.wr;
    assign dut_wi[t] = bench.dut.u_fir.g_tap[t].u_tap.wi;
  end

  wire [19:0] dut_pe    = bench.dut.u_carrier.u_phase_detector.pe;
  wire [23:0] dut_theta = bench.dut.u_carrier.u_nco.theta;
  wire [23:0] dut_freq  = bench.dut.u_carrier.u_loop_filter.freq;
  wire [23:0] dut_prop  = bench.dut.u_carrier.u_loop_filter.prop;
  wire [11:0] dut_cs    = bench.dut.u_carrier.u_nco.cs;
  wire [11:0] dut_sn    = bench.dut.u_carrier.u_nco.sn;

  // COMPARISON
  longint passed = 0;
  longint failed = 0;
  int     reported = 0;

  task automatic report(string name, logic [31:0] dut_value, logic [31:0] model_value);
    if (reported < 4)
      $display("REGISTER MISMATCH cycle %0d (%0.3f ns): %s dut %0h model %0h", bench.cyc, $realtime,
               name, dut_value, model_value);
    reported++;
  endtask

  always @(negedge bench.clk) begin
    int errors = 0;
    if (bench.core_checking && bench.rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        if (dut_wr[t] !== bench.model.tap_r[t]) begin
          report($sformatf("tap %0d wr", t), 32'(dut_wr[t]), 32'(bench.model.tap_r[t]));
          errors++;
        end
        if (dut_wi[t] !== bench.model.tap_i[t]) begin
          report($sformatf("tap %0d wi", t), 32'(dut_wi[t]), 32'(bench.model.tap_i[t]));
          errors++;
        end
      end
      if (dut_pe !== 20'(bench.model.pe)) begin
        report("pe", 32'(dut_pe), 32'(bench.model.pe));
        errors++;
      end
      if (dut_theta !== 24'(bench.model.theta)) begin
        report("theta", 32'(dut_theta), 32'(bench.model.theta));
        errors++;
      end
      if (dut_freq !== 24'(bench.model.freq)) begin
        report("freq", 32'(dut_freq), 32'(bench.model.freq));
        errors++;
      end
      if (dut_prop !== 24'(bench.model.prop)) begin
        report("prop", 32'(dut_prop), 32'(bench.model.prop));
        errors++;
      end
      if (dut_cs !== 12'(bench.model.cs) || dut_sn !== 12'(bench.model.sn)) begin
        report("cs, sn", {4'h0, dut_cs, 4'h0, dut_sn}, {4'h0, 12'(bench.model.cs), 4'h0, 12'(bench.model.sn)});
        errors++;
      end
      if (errors == 0)
        passed++;
      else
        failed++;
    end
  end

  // The bench's own verdict counts as one more check.
  final begin
    if (bench.failed)
      failed++;
    else
      passed++;
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
