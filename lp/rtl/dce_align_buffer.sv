// Alignment buffer of one branch: port register, three SRAM macros, capture register and fill count.
module dce_align_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,     // holds csb0 high and the macro clocks open during shift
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
  logic        read_hit;        // the macro drives the word this cycle
  logic        read_blank;      // the read delivers zero
  logic [10:0] fill;
  logic        ram_cs_n;
  logic        ram_we_n;
  logic [9:0]  ram_addr;
  logic [23:0] ram_wdata;
  logic [23:0] ram_rdata;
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
  // Strobes closer than three cycles make a write meet a read on port 0. The write goes ahead, so
  // every sample still reaches the buffer, and the capture register keeps its word.
  assign ram_cs_n  = scan_en || !(strobe || read_pending);
  assign ram_we_n  = !strobe;
  assign ram_addr  = strobe ? write_addr : read_addr;
  assign ram_wdata = {4'd0, port_q, port_i};

  dce_sram_1024x8 u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs_n    (ram_cs_n),
    .we_n    (ram_we_n),
    .addr    (ram_addr),
    .wdata   (ram_wdata[7:0]),
    .rdata   (ram_rdata[7:0])
  );

  dce_sram_1024x8 u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs_n    (ram_cs_n),
    .we_n    (ram_we_n),
    .addr    (ram_addr),
    .wdata   (ram_wdata[15:8]),
    .rdata   (ram_rdata[15:8])
  );

  dce_sram_1024x8 u_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs_n    (ram_cs_n),
    .we_n    (ram_we_n),
    .addr    (ram_addr),
    .wdata   (ram_wdata[23:16]),
    .rdata   (ram_rdata[23:16])
  );

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_hit     <= 1'b0;
      read_blank   <= 1'b0;
    end else begin
      read_pending <= strobe;
      read_hit     <= read_pending && !strobe;
      read_blank   <= read_pending && !filled;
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
      capture_i <= ram_rdata[9:0];
      capture_q <= ram_rdata[19:10];
    end
  end

  assign cap_i = capture_i;
  assign cap_q = capture_q;

endmodule
