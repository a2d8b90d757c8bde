`timescale 1ns / 1ps

// Workload testbench with its activity written to a SAIF file
module activity_top;

  glacier_demod_tb bench ();

  string saif_file;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      saif_file = "activity.saif";
    end
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

endmodule
