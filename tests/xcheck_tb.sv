// Four-state check: no output of wren_dce is unknown once reset has acted.
`timescale 1ns/1ps
module xcheck_tb;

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
  logic [7:0]  scan_in = '0;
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
  bit checking = 1'b0;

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
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SAMPLES
  // Branch 0 strobes one cycle after branch 1; data stays known.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rx1_valid <= (cycle % 3 == 0);
    rx0_valid <= (cycle % 3 == 1);
    rx0_i <= 10'(cycle * 37);
    rx0_q <= 10'(cycle * 91);
    rx1_i <= 10'(cycle * 53);
    rx1_q <= 10'(cycle * 29);
  end

  // OUTPUT CHECK
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({sym_valid, sym_i, sym_q, sym_mode, sym_lock, sym_fault})) begin
        failed++;
        if (failed < 10)
          $display("unknown symbol output at %0t: valid=%b mode=%b lock=%b fault=%b i=%b q=%b",
                   $time, sym_valid, sym_mode, sym_lock, sym_fault, sym_i, sym_q);
      end else begin
        passed++;
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown({pready, pslverr, prdata})) begin
        failed++;
        if (failed < 10)
          $display("unknown APB output at %0t: pready=%b pslverr=%b prdata=%h", $time, pready, pslverr, prdata);
      end else begin
        passed++;
      end
    end
  end

  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    paddr <= address;
    psel <= 1'b1;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (!pready);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    apb_read(12'h000);
    apb_read(12'h040);
    apb_read(12'h100);
    repeat (400) @(posedge clk);
    checking = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("outputs unknown after reset");
    $finish;
  end

endmodule
