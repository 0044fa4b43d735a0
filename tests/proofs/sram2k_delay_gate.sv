// The kit's clock gating cell as the delay proof reads it: always open, so every gated register
// steps with clk and changes only where its own enable lets it.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
