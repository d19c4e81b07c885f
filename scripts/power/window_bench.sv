`timescale 1ns/1ps

// Runs the locked testbench unchanged and either reports when frames enter and leave the
// block, or dumps the block's nets over one window of time for the power analysis.
module window_bench;
  berea_bf_tb bench();

  localparam int FRAME_BEATS = 1024;
  localparam int FRAME_RESULTS = 64 * 48;

  string dump_file;
  real from_ns;
  real to_ns;
  longint cycle = 0;
  longint beats = 0;
  longint results = 0;

  always @(posedge bench.dut.clk) begin
    cycle <= cycle + 1;
    if (bench.dut.snap_valid && bench.dut.snap_ready) begin
      if (beats % FRAME_BEATS == 0)
        $display("WINDOW first_beat frame %0d cycle %0d ns %0.1f", beats / FRAME_BEATS, cycle, $realtime);
      if (beats % FRAME_BEATS == FRAME_BEATS - 1)
        $display("WINDOW last_beat frame %0d cycle %0d ns %0.1f", beats / FRAME_BEATS, cycle, $realtime);
      beats <= beats + 1;
    end
    if (bench.dut.beam_valid && bench.dut.beam_ready) begin
      if (results % FRAME_RESULTS == 0)
        $display("WINDOW first_beam frame %0d cycle %0d ns %0.1f", results / FRAME_RESULTS, cycle, $realtime);
      if (results % FRAME_RESULTS == FRAME_RESULTS - 1)
        $display("WINDOW last_beam frame %0d cycle %0d ns %0.1f", results / FRAME_RESULTS, cycle, $realtime);
      results <= results + 1;
    end
  end

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns)
        $fatal(1, "WINDOW a dump needs +from_ns and +to_ns, with from_ns < to_ns");
      $dumpfile(dump_file);
      #(from_ns);
      $dumpvars(0, bench.dut);
      $display("WINDOW dump from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("WINDOW dump to %0.1f ns", $realtime);
      $finish;
    end
  end
endmodule
