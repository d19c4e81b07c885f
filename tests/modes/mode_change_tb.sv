`timescale 1ns/1ps

module mode_change_tb;

  localparam int SHIFT_CYCLES = 10;
  localparam int RESET_CYCLES = 6;

  mode_bench bench();

  string test_name = "scan";
  int gate_cells = -1;
  int exercised = 0;

  // the kit latch gates are counted from the netlist by the caller
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("gate_cells=%d", gate_cells));
    gate_pulses::clk_high_ns = bench.CLK_HIGH_NS;
    gate_pulses::ring_high_ns = bench.RING_HALF_NS;
  end

  // snap_ready and beam_valid must fall in the time step of the rst_n fall, ring_out_valid in that of ring_rst_n
  task automatic core_reset_edge(input string what);
    bit was_high;
    was_high = bench.snap_ready === 1'b1 || bench.beam_valid === 1'b1;
    bench.rst_n = 1'b0;
    #0.001;
    if (bench.snap_ready !== 1'b0 || bench.beam_valid !== 1'b0) begin
      bench.fail($sformatf("%s: snap_ready %b and beam_valid %b did not fall at once with rst_n", what,
                           bench.snap_ready, bench.beam_valid));
    end
    if (was_high) begin
      exercised++;
    end else begin
      $display("%s: snap_ready and beam_valid were already low", what);
    end
  endtask

  task automatic ring_reset_edge(input string what);
    bit was_high;
    was_high = bench.ring_out_valid === 1'b1;
    bench.ring_rst_n = 1'b0;
    bench.ring_flush();
    #0.001;
    if (bench.ring_out_valid !== 1'b0) begin
      bench.fail($sformatf("%s: ring_out_valid did not fall at once with ring_rst_n", what));
    end
    if (was_high) begin
      exercised++;
    end else begin
      $display("%s: ring_out_valid was already low", what);
    end
  endtask

  task automatic wait_matched(input int count, input string what);
    longint deadline;
    deadline = bench.clk_cycle + 40000;
    while (bench.beams_matched < count && bench.clk_cycle < deadline) begin
      @(negedge bench.clk);
    end
    if (bench.beams_matched < count) begin
      bench.fail($sformatf("%s: %0d beams matched the model, %0d expected by now", what, bench.beams_matched, count));
    end
  endtask

  // a change time in a clk high or low phase at which a core output is high, and ring_out_valid too if asked
  task automatic at_busy_outputs(input bit high_phase, input real after_ns, input bit with_ring);
    for (int attempt = 0; attempt < 4000; attempt++) begin
      if (high_phase) begin
        bench.inside_clk_high(after_ns);
      end else begin
        bench.inside_clk_low(after_ns);
      end
      if ((bench.snap_ready === 1'b1 || bench.beam_valid === 1'b1) && (!with_ring || bench.ring_out_valid === 1'b1)) begin
        return;
      end
    end
  endtask

  // a long packet for another node keeps ring_out_valid high across a ring reset
  task automatic forward_traffic();
    logic [31:0] words [$];
    for (int i = 0; i < 40; i++) begin
      words.push_back(32'h1357_9BDF ^ 32'(i * 32'h0101_0101));
    end
    bench.ring_packet(bench.OTHER_NODE, 1'b1, bench.WEIGHT_DATA_REGISTER, words);
    bench.wait_ring_cycles(6);
  endtask

  task automatic start_traffic(input string what);
    bench.start_up(what);
    $display("%s: ring_clk phase %0.3f ns", what, bench.ring_phase_ns);
    gate_pulses::armed = 1'b1;
    bench.load_weights(what);
    bench.load_settings(what);
    bench.beam_checking = 1'b1;
    bench.queue_frame(0);
    bench.queue_frame(1);
  endtask

  // G1: scan_en and test_mode change at awkward phases while frames stream and beams leave
  task automatic test_scan();
    int matched;
    int unchecked;

    start_traffic("scan");

    // a scan_en pulse inside a low phase of both clocks disturbs nothing
    wait_matched(1000, "scan");
    bench.inside_both_low(0.9);
    bench.scan_en = 1'b1;
    #2.0;
    bench.scan_en = 1'b0;
    wait_matched(bench.FRAME_RESULTS + 1000, "scan");
    matched = bench.beams_matched;
    if (bench.beams_wrong != 0) begin
      bench.fail($sformatf("scan: %0d beams wrong around the scan_en pulse in a low phase", bench.beams_wrong));
    end
    $display("scan: %0d beams matched the model across the scan_en pulse in a low phase", matched);

    // test_mode and scan_en rise inside high phases of both clocks, a short shift, then each falls inside a high phase
    bench.beam_checking = 1'b0;
    bench.queue_frame(2);
    bench.inside_both_high(1.3);
    bench.test_mode = 1'b1;
    bench.wait_clk_cycles(3);
    bench.inside_both_high(2.1);
    bench.scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge bench.clk);
      bench.scan_in = 9'($urandom);
    end
    bench.inside_clk_high(1.7);
    bench.scan_en = 1'b0;
    bench.wait_clk_cycles(4);
    bench.inside_ring_high(6.3);
    bench.test_mode = 1'b0;
    bench.wait_clk_cycles(40);
    unchecked = bench.beams_unchecked;

    // no macro content survives the shift, so both resets and a whole reload come before the next frame
    bench.reset_both();
    bench.reload_and_check_frame(3, "scan, after the shift");

    if (gate_pulses::opened_with_scan_en != gate_pulses::watched) begin
      bench.fail($sformatf("scan: %0d of %0d gates passed a pulse while scan_en was high",
                           gate_pulses::opened_with_scan_en, gate_pulses::watched));
    end
    $display("scan: %0d beams taken unchecked between test_mode rising and the resets, %0d gates open in the shift",
             unchecked, gate_pulses::opened_with_scan_en);
  endtask

  // G3: test_mode high while frames stream, with both resets changing between clock edges
  task automatic test_test_mode();
    start_traffic("test_mode");
    wait_matched(1000, "test_mode");
    $display("test_mode: %0d beams matched the model before test_mode rose", bench.beams_matched);

    // core resets: one falls in a high phase and rises in a low phase, the other the reverse
    bench.beam_checking = 1'b0;
    bench.queue_frame(2);
    bench.inside_ring_high(7.2);
    bench.test_mode = 1'b1;
    bench.wait_clk_cycles(20);
    at_busy_outputs(1'b1, 1.4, 1'b0);
    core_reset_edge("test_mode, core reset in a high phase");
    bench.wait_clk_cycles(RESET_CYCLES);
    bench.inside_clk_low(2.2);
    bench.rst_n = 1'b1;
    bench.wait_clk_cycles(1500);
    at_busy_outputs(1'b0, 0.6, 1'b0);
    core_reset_edge("test_mode, core reset in a low phase");
    bench.wait_clk_cycles(RESET_CYCLES);
    bench.inside_clk_high(3.1);
    bench.rst_n = 1'b1;
    bench.wait_clk_cycles(300);
    bench.inside_ring_high(11.4);
    bench.test_mode = 1'b0;

    // a core reset alone leaves the ring registers as they were
    bench.wait_ring_cycles(4);
    bench.expect_register(bench.SHIFT_REGISTER, '1, 32'(bench.shift_amount), "test_mode, SHIFT after core resets");
    bench.expect_register(bench.CONTROL_REGISTER, '1, 32'h1, "test_mode, CONTROL after core resets");

    // ring resets with bytes being forwarded
    bench.inside_ring_low(4.4);
    bench.test_mode = 1'b1;
    forward_traffic();
    bench.inside_ring_high(9.6);
    ring_reset_edge("test_mode, ring reset in a high phase");
    bench.wait_ring_cycles(3);
    bench.inside_ring_low(14.1);
    bench.ring_rst_n = 1'b1;
    bench.wait_ring_cycles(8);
    forward_traffic();
    bench.inside_ring_low(0.7);
    ring_reset_edge("test_mode, ring reset in a low phase");
    bench.wait_ring_cycles(3);
    bench.inside_ring_high(18.2);
    bench.ring_rst_n = 1'b1;
    bench.wait_ring_cycles(8);
    bench.inside_ring_high(2.5);
    bench.test_mode = 1'b0;

    // a ring reset returns every register to its reset value
    bench.wait_ring_cycles(4);
    bench.expect_register(bench.CONTROL_REGISTER, '1, 32'h0, "test_mode, CONTROL after ring resets");
    bench.expect_register(bench.SHIFT_REGISTER, '1, 32'h0, "test_mode, SHIFT after ring resets");
    bench.expect_register(bench.WEIGHT_ADDRESS_REGISTER, '1, 32'h0, "test_mode, WEIGHT_ADDRESS after ring resets");

    // both resets at once, with the engine enabled again so that snap_ready is high
    bench.load_settings("test_mode, before both resets");
    bench.queue_frame(3);
    bench.inside_ring_low(8.8);
    bench.test_mode = 1'b1;
    forward_traffic();
    at_busy_outputs(1'b1, 2.6, 1'b1);
    core_reset_edge("test_mode, both resets");
    ring_reset_edge("test_mode, both resets");
    bench.wait_clk_cycles(RESET_CYCLES);
    bench.inside_clk_low(3.3);
    bench.rst_n = 1'b1;
    bench.inside_ring_high(5.5);
    bench.ring_rst_n = 1'b1;
    bench.wait_ring_cycles(8);
    bench.inside_ring_low(12.9);
    bench.test_mode = 1'b0;
    bench.wait_ring_cycles(4);
    bench.expect_register(bench.CONTROL_REGISTER, '1, 32'h0, "test_mode, CONTROL after both resets");

    if (exercised != 6) begin
      bench.fail($sformatf("test_mode: only %0d of 6 reset edges met a high output", exercised));
    end
    bench.reset_both();
    bench.reload_and_check_frame(2, "test_mode, after the resets");
  endtask

  initial begin
    case (test_name)
      "scan": test_scan();
      "test_mode": test_test_mode();
      default: $fatal(1, "unknown test %s", test_name);
    endcase

    $display("gates watched %0d (%0d on clk, %0d on ring_clk), netlist gate cells %0d, pulses %0d, pulse failures %0d",
             gate_pulses::watched, gate_pulses::on_clk, gate_pulses::on_ring, gate_cells, gate_pulses::pulses,
             gate_pulses::failures);
    $display("beams matched %0d, wrong %0d, taken unchecked %0d", bench.beams_matched, bench.beams_wrong,
             bench.beams_unchecked);
    if (gate_pulses::watched == 0) begin
      bench.fail("no clock gate output was watched");
    end
    if (gate_cells < 0 || gate_pulses::watched != gate_cells) begin
      bench.fail($sformatf("%0d gates watched against %0d latch gate cells in the netlist", gate_pulses::watched,
                           gate_cells));
    end
    if (gate_pulses::on_clk + gate_pulses::on_ring != gate_pulses::watched) begin
      bench.fail("a gate's clock pin never carried a whole pulse of either clock");
    end
    if (bench.failures == 0 && gate_pulses::failures == 0) begin
      $display("MODES PASS: %s", test_name);
    end else begin
      $error("MODES FAIL: %s, %0d checks and %0d gate pulses failed", test_name, bench.failures, gate_pulses::failures);
    end
    $finish;
  end

  initial begin
    #(6.0e6);
    $error("MODES FAIL: %s, watchdog at %0.1f ns", test_name, $realtime);
    $finish;
  end

endmodule
