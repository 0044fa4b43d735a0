// Dump of the bench's device under test, for the layout's power report.
module workload_vcd;
  string file;

  initial begin
    if (!$value$plusargs("vcd=%s", file)) file = "workload.vcd";
    $dumpfile(file);
    $dumpvars(1, wren_dce_tb.dut);
  end
endmodule
