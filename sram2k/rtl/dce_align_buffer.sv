// Alignment buffer of one branch in two 512x32 SRAM macros: port register, the I macro and the Q
// macro with two samples to a word, read select, capture register and fill count.
module dce_align_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,     // holds csb0 high during shift
  input  logic       rx_valid,
  input  logic [9:0] rx_i,
  input  logic [9:0] rx_q,
  input  logic [9:0] delay,       // D of this branch, 0 for the reference branch
  input  logic       fill_clear,  // SKEW write, in the access cycle W
  output logic       strobe,      // port register's valid
  output logic [9:0] cap_i,
  output logic [9:0] cap_q,
  output logic       filled
);

  logic [9:0]  port_i;
  logic [9:0]  port_q;
  logic [9:0]  write_addr;
  logic [9:0]  read_addr;
  logic        read_pending;    // read presented this cycle
  logic        read_hit;        // the macros drive the word this cycle
  logic        read_blank;      // the read delivers zero
  logic        read_sel;        // half of the word that the read delivers, bit 0 of its address
  logic [10:0] fill;
  logic        ram_cs_n;
  logic        ram_we_n;
  logic [9:0]  ram_addr;
  logic [3:0]  ram_wmask;
  logic [31:0] ram_wdata_i;
  logic [31:0] ram_wdata_q;
  logic [31:0] ram_rdata_i;
  logic [31:0] ram_rdata_q;
  logic [9:0]  capture_i;
  logic [9:0]  capture_q;

  // PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      port_i <= '0;
      port_q <= '0;
    end else begin
      strobe <= rx_valid;
      port_i <= rx_i;
      port_q <= rx_q;
    end
  end

  // WRITE COUNT AND READ ADDRESS
  // The read address is formed one cycle early with the delay of the write cycle. A SKEW write in
  // that cycle clears the fill count, so the read it would change delivers zero anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr  <= '0;
    end else if (strobe) begin
      write_addr <= write_addr + 10'd1;
      read_addr  <= write_addr - delay;
    end
  end

  // FILL COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (fill_clear) begin
      fill <= '0;
    end else if (strobe && !fill[10]) begin
      fill <= fill + 11'd1;
    end
  end

  assign filled = fill > {1'b0, delay};

  // MACRO ACCESS
  // Sample r lives in word r[9:1] of each macro: an even sample in bits 9:0 (bytes 0 and 1), an odd
  // one in bits 25:16 (bytes 2 and 3). The write data carries the sample in both halves, so the
  // mask alone picks the half, and the other bits of the written bytes are written as zero. Both
  // macros take the same select, write enable, address and mask in every cycle. Strobes closer than
  // three cycles make a write meet a read on port 0. The write goes ahead, so every sample still
  // reaches the buffer, and the capture register keeps its word.
  assign ram_cs_n    = scan_en || !(strobe || read_pending);
  assign ram_we_n    = !strobe;
  assign ram_addr    = strobe ? write_addr : read_addr;
  assign ram_wmask   = ram_addr[0] ? 4'b1100 : 4'b0011;
  assign ram_wdata_i = {6'd0, port_i, 6'd0, port_i};
  assign ram_wdata_q = {6'd0, port_q, 6'd0, port_q};

  dce_sram_512x32 u_ram_i (
    .clk   (clk),
    .cs_n  (ram_cs_n),
    .we_n  (ram_we_n),
    .wmask (ram_wmask),
    .addr  (ram_addr[9:1]),
    .wdata (ram_wdata_i),
    .rdata (ram_rdata_i)
  );

  dce_sram_512x32 u_ram_q (
    .clk   (clk),
    .cs_n  (ram_cs_n),
    .we_n  (ram_we_n),
    .wmask (ram_wmask),
    .addr  (ram_addr[9:1]),
    .wdata (ram_wdata_q),
    .rdata (ram_rdata_q)
  );

  // READ PIPELINE
  // The read select takes bit 0 of the read address at the end of every cycle with a pending read
  // and holds through the next cycle, whose end is the capture edge of that read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_hit     <= 1'b0;
      read_blank   <= 1'b0;
      read_sel     <= 1'b0;
    end else begin
      read_pending <= strobe;
      read_hit     <= read_pending && !strobe;
      read_blank   <= read_pending && !filled;
      if (read_pending) begin
        read_sel <= read_addr[0];
      end
    end
  end

  // CAPTURE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_i <= '0;
      capture_q <= '0;
    end else if (read_blank) begin
      capture_i <= '0;
      capture_q <= '0;
    end else if (read_hit) begin
      capture_i <= read_sel ? ram_rdata_i[25:16] : ram_rdata_i[9:0];
      capture_q <= read_sel ? ram_rdata_q[25:16] : ram_rdata_q[9:0];
    end
  end

  assign cap_i = capture_i;
  assign cap_q = capture_q;

endmodule
