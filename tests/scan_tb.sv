// Shift check: a random stream passes every scan chain with the chain's own length.
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 1024;
  localparam int EXTRA = 256;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        sym_valid;
  logic [9:0]  sym_i;
  logic [9:0]  sym_q;
  logic [1:0]  sym_mode;
  logic        sym_lock;
  logic [1:0]  sym_fault;

  int length [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + EXTRA];
  int passed = 0;
  int failed = 0;

  // Both clocks shift at 25 MHz, as in the shift mode's constraints.
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  wren_dce dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (pclk),
    .presetn   (1'b1),
    .rx0_valid (1'b0),
    .rx0_i     (10'd0),
    .rx0_q     (10'd0),
    .rx1_valid (1'b0),
    .rx1_i     (10'd0),
    .rx1_q     (10'd0),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_mode  (sym_mode),
    .sym_lock  (sym_lock),
    .sym_fault (sym_fault),
    .paddr     (12'd0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT AND COMPARE
  // The inputs change on the falling edge and the outputs are read just before the rising edge.
  // A chain may hold an odd number of inverters, so its polarity is taken from its first bit and
  // every later bit must follow it.
  initial begin
    int longest = 0;
    int polarity [CHAINS];
    bit expected;

    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]))
        $fatal(1, "no length for chain %0d", c);
      if (length[c] < 1 || length[c] > MAX_LENGTH)
        $fatal(1, "chain %0d: length %0d out of range", c, length[c]);
      if (length[c] > longest)
        longest = length[c];
      polarity[c] = -1;
    end

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][cycle] = 1'($urandom);
        scan_in[c] = sent[c][cycle];
      end
      @(posedge clk);
      #19;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] - 1) begin
          expected = sent[c][cycle - length[c] + 1];
          if ($isunknown(scan_out[c])) begin
            failed++;
            if (failed < 10)
              $display("chain %0d: unknown output at shift %0d", c, cycle);
          end else begin
            if (polarity[c] < 0)
              polarity[c] = int'(scan_out[c] ^ expected);
            if ((scan_out[c] ^ expected) == 1'(polarity[c])) begin
              passed++;
            end else begin
              failed++;
              if (failed < 10)
                $display("chain %0d: shift %0d gave %b, expected %b", c, cycle, scan_out[c], expected ^ 1'(polarity[c]));
            end
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d flops, %s", c, length[c], polarity[c] == 1 ? "inverting" : "not inverting");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan shift mismatch");
    $finish;
  end

endmodule
