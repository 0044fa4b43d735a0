// Two-stage adder tree over one product column of the filter array, with a gated first stage.
module dce_adder_tree #(
  parameter int INPUTS    = 24,
  parameter int WIDTH     = 22,
  parameter int OUT_WIDTH = 28
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    enable,  // first-stage load
  input  logic [INPUTS*WIDTH-1:0] terms,
  output logic [OUT_WIDTH-1:0]    sum,     // carry-save pair, completed by the combiner
  output logic [OUT_WIDTH-1:0]    carry
);

  localparam int PARTS      = 4;
  localparam int GROUP      = (INPUTS + PARTS - 1) / PARTS;
  localparam int PART_WIDTH = WIDTH + $clog2(GROUP);

  logic signed [WIDTH-1:0]      term;
  logic signed [PART_WIDTH-1:0] partial_next [PARTS];
  logic signed [PART_WIDTH-1:0] partial      [PARTS];
  logic signed [OUT_WIDTH-1:0]  part_wide    [PARTS];
  logic        [OUT_WIDTH-1:0]  row_sum;
  logic        [OUT_WIDTH-1:0]  row_carry;
  logic                         gclk_partial;

  // STAGE 1
  always_comb begin
    term = '0;
    for (int part = 0; part < PARTS; part++) begin
      partial_next[part] = '0;
      for (int index = part * GROUP; index < (part + 1) * GROUP; index++) begin
        if (index < INPUTS) begin
          term               = terms[index*WIDTH +: WIDTH];
          partial_next[part] = partial_next[part] + PART_WIDTH'(term);
        end
      end
    end
  end

  dce_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk_partial)
  );

  always_ff @(posedge gclk_partial or negedge rst_n) begin
    if (!rst_n) begin
      for (int part = 0; part < PARTS; part++) begin
        partial[part] <= '0;
      end
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        partial[part] <= partial_next[part];
      end
    end
  end

  // STAGE 2
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      part_wide[part] = OUT_WIDTH'(partial[part]);
    end

    row_sum   = part_wide[0] ^ part_wide[1] ^ part_wide[2];
    row_carry = ((part_wide[0] & part_wide[1]) | (part_wide[0] & part_wide[2]) | (part_wide[1] & part_wide[2])) << 1;
    sum       = row_sum ^ row_carry ^ part_wide[3];
    carry     = ((row_sum & row_carry) | (row_sum & part_wide[3]) | (row_carry & part_wide[3])) << 1;
  end

endmodule
