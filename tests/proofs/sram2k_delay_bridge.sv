// The APB bridge as the delay proof reads it: the register file sees any request in every cycle.
module dce_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  // The request lines follow the free APB inputs, so no handshake limits what the core side
  // receives, including requests that the real bridge never makes.
  assign req       = psel;
  assign req_addr  = paddr[11:2];
  assign req_write = pwrite;
  assign req_wdata = pwdata;

  assign prdata  = 32'd0;
  assign pready  = 1'b0;
  assign pslverr = 1'b0;

endmodule
