`timescale 1ns/1ps

module ring_handover_tb;

  localparam int LANES = 6;
  localparam int WORDS_PER_LANE = 512;
  localparam int WEIGHT_WORDS = LANES * WORDS_PER_LANE;
  localparam int TRIAL_WORDS = 12;
  localparam int TRIALS = 56;
  localparam real FIRST_OFFSET_NS = 0.4;
  localparam real OFFSET_STEP_NS = 7.3;

  typedef struct packed {
    logic [2:0] lane;
    logic [8:0] address;
    logic [31:0] data;
  } word_t;

  mode_bench bench();

  // handover state of the ring node, used to place the reset and to sort the trials
  wire weight_request = bench.dut.u_ring_node.weight_request;
  wire handover_two = bench.dut.u_ring_node.handover_two;
  wire core_acknowledge = bench.dut.u_ring_node.weight_acknowledge;
  wire acknowledge_seen = bench.dut.u_ring_node.weight_acknowledge_synced;

  // every write at the weight macro pins, in order
  word_t writes [$];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wire memory_clk = bench.dut.u_lane[lane].u_weight_memory.g_word32.u_macro.A_CLK;
    wire memory_enable = bench.dut.u_lane[lane].u_weight_memory.g_word32.u_macro.A_MEN;
    wire memory_write = bench.dut.u_lane[lane].u_weight_memory.g_word32.u_macro.A_WEN;
    wire [8:0] memory_address = bench.dut.u_lane[lane].u_weight_memory.g_word32.u_macro.A_ADDR;
    wire [31:0] memory_data = bench.dut.u_lane[lane].u_weight_memory.g_word32.u_macro.A_DIN;

    always @(posedge memory_clk) begin
      if (bench.rst_n === 1'b1 && $isunknown(memory_enable & memory_write)) begin
        bench.fail($sformatf("lane %0d: unknown write enable", lane));
      end
      if (memory_enable === 1'b1 && memory_write === 1'b1) begin
        writes.push_back('{lane: 3'(lane), address: memory_address, data: memory_data});
      end
    end
  end

  function automatic logic [31:0] stored(input int position);
    int address = position % WORDS_PER_LANE;
    case (position / WORDS_PER_LANE)
      0: return bench.dut.u_lane[0].u_weight_memory.g_word32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return bench.dut.u_lane[1].u_weight_memory.g_word32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return bench.dut.u_lane[2].u_weight_memory.g_word32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3: return bench.dut.u_lane[3].u_weight_memory.g_word32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4: return bench.dut.u_lane[4].u_weight_memory.g_word32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return bench.dut.u_lane[5].u_weight_memory.g_word32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  // the handover is over once the ring side sees the acknowledge low again
  bit handover_over = 1'b0;

  always @(negedge acknowledge_seen) begin
    handover_over = 1'b1;
  end

  int before_copy = 0;
  int after_copy = 0;
  int after_request = 0;
  int two_word = 0;
  int handover_written = 0;
  int handover_dropped = 0;

  // G5: ring_rst_n falls at a step across one weight handover of a short load
  task automatic trial(input int number);
    logic [31:0] previous [WEIGHT_WORDS];
    word_t words [TRIAL_WORDS];
    logic [31:0] packet [$];
    int start;
    int handover;
    int written_before;
    int size;
    int distinct;
    real offset_ns;
    string state;
    string what;

    // twelve words that cross a lane boundary in some trials, each the complement of the word it replaces
    start = (number * 389 + 505) % WEIGHT_WORDS;
    handover = number % 2 == 0 ? 1 : 3;
    offset_ns = FIRST_OFFSET_NS + OFFSET_STEP_NS * real'(number / 2);
    what = $sformatf("trial %0d (handover %0d, %0.1f ns after its request)", number, handover, offset_ns);
    for (int position = 0; position < WEIGHT_WORDS; position++) begin
      previous[position] = stored(position);
    end
    for (int i = 0; i < TRIAL_WORDS; i++) begin
      int position = (start + i) % WEIGHT_WORDS;
      words[i] = '{lane: 3'(position / WORDS_PER_LANE), address: 9'(position % WORDS_PER_LANE), data: ~previous[position]};
      packet.push_back(words[i].data);
    end
    bench.write_register(bench.WEIGHT_ADDRESS_REGISTER, {20'd0, words[0].lane, words[0].address});
    writes.delete();

    // ring_rst_n falls at the offset after the request of the chosen handover rises
    bench.ring_packet(bench.NODE_ADDRESS, 1'b1, bench.WEIGHT_DATA_REGISTER, packet);
    fork
      begin
        repeat (handover) @(posedge weight_request);
      end
      begin
        bench.wait_ring_cycles(200);
      end
    join_any
    disable fork;
    if (weight_request !== 1'b1) begin
      bench.fail({what, ": the handover never started"});
      return;
    end
    written_before = writes.size();
    handover_over = 1'b0;
    #(offset_ns);
    size = handover_two ? 2 : 1;
    if (handover_over) begin
      bench.fail({what, ": the reset fell after the handover had finished"});
    end else if (weight_request && !core_acknowledge) begin
      before_copy++;
      state = "request up, not copied";
    end else if (weight_request) begin
      after_copy++;
      state = "request up, copied";
    end else begin
      after_request++;
      state = "request down, acknowledge not seen low";
    end
    if (size == 2) begin
      two_word++;
    end
    bench.ring_rst_n = 1'b0;
    bench.ring_flush();
    #0.001;
    if (bench.ring_out_valid !== 1'b0) begin
      bench.fail({what, ": ring_out_valid did not fall at once with ring_rst_n"});
    end

    // the node takes bytes from the third edge after the release; ERROR is the first packet
    bench.wait_ring_cycles(3);
    bench.inside_ring_low(7.1);
    bench.ring_rst_n = 1'b1;
    bench.wait_ring_cycles(2);
    bench.expect_register(bench.ERROR_REGISTER, '1, 32'h0, {what, ": ERROR as the first packet"});
    bench.expect_register(bench.CONTROL_REGISTER, '1, 32'h0, {what, ": CONTROL"});
    bench.expect_register(bench.SHIFT_REGISTER, '1, 32'h0, {what, ": SHIFT"});
    bench.expect_register(bench.WEIGHT_ADDRESS_REGISTER, '1, 32'h0, {what, ": WEIGHT_ADDRESS"});
    bench.expect_register(bench.FRAME_COUNT_REGISTER, '1, 32'h0, {what, ": FRAME_COUNT"});
    bench.expect_register(bench.STATUS_REGISTER, '1, 32'h0, {what, ": STATUS"});
    bench.wait_clk_cycles(60);

    // words are written in order, each at most once more, and none past the interrupted handover
    distinct = 0;
    foreach (writes[k]) begin
      if (distinct > 0 && writes[k] === words[distinct - 1]) begin
        continue;
      end
      if (distinct >= written_before + size || writes[k] !== words[distinct]) begin
        bench.fail($sformatf("%s: write %0d is lane %0d word %0d data %h, expected lane %0d word %0d data %h", what,
                             k, writes[k].lane, writes[k].address, writes[k].data, words[distinct].lane,
                             words[distinct].address, words[distinct].data));
        break;
      end
      distinct++;
    end
    if (distinct < written_before) begin
      bench.fail($sformatf("%s: %0d words written, %0d before the handover", what, distinct, written_before));
    end
    if (distinct > written_before) begin
      handover_written++;
    end else begin
      handover_dropped++;
    end

    // the memories hold the written words and nothing else changed
    for (int position = 0; position < WEIGHT_WORDS; position++) begin
      logic [31:0] wanted = previous[position];
      for (int i = 0; i < distinct; i++) begin
        if ((start + i) % WEIGHT_WORDS == position) begin
          wanted = words[i].data;
        end
      end
      if (stored(position) !== wanted) begin
        bench.fail($sformatf("%s: lane %0d word %0d holds %h, expected %h", what, position / WORDS_PER_LANE,
                             position % WORDS_PER_LANE, stored(position), wanted));
        break;
      end
    end
    $display("%s: %s, %0d words in the handover, %0d written before it, %0d after", what, state, size,
             written_before, distinct - written_before);
  endtask

  initial begin
    gate_pulses::clk_high_ns = bench.CLK_HIGH_NS;
    gate_pulses::ring_high_ns = bench.RING_HALF_NS;
    bench.start_up("handover");
    $display("handover: ring_clk phase %0.3f ns", bench.ring_phase_ns);
    gate_pulses::armed = 1'b1;
    bench.load_weights("handover, first load");

    for (int number = 0; number < TRIALS; number++) begin
      trial(number);
    end
    if (before_copy == 0 || after_copy == 0 || after_request == 0 || two_word == 0 || two_word == TRIALS) begin
      bench.fail("the trials missed a phase of the handover or a handover size");
    end

    // software reloads the weights after a ring reset
    bench.reset_both();
    bench.reload_and_check_frame(0, "handover, after the trials");

    $display("handover trials %0d: %0d before the copy, %0d after it, %0d after the request fell; %0d of two words",
             TRIALS, before_copy, after_copy, after_request, two_word);
    $display("interrupted handovers written %0d, dropped %0d; gates watched %0d, pulse failures %0d",
             handover_written, handover_dropped, gate_pulses::watched, gate_pulses::failures);
    if (gate_pulses::watched == 0) begin
      bench.fail("no clock gate output was watched");
    end
    if (bench.failures == 0 && gate_pulses::failures == 0) begin
      $display("HANDOVER PASS");
    end else begin
      $error("HANDOVER FAIL: %0d checks and %0d gate pulses failed", bench.failures, gate_pulses::failures);
    end
    $finish;
  end

  initial begin
    #(4.0e6);
    $error("HANDOVER FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
