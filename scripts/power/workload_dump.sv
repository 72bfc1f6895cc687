// Activity dump of the testbench's run

`timescale 1ns / 1ps

module maturin_prs_workload_dump;

  string vcd_path = "workload.vcd";

  // Dump the pins of every cell from the start of the run
  initial begin
    void'($value$plusargs("vcd=%s", vcd_path));
    $dumpfile(vcd_path);
    $dumpvars(2, maturin_prs_tb.dut);
  end

endmodule
