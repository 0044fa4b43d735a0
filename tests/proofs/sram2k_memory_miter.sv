// One tracked sample through the base's 24-bit memory and the 2 KB derivative's I and Q memories.
module sram2k_memory_miter (
  input  logic        clk,
  input  logic [9:0]  pick,      // tracked sample, taken in the first cycle
  input  logic        base_csb,
  input  logic        base_web,
  input  logic [9:0]  base_addr,
  input  logic [23:0] base_din,
  input  logic        i_csb,
  input  logic        i_web,
  input  logic [3:0]  i_wmask,
  input  logic [8:0]  i_addr,
  input  logic [31:0] i_din,
  input  logic        q_csb,
  input  logic        q_web,
  input  logic [3:0]  q_wmask,
  input  logic [8:0]  q_addr,
  input  logic [31:0] q_din
);

  // TRACKED SAMPLE
  // The words start with free contents, unrelated on the two sides, and are compared only once
  // the tracked sample has been written.
  logic       picked = 1'b0;
  logic [9:0] tracked;
  logic       written = 1'b0;

  always_ff @(posedge clk) begin
    if (!picked) begin
      tracked <= pick;
    end
    picked <= 1'b1;
  end

  // MEMORIES
  logic [23:0] base_word;
  logic [31:0] i_word;
  logic [31:0] q_word;

  sram2k_tracked_word_base base (
    .clk     (clk),
    .tracked (tracked),
    .csb0    (base_csb),
    .web0    (base_web),
    .addr0   (base_addr),
    .din0    (base_din),
    .word    (base_word)
  );

  sram2k_tracked_word_grade memory_i (
    .clk     (clk),
    .tracked (tracked[9:1]),
    .csb0    (i_csb),
    .web0    (i_web),
    .wmask0  (i_wmask),
    .addr0   (i_addr),
    .din0    (i_din),
    .word    (i_word)
  );

  sram2k_tracked_word_grade memory_q (
    .clk     (clk),
    .tracked (tracked[9:1]),
    .csb0    (q_csb),
    .web0    (q_web),
    .wmask0  (q_wmask),
    .addr0   (q_addr),
    .din0    (q_din),
    .word    (q_word)
  );

  // ACCESS MAPPING
  // The claims of the sram2k_buffer proof, taken here as assumptions. Bits of din0 that they leave
  // open are free.
  logic       base_write;
  logic       base_read;
  logic       half;
  logic [3:0] half_mask;

  assign base_write = !base_csb && !base_web;
  assign base_read  = !base_csb && base_web;
  assign half       = base_addr[0];
  assign half_mask  = half ? 4'b1100 : 4'b0011;

  always_comb begin
    assume (i_csb == base_csb);
    assume (q_csb == base_csb);
    assume (q_web == i_web);
    assume (q_addr == i_addr);
    assume (q_wmask == i_wmask);
    if (!base_csb) begin
      assume (i_web == base_web);
    end
    if (base_write) begin
      assume (i_addr == base_addr[9:1]);
      assume (i_wmask == half_mask);
      assume ((half ? i_din[25:16] : i_din[9:0]) == base_din[9:0]);
      assume ((half ? q_din[25:16] : q_din[9:0]) == base_din[19:10]);
    end
    if (base_read) begin
      assume (i_addr == base_addr[9:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (picked && base_write && (base_addr == tracked)) begin
      written <= 1'b1;
    end
  end

  // READ LINK
  // The half that the read select takes, bit 0 of the sample's address, holds what the base word
  // holds in bits 9:0 and 19:10, in every cycle after the sample's first write.
  logic [9:0] i_half;
  logic [9:0] q_half;

  assign i_half = tracked[0] ? i_word[25:16] : i_word[9:0];
  assign q_half = tracked[0] ? q_word[25:16] : q_word[9:0];

  always_comb begin
    if (written) begin
      assert (i_half == base_word[9:0]);
      assert (q_half == base_word[19:10]);
    end
    if (written && base_read && (base_addr == tracked)) begin
      assert ((half ? i_word[25:16] : i_word[9:0]) == base_word[9:0]);
      assert ((half ? q_word[25:16] : q_word[9:0]) == base_word[19:10]);
    end
  end

endmodule
