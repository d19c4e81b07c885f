`timescale 1ns/1ps

// A second top beside window_bench that puts the layout's delays on the block under the locked
// testbench, so the bench itself stays unchanged.
module glitch_annotate;
  string sdf_file;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, window_bench.bench.dut);
      $display("GLITCH annotated %s", sdf_file);
    end
  end
endmodule
