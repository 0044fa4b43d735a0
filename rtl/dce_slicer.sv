// Slicer: nearest constellation level of each soft-symbol axis.
module dce_slicer (
  input  logic [1:0] qam,
  input  logic [9:0] z_i,
  input  logic [9:0] z_q,
  output logic [9:0] d_i,
  output logic [9:0] d_q
);

  function automatic logic [9:0] decide(input logic [1:0] order, input logic signed [9:0] value);
    case (order)
      2'd0:    return ((value >>> 9) <<< 9) + 10'sd256;
      2'd1:    return ((value >>> 8) <<< 8) + 10'sd128;
      2'd2:    return ((value >>> 7) <<< 7) + 10'sd64;
      default: return ((value >>> 6) <<< 6) + 10'sd32;
    endcase
  endfunction

  assign d_i = decide(qam, z_i);
  assign d_q = decide(qam, z_q);

endmodule
