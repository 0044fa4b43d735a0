// Adder tree over one product column of the filter array, with one part sum per branch.
module dce_adder_tree #(
  parameter int INPUTS    = 24,
  parameter int WIDTH     = 22,
  parameter int OUT_WIDTH = 28
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [INPUTS*WIDTH-1:0] terms,
  output logic [OUT_WIDTH-1:0]    sum,     // pair of part sums, completed by the combiner
  output logic [OUT_WIDTH-1:0]    carry
);

  // The first half of the terms are branch 0's taps and the second half branch 1's, so each part
  // sum is formed and registered beside its own taps. Each is the sum of two groups, as the base
  // tree forms its four.
  localparam int GROUPS      = 4;
  localparam int PARTS       = 2;
  localparam int GROUP       = (INPUTS + GROUPS - 1) / GROUPS;
  localparam int GROUP_WIDTH = WIDTH + $clog2(GROUP);
  localparam int PART_WIDTH  = GROUP_WIDTH + 1;

  logic signed [WIDTH-1:0]       term;
  logic signed [GROUP_WIDTH-1:0] group_sum    [GROUPS];
  logic signed [PART_WIDTH-1:0]  partial_next [PARTS];
  logic signed [PART_WIDTH-1:0]  partial      [PARTS];

  // STAGE 1
  always_comb begin
    term = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] = '0;
      for (int index = group * GROUP; index < (group + 1) * GROUP; index++) begin
        if (index < INPUTS) begin
          term             = terms[index*WIDTH +: WIDTH];
          group_sum[group] = group_sum[group] + GROUP_WIDTH'(term);
        end
      end
    end

    for (int part = 0; part < PARTS; part++) begin
      partial_next[part] = PART_WIDTH'(group_sum[2*part]) + PART_WIDTH'(group_sum[2*part+1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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
    sum   = OUT_WIDTH'(partial[0]);
    carry = OUT_WIDTH'(partial[1]);
  end

endmodule
