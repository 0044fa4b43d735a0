// Macro pins of the two alignment buffers, and their registers for the induction.
module lp_sram_claims (
  input  logic clk,
  input  logic started
);

  // MACROS
  lp_sram_pair u_ram0 (
    .started            (started),
    .base_read_word     (dce_align_buffer_miter.base.u_ram0.u_macro.read_word),
    .base_csb           (dce_align_buffer_miter.base.u_ram0.u_macro.csb0),
    .base_web           (dce_align_buffer_miter.base.u_ram0.u_macro.web0),
    .base_addr          (dce_align_buffer_miter.base.u_ram0.u_macro.addr0),
    .base_din           (dce_align_buffer_miter.base.u_ram0.u_macro.din0),
    .base_parity        (dce_align_buffer_miter.base.u_ram0.u_macro.parity),
    .revision_read_word (dce_align_buffer_miter.revision.u_ram0.u_macro.read_word),
    .revision_csb       (dce_align_buffer_miter.revision.u_ram0.u_macro.csb0),
    .revision_web       (dce_align_buffer_miter.revision.u_ram0.u_macro.web0),
    .revision_addr      (dce_align_buffer_miter.revision.u_ram0.u_macro.addr0),
    .revision_din       (dce_align_buffer_miter.revision.u_ram0.u_macro.din0),
    .revision_parity    (dce_align_buffer_miter.revision.u_ram0.u_macro.parity)
  );

  lp_sram_pair u_ram1 (
    .started            (started),
    .base_read_word     (dce_align_buffer_miter.base.u_ram1.u_macro.read_word),
    .base_csb           (dce_align_buffer_miter.base.u_ram1.u_macro.csb0),
    .base_web           (dce_align_buffer_miter.base.u_ram1.u_macro.web0),
    .base_addr          (dce_align_buffer_miter.base.u_ram1.u_macro.addr0),
    .base_din           (dce_align_buffer_miter.base.u_ram1.u_macro.din0),
    .base_parity        (dce_align_buffer_miter.base.u_ram1.u_macro.parity),
    .revision_read_word (dce_align_buffer_miter.revision.u_ram1.u_macro.read_word),
    .revision_csb       (dce_align_buffer_miter.revision.u_ram1.u_macro.csb0),
    .revision_web       (dce_align_buffer_miter.revision.u_ram1.u_macro.web0),
    .revision_addr      (dce_align_buffer_miter.revision.u_ram1.u_macro.addr0),
    .revision_din       (dce_align_buffer_miter.revision.u_ram1.u_macro.din0),
    .revision_parity    (dce_align_buffer_miter.revision.u_ram1.u_macro.parity)
  );

  lp_sram_pair u_ram2 (
    .started            (started),
    .base_read_word     (dce_align_buffer_miter.base.u_ram2.u_macro.read_word),
    .base_csb           (dce_align_buffer_miter.base.u_ram2.u_macro.csb0),
    .base_web           (dce_align_buffer_miter.base.u_ram2.u_macro.web0),
    .base_addr          (dce_align_buffer_miter.base.u_ram2.u_macro.addr0),
    .base_din           (dce_align_buffer_miter.base.u_ram2.u_macro.din0),
    .base_parity        (dce_align_buffer_miter.base.u_ram2.u_macro.parity),
    .revision_read_word (dce_align_buffer_miter.revision.u_ram2.u_macro.read_word),
    .revision_csb       (dce_align_buffer_miter.revision.u_ram2.u_macro.csb0),
    .revision_web       (dce_align_buffer_miter.revision.u_ram2.u_macro.web0),
    .revision_addr      (dce_align_buffer_miter.revision.u_ram2.u_macro.addr0),
    .revision_din       (dce_align_buffer_miter.revision.u_ram2.u_macro.din0),
    .revision_parity    (dce_align_buffer_miter.revision.u_ram2.u_macro.parity)
  );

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

// One macro on both sides: the same word is read, because both macros see the same accesses.
module lp_sram_pair (
  input  logic       started,
  input  logic [7:0] base_read_word,
  input  logic       base_csb,
  input  logic       base_web,
  input  logic [9:0] base_addr,
  input  logic [7:0] base_din,
  input  logic       base_parity,
  input  logic [7:0] revision_read_word,
  input  logic       revision_csb,
  input  logic       revision_web,
  input  logic [9:0] revision_addr,
  input  logic [7:0] revision_din,
  input  logic       revision_parity
);

  // READ WORD
  always_comb begin
    assume (revision_read_word == base_read_word);
  end

  // ACCESSES
  // The same pins in every cycle, and an edge in every cycle that selects the macro, so that both
  // sides write the same words at the same edges.
  always_comb begin
    if (started) begin
      assert (revision_csb == base_csb);
      assert (revision_web == base_web);
      assert (revision_addr == base_addr);
      assert (revision_din == base_din);
      assert (revision_parity == base_parity);
    end
  end

endmodule
