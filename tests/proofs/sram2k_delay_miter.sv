// Branch delays at the alignment buffers of the base and the 2 KB derivative, from the same inputs.
module sram2k_delay_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rx0_valid,
  input  logic [9:0]  rx0_i,
  input  logic [9:0]  rx0_q,
  input  logic        rx1_valid,
  input  logic [9:0]  rx1_i,
  input  logic [9:0]  rx1_q,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in
);

  // TOPS
  wren_dce_base base (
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
    .sym_valid (),
    .sym_i     (),
    .sym_q     (),
    .sym_mode  (),
    .sym_lock  (),
    .sym_fault (),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (),
    .pready    (),
    .pslverr   (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  ()
  );

  wren_dce_grade revision (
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
    .sym_valid (),
    .sym_i     (),
    .sym_q     (),
    .sym_mode  (),
    .sym_lock  (),
    .sym_fault (),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (),
    .pready    (),
    .pslverr   (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  ()
  );

  // RESET AND SHIFT
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // BUFFER INPUTS
  logic [9:0] delay0;
  logic [9:0] delay1;
  logic       clear0;
  logic       clear1;
  logic       reset0;
  logic       reset1;

  assign delay0 = revision.u_align0.delay;
  assign delay1 = revision.u_align1.delay;
  assign clear0 = revision.u_align0.fill_clear;
  assign clear1 = revision.u_align1.fill_clear;
  assign reset0 = revision.u_align0.rst_n;
  assign reset1 = revision.u_align1.rst_n;

  // FILL CLEAR
  // Word 2 is SKEW.
  always_comb begin
    if (started) begin
      assert (clear0 == (revision.u_regs.write && (revision.u_regs.req_addr == 10'h002)));
      assert (clear1 == clear0);
    end
  end

  // SAME AS THE BASE
  always_comb begin
    if (started) begin
      assert (delay0 == base.u_align0.delay);
      assert (delay1 == base.u_align1.delay);
      assert (clear0 == base.u_align0.fill_clear);
      assert (clear1 == base.u_align1.fill_clear);
      assert (reset0 == base.u_align0.rst_n);
      assert (reset1 == base.u_align1.rst_n);
    end
  end

  // DELAY CHANGES
  // A delay may differ from the cycle before only after that buffer's fill clear, or while its
  // reset is asserted, which clears the fill count as well.
  logic [9:0] delay0_last;
  logic [9:0] delay1_last;
  logic       clear0_last;
  logic       clear1_last;

  always_ff @(posedge clk) begin
    delay0_last <= delay0;
    delay1_last <= delay1;
    clear0_last <= clear0;
    clear1_last <= clear1;
  end

  always_comb begin
    if (started && reset0 && (delay0 != delay0_last)) begin
      assert (clear0_last);
    end
    if (started && reset1 && (delay1 != delay1_last)) begin
      assert (clear1_last);
    end
  end

endmodule
