// APB slave in the pclk domain, with a four-phase handshake into the core.
module dce_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,      // after its reset synchronizer
  input  logic        core_rst_n,   // raw rst_n, synchronized here for both edges
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [9:0]  req_addr,     // word address, held while req is high
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,    // held while ack is high
  input  logic        ack_err
);

  logic core_ready;  // synchronized rst_n, low while the core is in reset
  logic ack_seen;
  logic pending;     // a transfer is on the bus and not yet answered
  logic launch;
  logic answer;
  logic refuse;

  // SYNCHRONIZERS
  // The copy of rst_n has no reset of its own, because a reset by presetn would refuse the first
  // transfers after an APB reset alone. Its own data sets it, since rst_n is held for more than two
  // pclk cycles.
  dce_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  dce_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_seen)
  );

  // TRANSFER CONTROL
  // A transfer that finds the core in reset is refused, also while it waits for the request.
  assign pending = psel && !pready;
  assign launch  = pending && !req && core_ready && !ack_seen;
  assign answer  = req && ack_seen;
  assign refuse  = pending && !core_ready;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (answer || refuse) begin
      req <= 1'b0;
    end
  end

  // HOLD REGISTERS
  // No reset, so that a write already caught by the core keeps its address and data.
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_addr  <= paddr[11:2];
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // RESPONSE
  // A core reset seen in the same cycle as the acknowledge still refuses the transfer.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= answer || refuse;
      pslverr <= refuse || (answer && ack_err);
      prdata  <= (answer && !refuse && !req_write) ? ack_rdata : 32'd0;
    end
  end

endmodule
