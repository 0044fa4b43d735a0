// Access mapping between the base and the 2 KB alignment buffers, and the read link they rely on.
module sram2k_buffer_claims (
  input  logic clk,
  input  logic started
);

  // BASE PINS
  // The three 1 KB macros side by side make the 24-bit word.
  logic        base_csb;
  logic        base_web;
  logic [9:0]  base_addr;
  logic [23:0] base_din;
  logic [23:0] base_read_word;

  assign base_csb       = dce_align_buffer_miter.base.u_ram0.u_macro.csb0;
  assign base_web       = dce_align_buffer_miter.base.u_ram0.u_macro.web0;
  assign base_addr      = dce_align_buffer_miter.base.u_ram0.u_macro.addr0;
  assign base_din       = {dce_align_buffer_miter.base.u_ram2.u_macro.din0,
                           dce_align_buffer_miter.base.u_ram1.u_macro.din0,
                           dce_align_buffer_miter.base.u_ram0.u_macro.din0};
  assign base_read_word = {dce_align_buffer_miter.base.u_ram2.u_macro.read_word,
                           dce_align_buffer_miter.base.u_ram1.u_macro.read_word,
                           dce_align_buffer_miter.base.u_ram0.u_macro.read_word};

  // DERIVATIVE PINS
  logic        i_csb;
  logic        i_web;
  logic [8:0]  i_addr;
  logic [3:0]  i_wmask;
  logic [31:0] i_din;
  logic [31:0] i_read_word;
  logic        q_csb;
  logic        q_web;
  logic [8:0]  q_addr;
  logic [3:0]  q_wmask;
  logic [31:0] q_din;
  logic [31:0] q_read_word;

  assign i_csb       = dce_align_buffer_miter.revision.u_ram_i.u_macro.csb0;
  assign i_web       = dce_align_buffer_miter.revision.u_ram_i.u_macro.web0;
  assign i_addr      = dce_align_buffer_miter.revision.u_ram_i.u_macro.addr0;
  assign i_wmask     = dce_align_buffer_miter.revision.u_ram_i.u_macro.wmask0;
  assign i_din       = dce_align_buffer_miter.revision.u_ram_i.u_macro.din0;
  assign i_read_word = dce_align_buffer_miter.revision.u_ram_i.u_macro.read_word;
  assign q_csb       = dce_align_buffer_miter.revision.u_ram_q.u_macro.csb0;
  assign q_web       = dce_align_buffer_miter.revision.u_ram_q.u_macro.web0;
  assign q_addr      = dce_align_buffer_miter.revision.u_ram_q.u_macro.addr0;
  assign q_wmask     = dce_align_buffer_miter.revision.u_ram_q.u_macro.wmask0;
  assign q_din       = dce_align_buffer_miter.revision.u_ram_q.u_macro.din0;
  assign q_read_word = dce_align_buffer_miter.revision.u_ram_q.u_macro.read_word;

  // MAPPING
  logic       base_write;
  logic       base_read;
  logic       half;        // bit 0 of the base address
  logic [3:0] half_mask;

  assign base_write = !base_csb && !base_web;
  assign base_read  = !base_csb && base_web;
  assign half       = base_addr[0];
  assign half_mask  = half ? 4'b1100 : 4'b0011;

  // READ LINK
  // A read that the capture register takes returns in the selected half of each word the bits that
  // the base word holds. A read in a cycle without the filled flag delivers zero on both sides, so
  // its word is left free. The sram2k_memory proof shows the link for every word written since
  // power-up, and the claim on the tracked address below that every such read is of one.
  always_comb begin
    if (base_read && dce_align_buffer_miter.base.filled) begin
      assume (base_read_word[9:0] == (half ? i_read_word[25:16] : i_read_word[9:0]));
      assume (base_read_word[19:10] == (half ? q_read_word[25:16] : q_read_word[9:0]));
    end
  end

  // ACCESS CLAIMS
  always_comb begin
    if (started) begin
      assert (dce_align_buffer_miter.base.u_ram1.u_macro.csb0 == base_csb);
      assert (dce_align_buffer_miter.base.u_ram2.u_macro.csb0 == base_csb);
      assert (dce_align_buffer_miter.base.u_ram1.u_macro.web0 == base_web);
      assert (dce_align_buffer_miter.base.u_ram2.u_macro.web0 == base_web);
      assert (dce_align_buffer_miter.base.u_ram1.u_macro.addr0 == base_addr);
      assert (dce_align_buffer_miter.base.u_ram2.u_macro.addr0 == base_addr);

      assert (q_csb == i_csb);
      assert (q_web == i_web);
      assert (q_addr == i_addr);
      assert (q_wmask == i_wmask);

      assert (i_csb == base_csb);
      if (!base_csb) begin
        assert (i_web == base_web);
      end
      if (base_write) begin
        assert (i_addr == base_addr[9:1]);
        assert (i_wmask == half_mask);
        assert ((half ? i_din[25:16] : i_din[9:0]) == base_din[9:0]);
        assert ((half ? q_din[25:16] : q_din[9:0]) == base_din[19:10]);
      end
      if (base_read) begin
        assert (i_addr == base_addr[9:1]);
      end
    end
  end

  // READ SELECT
  // The capture cycle is the one after the read. A reset in that cycle takes no word.
  logic read_last = 1'b0;
  logic half_last;

  always_ff @(posedge clk) begin
    read_last <= base_read;
    half_last <= half;
  end

  always_comb begin
    if (started && read_last && dce_align_buffer_miter.rst_n) begin
      assert (dce_align_buffer_miter.revision.read_sel == half_last);
    end
  end

  // DELAY CHANGES
  // The delay may differ from the cycle before only after a fill clear, or while rst_n is low. The
  // sram2k_delay proof shows this at both buffers of the block.
  logic [9:0] delay_last;
  logic       fill_clear_last;

  always_ff @(posedge clk) begin
    delay_last      <= dce_align_buffer_miter.delay;
    fill_clear_last <= dce_align_buffer_miter.fill_clear;
  end

  always_comb begin
    if (started && dce_align_buffer_miter.rst_n && (dce_align_buffer_miter.delay != delay_last)) begin
      assume (fill_clear_last);
    end
  end

  // WRITTEN WORDS
  // One address, picked freely in the reset cycle, is tracked from power-up. Every read that the
  // capture register takes is of a word written since then.
  logic [9:0] tracked;
  logic       tracked_written = 1'b0;
  logic [9:0] tracked_age;  // writes since the tracked address, less one

  always_ff @(posedge clk) begin
    if (!started) begin
      tracked <= dce_align_buffer_miter.rx_i;
    end
    if (base_write && (base_addr == tracked)) begin
      tracked_written <= 1'b1;
    end
  end

  assign tracked_age = dce_align_buffer_miter.base.write_addr - 10'd1 - tracked;

  always_comb begin
    if (started) begin
      if ({1'b0, tracked_age} < dce_align_buffer_miter.base.fill) begin
        assert (tracked_written);
      end
      if (base_read && (base_addr == tracked) && dce_align_buffer_miter.base.filled) begin
        assert (tracked_written);
      end
    end
  end

  // INVARIANTS
  always_comb begin
    if (started) begin
      assert (dce_align_buffer_miter.base.write_addr == dce_align_buffer_miter.revision.write_addr);
      assert (dce_align_buffer_miter.base.read_addr == dce_align_buffer_miter.revision.read_addr);
      assert (dce_align_buffer_miter.base.fill == dce_align_buffer_miter.revision.fill);
      assert (dce_align_buffer_miter.base.port_i == dce_align_buffer_miter.revision.port_i);
      assert (dce_align_buffer_miter.base.port_q == dce_align_buffer_miter.revision.port_q);
      assert (dce_align_buffer_miter.base.read_pending == dce_align_buffer_miter.revision.read_pending);
      assert (dce_align_buffer_miter.base.read_hit == dce_align_buffer_miter.revision.read_hit);
      assert (dce_align_buffer_miter.base.read_blank == dce_align_buffer_miter.revision.read_blank);
    end
  end

endmodule
