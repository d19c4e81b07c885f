module berea_bf_tb;

  // reset changes sit off the clock grid, so none shares a time step with a clock edge,
  // because a macro model missed its clock edge in Verilator when a reset fell in such a step
  timeunit 1ns;
  timeprecision 1fs;

  localparam int FRAME_BEATS = 1024;
  localparam int BINS = 64;
  localparam int ELEMENTS = 32;
  localparam int BEAMS = 48;
  localparam int LANES = 6;
  localparam int WORDS_PER_LANE = 512;
  localparam int WEIGHT_WORDS = LANES * WORDS_PER_LANE;
  localparam int FRAME_RESULTS = BINS * BEAMS;
  localparam int MAX_PACKET_WORDS = 255;
  localparam int NOMINAL_FRAME_CYCLES = 29440;
  localparam int FRAME_CYCLES_LIMIT = 16384;
  localparam int FRAME_LATENCY_LIMIT = 16416;
  localparam int CORE_HELD_EDGES = 5;
  localparam int RING_HELD_EDGES = 2;
  localparam int EVENT_SETTLE_RING_CYCLES = 24;
  localparam int ENABLE_SETTLE_RING_CYCLES = 4;
  localparam int CROSSING_RING_CYCLES = 3;
  localparam int WORKLOAD_FRAMES = 4;
  localparam int MARKER_LINES = 8192;
  localparam int STIMULUS_SLOTS = 8;
  localparam int MAX_FRAMES = 64;
  localparam real WATCHDOG_NS = 4.0e6;
  localparam real OFF_GRID_NS = 0.000125;
  localparam real RING_PERIOD_NS = 40.0;

  localparam logic [7:0] NODE_ADDRESS = 8'h2A;
  localparam logic [31:0] ID_VALUE = 32'h4246_0106;

  localparam logic [5:0] ID_REGISTER = 6'h00;
  localparam logic [5:0] CONTROL_REGISTER = 6'h01;
  localparam logic [5:0] SHIFT_REGISTER = 6'h02;
  localparam logic [5:0] STATUS_REGISTER = 6'h03;
  localparam logic [5:0] ERROR_REGISTER = 6'h04;
  localparam logic [5:0] FRAME_COUNT_REGISTER = 6'h05;
  localparam logic [5:0] WEIGHT_ADDRESS_REGISTER = 6'h06;
  localparam logic [5:0] WEIGHT_DATA_REGISTER = 6'h07;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] WRITE_REJECTED = 32'h1;
  localparam logic [31:0] FRAME_ERROR = 32'h2;
  localparam logic [31:0] BIN_ERROR = 32'h4;
  localparam logic [31:0] ALL_ERRORS = 32'h7;

  localparam int READY_NEVER = 0;
  localparam int READY_ALWAYS = 1;
  localparam int READY_RANDOM = 2;

  localparam logic [15:0] OUTCOME_COMPLETE = 16'h0200;
  localparam logic [15:0] OUTCOME_FRAME_ERROR = 16'h0400;
  localparam logic [15:0] OUTCOME_BIN_ERROR = 16'h0800;
  localparam logic [15:0] SEGMENT_END = 16'h1000;
  localparam logic [15:0] BACK_TO_BACK = 16'h2000;
  localparam logic [15:0] NO_MARKER = 16'hFFFF;

  typedef struct packed {
    logic [15:0] frame;
    logic [5:0] bin;
    logic [5:0] index;
    logic [31:0] data;
  } result_t;

  typedef struct packed {
    logic valid;
    logic [7:0] data;
  } ring_slot_t;

  typedef struct packed {
    logic [63:0] edge_number;
    logic capture;
    logic [7:0] data;
  } forward_t;

  typedef struct packed {
    logic [3:0] outcome;
    logic back_to_back;
  } marker_check_t;

  typedef struct packed {
    logic [9:0] index;
    logic frame;
    logic [5:0] bin;
    logic [47:0] data;
  } beat_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic snap_valid = 1'b0;
  logic snap_frame = 1'b0;
  logic [47:0] snap_data = '0;
  logic [5:0] snap_bin = '0;
  wire snap_ready;
  wire beam_valid;
  logic beam_ready = 1'b0;
  wire [31:0] beam_data;
  wire [5:0] beam_index;
  wire [5:0] beam_bin;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  berea_bf dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .snap_valid(snap_valid),
    .snap_ready(snap_ready),
    .snap_data(snap_data),
    .snap_frame(snap_frame),
    .snap_bin(snap_bin),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .beam_index(beam_index),
    .beam_bin(beam_bin),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 8.695;
  real half_period_ns = 4.3475;
  real ring_phase_ns = 0.0;
  int error_count = 0;
  bit checks_armed = 1'b0;
  longint clk_cycle = 0;

  // random numbers, identical in every simulator
  int unsigned random_state = 32'h2545_F491;
  int unsigned ready_random_state = 32'h9E37_79B9;

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_word();
    return xorshift(random_state);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic string now();
    return $sformatf("cycle %0d, %0.1f ns", clk_cycle, $realtime);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("CHECK FAILED [%s] %s: %s", test_name, now(), message);
    if (error_count >= 25) begin
      $display("BENCH FAIL: %0d checks failed, stopping", error_count);
      $error("berea_bf_tb: too many failed checks");
      $finish;
    end
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", error_count);
      $error("berea_bf_tb: %0d checks failed", error_count);
    end
    $finish;
  endfunction

  bit settings_read = 1'b0;

  function automatic void read_settings();
    if (settings_read)
      return;
    settings_read = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B1);
    if (random_state == 0)
      random_state = 1;
    ready_random_state = random_state ^ 32'h5A5A_A5A5;
    half_period_ns = real'(longint'(period_ns * 1000.0 + 0.5)) / 2000.0;
    ring_phase_ns = real'((seed * 7919 + 3) % 40000) / 1000.0 + 2.0 * OFF_GRID_NS;
  endfunction

  // clocks
  initial begin
    read_settings();
    forever #(half_period_ns) clk = ~clk;
  end

  initial begin
    read_settings();
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // weights, stimulus and reference data
  logic [31:0] weight_model [0:WEIGHT_WORDS-1];
  logic [31:0] weight_source [0:WEIGHT_WORDS-1];
  logic [47:0] stimulus [0:STIMULUS_SLOTS-1][0:FRAME_BEATS-1];
  logic [47:0] workload_beats [0:WORKLOAD_FRAMES*FRAME_BEATS-1];
  logic [43:0] reference_beams [0:WORKLOAD_FRAMES*FRAME_RESULTS-1];
  logic [7:0] workload_settings [0:1];
  logic [15:0] marker_lines [0:MARKER_LINES-1];
  logic [47:0] model_beats [0:FRAME_BEATS-1];
  int expected_shift = 0;

  function automatic longint output_stage(input longint total, input int shift);
    longint value = total;
    if (shift > 0)
      value = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value;
  endfunction

  function automatic logic [31:0] model_beam(input int bin, input int beam, input int shift);
    longint sum_i = 0;
    longint sum_q = 0;
    int lane = beam % LANES;
    int group = beam / LANES;
    int subband = bin / 16;
    int pair;
    logic [47:0] beat;
    logic [31:0] word;
    logic [23:0] sample;
    logic [15:0] weight;
    longint sample_i;
    longint sample_q;
    longint weight_i;
    longint weight_q;
    for (int element = 0; element < ELEMENTS; element++) begin
      /*verilator unroll_disable*/
      pair = element / 2;
      beat = model_beats[pair * BINS + bin];
      word = weight_model[lane * WORDS_PER_LANE + subband * 128 + group * 16 + pair];
      sample = element[0] ? beat[47:24] : beat[23:0];
      weight = element[0] ? word[31:16] : word[15:0];
      sample_i = longint'($signed(sample[11:0]));
      sample_q = longint'($signed(sample[23:12]));
      weight_i = longint'($signed(weight[7:0]));
      weight_q = longint'($signed(weight[15:8]));
      sum_i += sample_i * weight_i - sample_q * weight_q;
      sum_q += sample_i * weight_q + sample_q * weight_i;
    end
    return {16'(output_stage(sum_q, shift)), 16'(output_stage(sum_i, shift))};
  endfunction

  function automatic void random_weights();
    for (int i = 0; i < WEIGHT_WORDS; i++) begin
      /*verilator unroll_disable*/
      weight_source[i] = random_word();
    end
  endfunction

  // samples of the given width, with an occasional full-scale value
  function automatic logic [11:0] random_sample(input int bits);
    int value;
    if (random_below(256) == 0)
      return random_below(2) != 0 ? 12'h800 : 12'h7FF;
    value = int'(random_word() % (1 << bits)) - (1 << (bits - 1));
    return value[11:0];
  endfunction

  function automatic void random_frame(input int slot, input int bits);
    for (int sample = 0; sample < 4 * FRAME_BEATS; sample++) begin
      /*verilator unroll_disable*/
      stimulus[slot][sample / 4][12 * (sample % 4) +: 12] = random_sample(bits);
    end
  endfunction

  // core domain: writer model and scoreboard
  int core_release_edges = 0;
  bit core_held = 1'b1;
  logic [47:0] writer_beats [0:FRAME_BEATS-1];
  int writer_count = 0;
  bit writer_inside = 1'b0;
  bit writer_silent = 1'b0;
  int frames_completed = 0;
  int frames_finished = 0;
  int beams_taken = 0;
  int beats_taken = 0;
  longint last_beat_taken_cycle = -1;
  logic [31:0] writer_errors = '0;
  result_t beam_expect [$];
  marker_check_t marker_checks [$];
  longint frame_last_beat_cycle [0:MAX_FRAMES-1];
  longint frame_last_beam_cycle [0:MAX_FRAMES-1];
  real frame_last_beam_time [0:MAX_FRAMES-1];
  real frame_first_beat_time [0:MAX_FRAMES-1];
  int frame_count_base = 0;
  bit frame_idle_at_last_beat [0:MAX_FRAMES-1];
  bit beam_held = 1'b0;
  logic [43:0] beam_held_value = '0;
  int ready_mode = READY_NEVER;
  int ready_percent = 50;
  bit engine_disabled = 1'b0;
  bit ready_held_low = 1'b0;

  function automatic void queue_frame_results(input longint cycle);
    int frame = frames_completed;
    if (frame >= MAX_FRAMES) begin
      fail("more frames than the bench can record");
      return;
    end
    frame_last_beat_cycle[frame] = cycle;
    frame_idle_at_last_beat[frame] = beam_expect.size() == 0;
    model_beats = writer_beats;
    for (int result = 0; result < FRAME_RESULTS; result++) begin
      /*verilator unroll_disable*/
      beam_expect.push_back('{frame: 16'(frame), bin: 6'(result / BEAMS), index: 6'(result % BEAMS),
                              data: model_beam(result / BEAMS, result % BEAMS, expected_shift)});
    end
    frames_completed++;
  endfunction

  // outcome bits: 0 stored, 1 frame complete, 2 frame error, 3 bin error
  function automatic logic [3:0] writer_take(input logic frame, input logic [5:0] bin,
                                             input logic [47:0] data, input longint cycle);
    logic [3:0] outcome = '0;
    if (writer_inside && !frame) begin
      if (bin == 6'(writer_count % BINS)) begin
        writer_beats[writer_count] = data;
        writer_count++;
        outcome[0] = 1'b1;
        if (writer_count == FRAME_BEATS) begin
          outcome[1] = 1'b1;
          writer_inside = 1'b0;
          writer_silent = 1'b0;
          queue_frame_results(cycle);
        end
      end else begin
        outcome[3] = 1'b1;
        writer_inside = 1'b0;
        writer_silent = 1'b1;
      end
    end else begin
      if (writer_inside) begin
        outcome[2] = 1'b1;
        writer_inside = 1'b0;
      end
      if (frame) begin
        if (bin == 0 && engine_disabled) begin
          outcome[2] = 1'b1;
          writer_silent = 1'b1;
        end else if (bin == 0) begin
          writer_inside = 1'b1;
          writer_beats[0] = data;
          writer_count = 1;
          outcome[0] = 1'b1;
          if (frames_completed < MAX_FRAMES)
            frame_first_beat_time[frames_completed] = $realtime;
        end else begin
          outcome[3] = 1'b1;
          writer_silent = 1'b1;
        end
      end else if (!writer_silent) begin
        outcome[2] = 1'b1;
        writer_silent = 1'b1;
      end
    end
    if (outcome[2])
      writer_errors |= FRAME_ERROR;
    if (outcome[3])
      writer_errors |= BIN_ERROR;
    return outcome;
  endfunction

  function automatic void writer_reset();
    writer_inside = 1'b0;
    writer_silent = 1'b0;
    writer_count = 0;
  endfunction

  function automatic void check_beam(input longint cycle);
    result_t wanted;
    if (beam_expect.size() == 0) begin
      fail($sformatf("unexpected beam: index %0d bin %0d data %h", beam_index, beam_bin, beam_data));
      return;
    end
    wanted = beam_expect.pop_front();
    if (beam_index !== wanted.index || beam_bin !== wanted.bin)
      fail($sformatf("beam order: frame %0d expected beam %0d bin %0d, seen beam %0d bin %0d",
                     wanted.frame, wanted.index, wanted.bin, beam_index, beam_bin));
    else if (beam_data !== wanted.data)
      fail($sformatf("beam value: frame %0d bin %0d beam %0d expected %h, seen %h (shift %0d)",
                     wanted.frame, wanted.bin, wanted.index, wanted.data, beam_data, expected_shift));
    beams_taken++;
    if (wanted.bin == 6'(BINS - 1) && wanted.index == 6'(BEAMS - 1)) begin
      frame_last_beam_cycle[6'(wanted.frame)] = cycle;
      frame_last_beam_time[6'(wanted.frame)] = $realtime;
      frames_finished++;
    end
  endfunction

  always @(posedge clk) begin : core_monitor
    longint cycle;
    logic [3:0] outcome;
    marker_check_t marker;
    cycle = clk_cycle;
    clk_cycle <= clk_cycle + 1;
    if (rst_n !== 1'b1)
      core_release_edges = 0;
    else if (core_release_edges < 1000)
      core_release_edges++;
    core_held = rst_n !== 1'b1 || core_release_edges <= CORE_HELD_EDGES;

    if (checks_armed) begin
      if ($isunknown(snap_ready) || $isunknown(beam_valid))
        fail($sformatf("unknown handshake output: snap_ready %b beam_valid %b", snap_ready, beam_valid));
      if (core_held && snap_ready !== 1'b0)
        fail($sformatf("snap_ready high %0d edges after rst_n rose, inside reset or settle window",
                       core_release_edges));
      if (ready_held_low && snap_ready !== 1'b0) begin
        fail("snap_ready high while the engine is disabled and the writer waits");
        ready_held_low = 1'b0;
      end
      if (rst_n !== 1'b1 && beam_valid !== 1'b0)
        fail("beam_valid high while rst_n is low");
      if (beam_held && (beam_valid !== 1'b1 || {beam_data, beam_index, beam_bin} !== beam_held_value))
        fail($sformatf("beam output changed before it was taken: held %h, now valid %b %h",
                       beam_held_value, beam_valid, {beam_data, beam_index, beam_bin}));
    end

    if (snap_valid === 1'b1 && snap_ready === 1'b1) begin
      if (core_held)
        fail("snapshot beat taken while the core domain is in reset");
      if (last_beat_taken_cycle >= 0 && marker_checks.size() != 0 && marker_checks[0].back_to_back
          && cycle != last_beat_taken_cycle + 1)
        fail($sformatf("stimulus not back to back: beat taken %0d cycles after the previous one",
                       cycle - last_beat_taken_cycle));
      outcome = writer_take(snap_frame, snap_bin, snap_data, cycle);
      beats_taken++;
      last_beat_taken_cycle = cycle;
      if (marker_checks.size() != 0) begin
        marker = marker_checks.pop_front();
        if (outcome !== marker.outcome)
          fail($sformatf("writer models disagree on beat %0d (frame %b bin %0d): bench %b, reference %b",
                         beats_taken - 1, snap_frame, snap_bin, outcome, marker.outcome));
      end
    end

    if (beam_valid === 1'b1 && beam_ready === 1'b1) begin
      if (core_held)
        fail("beam taken while the core domain is in reset or its settle window");
      check_beam(cycle);
    end
    beam_held = beam_valid === 1'b1 && beam_ready !== 1'b1;
    beam_held_value = {beam_data, beam_index, beam_bin};
  end

  always @(posedge clk) begin : ready_driver
    case (ready_mode)
      READY_ALWAYS: beam_ready <= 1'b1;
      READY_RANDOM: beam_ready <= (xorshift(ready_random_state) % 100) < ready_percent;
      default: beam_ready <= 1'b0;
    endcase
  end

  always @(negedge rst_n) begin : core_reset_entry
    beam_expect.delete();
    writer_reset();
    beam_held = 1'b0;
    #0.1;
    if (checks_armed && (snap_ready !== 1'b0 || beam_valid !== 1'b0))
      fail($sformatf("snap_ready %b and beam_valid %b did not fall at once with rst_n", snap_ready, beam_valid));
  end

  // ring domain: port monitor and driver
  longint ring_edge = 0;
  int ring_release_edges = 0;
  ring_slot_t ring_queue [$];
  forward_t ring_expect [$];
  logic [7:0] ring_capture [$];
  logic [31:0] ring_words [$];
  logic [31:0] ring_results [$];
  int ring_gap_percent = 0;
  int parse_index = 0;
  logic [7:0] parse_destination = '0;
  logic parse_write = 1'b0;
  int parse_count = 0;
  logic [5:0] parse_register = '0;
  real weight_word_times [$];
  real last_packet_end_time = 0.0;

  function automatic forward_t ring_parse(input logic [7:0] value);
    forward_t forward;
    forward.edge_number = 64'(ring_edge + 3);
    forward.capture = 1'b0;
    forward.data = value;
    case (parse_index)
      0: parse_destination = value;
      1: begin
        parse_write = value[7];
        parse_register = value[5:0];
        if (parse_destination == NODE_ADDRESS)
          forward.data = value | 8'h40;
      end
      2: parse_count = int'(value);
      default: begin
        forward.capture = parse_destination == NODE_ADDRESS && !parse_write;
        if (parse_destination == NODE_ADDRESS && parse_write && parse_register == WEIGHT_DATA_REGISTER
            && (parse_index - 3) % 4 == 3)
          weight_word_times.push_back($realtime);
      end
    endcase
    parse_index++;
    if (parse_index >= 3 && parse_index == 3 + 4 * parse_count) begin
      parse_index = 0;
      if (parse_destination == NODE_ADDRESS)
        last_packet_end_time = $realtime;
    end
    return forward;
  endfunction

  always @(posedge ring_clk) begin : ring_port
    forward_t forward;
    ring_slot_t slot;
    ring_edge = ring_edge + 1;
    if (ring_rst_n !== 1'b1)
      ring_release_edges = 0;
    else if (ring_release_edges < 1000)
      ring_release_edges++;

    if (checks_armed) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (ring_expect.size() != 0 && ring_expect[0].edge_number == 64'(ring_edge)) begin
        forward = ring_expect.pop_front();
        if (ring_out_valid !== 1'b1)
          fail($sformatf("ring byte %h not presented two ring cycles after it was taken", forward.data));
        else if (forward.capture)
          ring_capture.push_back(ring_out_data);
        else if (ring_out_data !== forward.data)
          fail($sformatf("forwarded ring byte: expected %h, seen %h", forward.data, ring_out_data));
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid high with no byte due (data %h, %0d edges after ring reset)",
                       ring_out_data, ring_release_edges));
      end
    end

    if (ring_in_valid === 1'b1 && ring_rst_n === 1'b1 && ring_release_edges > RING_HELD_EDGES)
      ring_expect.push_back(ring_parse(ring_in_data));

    if (ring_queue.size() != 0 && !(ring_gap_percent != 0 && random_below(100) < ring_gap_percent)) begin
      slot = ring_queue.pop_front();
      ring_in_valid <= slot.valid;
      ring_in_data <= slot.data;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'(ring_edge);
    end
  end

  always @(negedge ring_rst_n) begin : ring_reset_entry
    ring_expect.delete();
    parse_index = 0;
    frame_count_base = frames_finished;
    #0.1;
    if (checks_armed && ring_out_valid !== 1'b0)
      fail("ring_out_valid did not fall at once with ring_rst_n");
  end

  // ring tasks
  task automatic ring_send(input logic [7:0] value);
    ring_queue.push_back('{valid: 1'b1, data: value});
  endtask

  // a read carries filler bytes that the node must replace
  task automatic ring_packet(input logic [7:0] destination, input logic write, input logic served,
                             input logic [5:0] address, input int count);
    logic [31:0] word;
    ring_send(destination);
    ring_send({write, served, address});
    ring_send(8'(count));
    for (int i = 0; i < count; i++) begin
      /*verilator unroll_disable*/
      word = write ? ring_words[i] : 32'hC35A_A53C ^ 32'(i);
      for (int part = 0; part < 4; part++) begin
        /*verilator unroll_disable*/
        ring_send(word[8*part +: 8]);
      end
    end
  endtask

  task automatic ring_wait();
    do
      @(negedge ring_clk);
    while (ring_queue.size() != 0 || ring_in_valid === 1'b1 || ring_expect.size() != 0);
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [31:0] value);
    ring_words.delete();
    ring_words.push_back(value);
    ring_packet(NODE_ADDRESS, 1'b1, 1'b0, address, 1);
    ring_wait();
  endtask

  task automatic ring_read(input logic [5:0] address, input int count);
    ring_capture.delete();
    ring_packet(NODE_ADDRESS, 1'b0, 1'b0, address, count);
    ring_wait();
    ring_results.delete();
    if (ring_capture.size() != 4 * count) begin
      fail($sformatf("read of register %h returned %0d bytes, expected %0d", address,
                     ring_capture.size(), 4 * count));
      return;
    end
    for (int i = 0; i < count; i++)
      ring_results.push_back({ring_capture[4*i+3], ring_capture[4*i+2], ring_capture[4*i+1], ring_capture[4*i]});
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    ring_read(address, 1);
    value = ring_results.size() != 0 ? ring_results[0] : 'x;
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] mask,
                                 input logic [31:0] wanted, input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, wanted, mask));
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic clear_errors();
    ring_write(ERROR_REGISTER, ALL_ERRORS);
    expect_register(ERROR_REGISTER, '1, 32'h0, "ERROR after clearing");
    writer_errors = '0;
  endtask

  task automatic expect_errors(input logic [31:0] wanted, input string what);
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_register(ERROR_REGISTER, '1, wanted, what);
  endtask

  task automatic expect_frame_count(input string what);
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_register(FRAME_COUNT_REGISTER, '1, 32'((frames_finished - frame_count_base) % 65536), what);
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] status;
    int reads = 0;
    do begin
      read_register(STATUS_REGISTER, status);
      reads++;
    end while (status[0] !== 1'b0 && reads < 5000);
    if (status[0] !== 1'b0)
      fail($sformatf("%s: BUSY never fell", what));
  endtask

  // every weight word from address 0, in back-to-back packets
  task automatic queue_weight_load();
    int count;
    ring_write(WEIGHT_ADDRESS_REGISTER, 32'h0);
    ring_words.delete();
    for (int word = 0; word < WEIGHT_WORDS; word++) begin
      /*verilator unroll_disable*/
      ring_words.push_back(weight_source[word]);
      if (ring_words.size() == MAX_PACKET_WORDS || word == WEIGHT_WORDS - 1) begin
        count = ring_words.size();
        ring_packet(NODE_ADDRESS, 1'b1, 1'b0, WEIGHT_DATA_REGISTER, count);
        ring_words.delete();
      end
    end
  endtask

  // WEIGHT_ADDRESS and the weight model follow every accepted word
  task automatic load_weights(input string what);
    int saved_gap = ring_gap_percent;
    ring_gap_percent = 0;
    ring_wait();
    queue_weight_load();
    ring_wait();
    ring_gap_percent = saved_gap;
    for (int i = 0; i < WEIGHT_WORDS; i++) begin
      /*verilator unroll_disable*/
      weight_model[i] = weight_source[i];
    end
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, 32'h0, {what, ": WEIGHT_ADDRESS after a full load"});
    expect_register(ERROR_REGISTER, WRITE_REJECTED, 32'h0, {what, ": no word refused during the load"});
  endtask

  task automatic enable_engine(input int shift);
    ring_write(SHIFT_REGISTER, 32'(shift));
    ring_write(CONTROL_REGISTER, 32'h1);
    expected_shift = shift;
  endtask

  // snapshot driver: beat n of a frame waits until n / 1024 of frame_spacing has passed
  beat_t snap_queue [$];
  int frame_spacing = 0;
  int beats_queued = 0;
  longint snap_frame_start = 0;

  logic [9:0] driven_index = '0;

  always @(posedge clk) begin : snapshot_driver
    beat_t beat;
    if (snap_valid === 1'b1 && snap_ready === 1'b1 && driven_index == 0)
      snap_frame_start = clk_cycle;
    if (!(snap_valid === 1'b1 && snap_ready !== 1'b1)) begin
      if (snap_queue.size() != 0
          && (snap_queue[0].index == 0 || frame_spacing == 0
              || clk_cycle >= snap_frame_start + (longint'(snap_queue[0].index) * frame_spacing) / longint'(FRAME_BEATS))) begin
        beat = snap_queue.pop_front();
        driven_index = beat.index;
        snap_valid <= 1'b1;
        snap_frame <= beat.frame;
        snap_bin <= beat.bin;
        snap_data <= beat.data;
      end else begin
        snap_valid <= 1'b0;
      end
    end
  end

  task automatic queue_beat(input logic [9:0] index, input logic frame, input logic [5:0] bin,
                            input logic [47:0] data);
    snap_queue.push_back('{index: index, frame: frame, bin: bin, data: data});
    beats_queued++;
  endtask

  task automatic queue_frame(input int slot);
    for (int n = 0; n < FRAME_BEATS; n++) begin
      /*verilator unroll_disable*/
      queue_beat(10'(n), n == 0, 6'(n % BINS), stimulus[slot][n]);
    end
  endtask

  task automatic wait_beats_taken();
    while (beats_taken < beats_queued)
      @(negedge clk);
  endtask

  task automatic send_frame(input int slot);
    queue_frame(slot);
    wait_beats_taken();
  endtask

  task automatic wait_frames_completed(input int count);
    while (frames_completed < count)
      @(negedge clk);
  endtask

  task automatic wait_frames_finished(input int count);
    while (frames_finished < count)
      @(negedge clk);
  endtask

  task automatic wait_drained();
    while (beam_expect.size() != 0)
      @(negedge clk);
  endtask

  task automatic wait_clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic after_clk_fall();
    @(negedge clk);
    #(OFF_GRID_NS);
  endtask

  task automatic after_ring_fall();
    @(negedge ring_clk);
    #(OFF_GRID_NS);
  endtask

  // a whole number of picoseconds after a falling clk edge, then off the grid
  task automatic inside_clk_cycle(input int percent);
    @(negedge clk);
    #(real'(longint'(period_ns * real'(percent) * 10.0)) / 1000.0 + OFF_GRID_NS);
  endtask

  // reset and start-up
  task automatic start_up();
    #(1.0 + OFF_GRID_NS);
    checks_armed = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(4);
    if (seed % 2 == 0) begin
      after_ring_fall();
      ring_rst_n = 1'b1;
      after_clk_fall();
      rst_n = 1'b1;
    end else begin
      after_clk_fall();
      rst_n = 1'b1;
      after_ring_fall();
      ring_rst_n = 1'b1;
    end
    wait_ring_cycles(8);
    expect_register(ID_REGISTER, '1, ID_VALUE, "ID after reset");
  endtask

  task automatic start_with_weights(input int shift);
    start_up();
    random_weights();
    load_weights("start-up");
    enable_engine(shift);
  endtask

  // sustained traffic, both figures and the cross-check against the reference model
  task automatic test_workload();
    int shift;
    int disagreements = 0;
    longint interval;
    longint frame_cycles = 0;
    longint latency;
    longint frame_latency = 0;
    longint start;
    logic [43:0] bench_beam;
    logic [43:0] reference_beam;
    int frame;
    int result;

    $readmemh("tests/cases/workload_weights.hex", weight_source);
    $readmemh("tests/cases/workload_frames.hex", workload_beats);
    $readmemh("tests/cases/workload_beams.hex", reference_beams);
    $readmemh("tests/cases/workload_settings.hex", workload_settings);
    shift = int'(workload_settings[0]);
    if (workload_settings[1] !== 8'(WORKLOAD_FRAMES))
      fail($sformatf("workload vectors hold %0d frames, the bench expects %0d", workload_settings[1], WORKLOAD_FRAMES));
    for (int beat = 0; beat < WORKLOAD_FRAMES * FRAME_BEATS; beat++) begin
      /*verilator unroll_disable*/
      stimulus[beat / FRAME_BEATS][beat % FRAME_BEATS] = workload_beats[beat];
    end

    start_up();
    load_weights("workload");

    for (int entry = 0; entry < WORKLOAD_FRAMES * FRAME_RESULTS; entry++) begin
      /*verilator unroll_disable*/
      frame = entry / FRAME_RESULTS;
      result = entry % FRAME_RESULTS;
      if (result == 0)
        model_beats = stimulus[frame];
      bench_beam = {6'(result / BEAMS), 6'(result % BEAMS), model_beam(result / BEAMS, result % BEAMS, shift)};
      reference_beam = reference_beams[entry];
      if (bench_beam !== reference_beam) begin
        disagreements++;
        if (disagreements <= 5)
          fail($sformatf("bench and reference models disagree: frame %0d bin %0d beam %0d bench %h reference %h",
                         frame, result / BEAMS, result % BEAMS, bench_beam, reference_beam));
      end
    end
    $display("workload: bench model checked against %0d reference beams, %0d disagree",
             WORKLOAD_FRAMES * FRAME_RESULTS, disagreements);

    ready_mode = READY_ALWAYS;
    enable_engine(shift);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));

    frame_spacing = 0;
    for (int frame = 0; frame < WORKLOAD_FRAMES; frame++)
      queue_frame(frame);
    wait_beats_taken();
    wait_frames_finished(WORKLOAD_FRAMES);
    for (int frame = 1; frame < WORKLOAD_FRAMES; frame++) begin
      interval = frame_last_beam_cycle[frame] - frame_last_beam_cycle[frame - 1];
      $display("workload: saturated frame %0d, last beam %0d cycles after the previous frame's", frame, interval);
      if (interval > frame_cycles)
        frame_cycles = interval;
    end

    frame_spacing = NOMINAL_FRAME_CYCLES;
    for (int frame = 0; frame < 2; frame++) begin
      start = clk_cycle;
      queue_frame(frame);
      while (clk_cycle < start + longint'(NOMINAL_FRAME_CYCLES))
        @(negedge clk);
    end
    wait_beats_taken();
    wait_frames_finished(WORKLOAD_FRAMES + 2);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    for (int frame = WORKLOAD_FRAMES; frame < WORKLOAD_FRAMES + 2; frame++) begin
      latency = frame_last_beam_cycle[frame] - frame_last_beat_cycle[frame];
      $display("workload: nominal frame %0d, last beam %0d cycles after its last beat", frame, latency);
      if (!frame_idle_at_last_beat[frame])
        fail($sformatf("frame %0d: engine not idle at its last beat, latency not measured as specified", frame));
      if (latency > frame_latency)
        frame_latency = latency;
    end

    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE frame_latency_cycles %0d", frame_latency);
    if (frame_cycles > longint'(FRAME_CYCLES_LIMIT))
      fail($sformatf("steady frame interval %0d cycles, limit %0d", frame_cycles, FRAME_CYCLES_LIMIT));
    if (frame_latency > longint'(FRAME_LATENCY_LIMIT))
      fail($sformatf("frame latency %0d cycles, limit %0d", frame_latency, FRAME_LATENCY_LIMIT));

    expect_frame_count("FRAME_COUNT after the workload");
    expect_register(ERROR_REGISTER, '1, 32'h0, "ERROR after the workload");
    expect_register(STATUS_REGISTER, '1, BUSY, "STATUS with the engine enabled");
  endtask

  // output back-pressure
  task automatic test_backpressure();
    int stalled_cycles = 0;

    ready_mode = READY_NEVER;
    start_with_weights(0);
    for (int slot = 0; slot < 3; slot++)
      random_frame(slot, 6);
    frame_spacing = 0;
    for (int slot = 0; slot < 3; slot++)
      queue_frame(slot);

    wait_frames_completed(2);
    while (stalled_cycles < 4000 && clk_cycle < 400000) begin
      @(negedge clk);
      stalled_cycles = snap_valid === 1'b1 && snap_ready !== 1'b1 ? stalled_cycles + 1 : 0;
    end
    if (stalled_cycles < 4000)
      fail("snap_ready never fell with beam_ready held low");
    if (frames_completed != 2 || writer_inside)
      fail($sformatf("third frame started while both halves were full: %0d frames complete", frames_completed));
    if (beam_valid !== 1'b1)
      fail("no result presented while beam_ready is low");
    if (beams_taken != 0)
      fail("results taken with beam_ready low");
    $display("backpressure: input stalled, releasing beam_ready at %s", now());

    ready_mode = READY_ALWAYS;
    wait_clk_cycles(400);
    ready_mode = READY_RANDOM;
    for (int phase = 0; frames_finished < 3; phase++) begin
      ready_percent = (phase % 4 == 0) ? 5 : (phase % 4 == 1) ? 50 : (phase % 4 == 2) ? 95 : 30;
      wait_clk_cycles(1500);
    end
    ready_mode = READY_ALWAYS;
    wait_beats_taken();
    expect_frame_count("FRAME_COUNT after back-pressure");
    expect_register(ERROR_REGISTER, '1, 32'h0, "ERROR after back-pressure");
  endtask

  // rst_n alone in mid-traffic, then with the engine disabled
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] address;
    real release_time;
    real reset_fall_time;
    real reset_rise_time;
    int finished_before;
    int words_before_reset;
    int accepted;
    int refused;
    int refused_least = 0;
    int refused_most = 0;

    ready_mode = READY_ALWAYS;
    start_with_weights(7);
    for (int slot = 0; slot < 5; slot++)
      random_frame(slot, 12);

    frame_spacing = 0;
    send_frame(0);
    wait_frames_finished(1);
    expect_frame_count("FRAME_COUNT before the core reset");
    clear_errors();

    send_frame(1);
    frame_spacing = 16 * FRAME_BEATS;
    queue_frame(2);
    while (frames_completed < 2 || !writer_inside || writer_count < 300)
      @(negedge clk);
    wait_clk_cycles(random_below(8));
    inside_clk_cycle(random_below(90) + 5);
    $display("core_reset: rst_n asserted at %s, frame %0d in the writer at beat %0d, %0d results pending",
             now(), frames_completed, writer_count, beam_expect.size());
    rst_n = 1'b0;
    frame_spacing = 0;

    wait_ring_cycles(5);
    expect_register(STATUS_REGISTER, CORE_RESET, CORE_RESET, "CORE_RESET during the core reset");
    expect_register(CONTROL_REGISTER, '1, 32'h1, "CONTROL kept through the core reset");
    expect_register(SHIFT_REGISTER, '1, 32'h7, "SHIFT kept through the core reset");
    expect_register(FRAME_COUNT_REGISTER, '1, 32'h1, "FRAME_COUNT kept through the core reset");
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, 32'h0, "WEIGHT_ADDRESS kept through the core reset");
    ring_write(SHIFT_REGISTER, 32'h3);
    expect_register(SHIFT_REGISTER, '1, 32'h7, "SHIFT write refused during the core reset");
    expect_register(ERROR_REGISTER, WRITE_REJECTED, WRITE_REJECTED, "WRITE_REJECTED for a SHIFT write in core reset");

    // status read whose first byte is taken at the first ring edge after the core reset ends
    @(posedge ring_clk);
    #1.0;
    ring_capture.delete();
    ring_packet(NODE_ADDRESS, 1'b0, 1'b0, STATUS_REGISTER, 1);
    @(posedge ring_clk);
    after_clk_fall();
    rst_n = 1'b1;
    release_time = $realtime;
    ring_wait();
    if (ring_capture.size() != 4) begin
      fail("status read after the core reset returned no data");
    end else begin
      status = {ring_capture[3], ring_capture[2], ring_capture[1], ring_capture[0]};
      $display("core_reset: rst_n released at %0.1f ns, first STATUS read %h", release_time, status);
      if ((status & ~(BUSY | CORE_RESET)) !== 32'h0)
        fail($sformatf("STATUS right after the core reset: %h, only BUSY or CORE_RESET may be set", status));
    end

    // the rest of the interrupted frame is discarded, then a new frame uses the kept shift
    wait_beats_taken();
    if (frames_completed != 2 || writer_inside)
      fail("beats of the interrupted frame were stored after the core reset");
    expect_errors(WRITE_REJECTED | FRAME_ERROR, "ERROR after the core reset");
    expect_register(STATUS_REGISTER, '1, BUSY, "STATUS after the core reset");
    clear_errors();
    send_frame(3);
    wait_frames_finished(2);
    wait_drained();
    expect_frame_count("FRAME_COUNT after the core reset");
    expect_register(ERROR_REGISTER, '1, 32'h0, "ERROR after a clean frame");

    // second core reset with the engine disabled and idle
    ring_write(CONTROL_REGISTER, 32'h0);
    wait_not_busy("disable before the second core reset");
    after_clk_fall();
    rst_n = 1'b0;
    wait_ring_cycles(5);
    ring_write(SHIFT_REGISTER, 32'h9);
    ring_write(WEIGHT_DATA_REGISTER, 32'h1234_5678);
    expect_register(SHIFT_REGISTER, '1, 32'h7, "SHIFT write refused with only the core in reset");
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, 32'h0, "weight word refused with only the core in reset");
    expect_register(ERROR_REGISTER, '1, WRITE_REJECTED, "WRITE_REJECTED from CORE_RESET alone");
    after_clk_fall();
    rst_n = 1'b1;
    wait_ring_cycles(6);
    expect_register(STATUS_REGISTER, '1, 32'h0, "STATUS idle after the second core reset");
    clear_errors();
    enable_engine(9);
    expect_register(SHIFT_REGISTER, '1, 32'h9, "SHIFT accepted after the core reset");
    expect_register(ERROR_REGISTER, '1, 32'h0, "no refusal after the core reset");
    finished_before = frames_finished;
    send_frame(4);
    wait_frames_finished(finished_before + 1);
    wait_drained();
    expect_frame_count("FRAME_COUNT after the second core reset");

    // core reset in the middle of a back-to-back weight load
    ring_write(CONTROL_REGISTER, 32'h0);
    wait_not_busy("disable before the weight load");
    clear_errors();
    random_weights();
    weight_word_times.delete();
    words_before_reset = 16 + random_below(WEIGHT_WORDS - 256);
    queue_weight_load();
    while (weight_word_times.size() < words_before_reset)
      @(negedge clk);
    inside_clk_cycle(random_below(90) + 5);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    wait_ring_cycles(12 + random_below(20));
    after_clk_fall();
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    $display("core_reset: rst_n low from %0.1f to %0.1f ns, after weight word %0d",
             reset_fall_time, reset_rise_time, words_before_reset);
    ring_wait();

    // CORE_RESET reaches the ring node through a synchronizer, so a word whose last byte is within
    // a few ring cycles of either end of the window may go either way
    foreach (weight_word_times[i]) begin
      if (weight_word_times[i] > reset_fall_time + CROSSING_RING_CYCLES * RING_PERIOD_NS
          && weight_word_times[i] <= reset_rise_time)
        refused_least++;
      if (weight_word_times[i] > reset_fall_time
          && weight_word_times[i] <= reset_rise_time + CORE_HELD_EDGES * period_ns
                                     + CROSSING_RING_CYCLES * RING_PERIOD_NS)
        refused_most++;
    end
    if (weight_word_times.size() != WEIGHT_WORDS)
      fail($sformatf("%0d weight words sent, expected %0d", weight_word_times.size(), WEIGHT_WORDS));
    read_register(WEIGHT_ADDRESS_REGISTER, address);
    accepted = int'(address[11:9]) * WORDS_PER_LANE + int'(address[8:0]);
    refused = (WEIGHT_WORDS - accepted) % WEIGHT_WORDS;
    $display("core_reset: %0d weight words refused, %0d to %0d sent in the reset window", refused,
             refused_least, refused_most);
    if (address[31:12] !== 20'h0 || refused < refused_least || refused > refused_most || refused == 0)
      fail($sformatf("WEIGHT_ADDRESS %h after the interrupted load: %0d words refused, expected %0d to %0d",
                     address, refused, refused_least, refused_most));
    expect_register(ERROR_REGISTER, '1, WRITE_REJECTED, "WRITE_REJECTED for weight words sent in the core reset");
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_register(STATUS_REGISTER, '1, 32'h0, "STATUS after the interrupted load, no weight handover left");

    // reload, then one frame reads every weight word
    clear_errors();
    random_weights();
    load_weights("reload after the core reset in a weight load");
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_register(STATUS_REGISTER, '1, 32'h0, "STATUS after the reload, WEIGHT_PENDING low");
    enable_engine(4);
    random_frame(5, 12);
    finished_before = frames_finished;
    send_frame(5);
    wait_frames_finished(finished_before + 1);
    wait_drained();
    expect_errors(32'h0, "ERROR after the frame with reloaded weights");
    expect_frame_count("FRAME_COUNT at the end");
  endtask

  // ring_rst_n alone in mid-frame
  task automatic test_ring_reset();
    logic [31:0] status;
    logic [31:0] count_after;
    logic [31:0] count_later;
    int frames_before;

    ready_mode = READY_ALWAYS;
    start_with_weights(3);
    for (int slot = 0; slot < 4; slot++)
      random_frame(slot, 9);

    frame_spacing = 0;
    queue_frame(0);
    queue_frame(1);
    wait_frames_completed(2);
    frame_spacing = 20 * FRAME_BEATS;
    queue_frame(2);
    while (frames_finished < 1 || beam_expect.size() > 60)
      @(negedge clk);
    if (!writer_inside)
      fail("the third frame is not inside the writer when the ring reset starts");
    inside_clk_cycle(random_below(90) + 5);
    ring_rst_n = 1'b0;
    frames_before = frames_finished;
    $display("ring_reset: ring_rst_n asserted at %s, frame %0d at beat %0d", now(), frames_completed, writer_count);

    // bytes presented during the reset must not be taken
    for (int i = 0; i < 40; i++)
      ring_send(8'(random_word()));
    wait_frames_finished(2);
    if (frames_before >= 2)
      fail("the second frame finished before the ring reset, nothing completed during it");
    ring_wait();
    for (int i = 0; i < 2; i++)
      ring_send(8'(random_word()));
    after_ring_fall();
    ring_queue.delete();
    ring_queue.push_back('{valid: 1'b1, data: 8'(random_word())});
    ring_capture.delete();
    ring_packet(NODE_ADDRESS, 1'b0, 1'b0, STATUS_REGISTER, 1);
    frame_spacing = 0;
    ring_rst_n = 1'b1;
    if (!writer_inside)
      fail("the third frame left the writer before the ring reset ended");
    ring_wait();
    if (ring_capture.size() != 4) begin
      fail("status read in the first cycle after the ring reset returned no data");
    end else begin
      status = {ring_capture[3], ring_capture[2], ring_capture[1], ring_capture[0]};
      if (status !== BUSY)
        fail($sformatf("first STATUS after the ring reset: %h, expected BUSY alone with a frame in the writer", status));
    end

    expect_register(CONTROL_REGISTER, '1, 32'h0, "CONTROL after the ring reset");
    expect_register(SHIFT_REGISTER, '1, 32'h0, "SHIFT after the ring reset");
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, 32'h0, "WEIGHT_ADDRESS after the ring reset");
    expect_register(ERROR_REGISTER, '1, 32'h0, "ERROR after the ring reset");
    read_register(FRAME_COUNT_REGISTER, count_after);
    if (count_after !== 32'h0 && count_after !== 32'h1)
      fail($sformatf("FRAME_COUNT after the ring reset: %h, expected 0 or 1", count_after));

    // the frame inside the writer completes with the old shift, then the core stops
    wait_frames_completed(3);
    read_register(FRAME_COUNT_REGISTER, count_later);
    if (count_later !== count_after)
      fail($sformatf("FRAME_COUNT moved from %h to %h with no frame finishing", count_after, count_later));
    queue_beat(10'd0, 1'b1, 6'd0, stimulus[3][0]);
    wait_frames_finished(3);
    wait_clk_cycles(3000);
    if (frames_completed != 3 || writer_inside)
      fail("a new frame start was taken with ENABLE cleared by the ring reset");
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_register(FRAME_COUNT_REGISTER, '1, count_after + 1, "frame finished after the ring reset is counted");
    wait_not_busy("after the ring reset");

    // weights reloaded; the waiting frame start is cut short by a restart, giving a frame error
    random_weights();
    load_weights("reload after the ring reset");
    enable_engine(5);
    wait_beats_taken();
    send_frame(3);
    wait_frames_finished(4);
    wait_drained();
    expect_errors(FRAME_ERROR, "FRAME_ERROR reported after the ring reset");
    expect_register(FRAME_COUNT_REGISTER, '1, count_after + 2, "FRAME_COUNT counts on after the ring reset");

    // second ring reset just after a frame error
    clear_errors();
    queue_beat(10'd0, 1'b0, 6'd0, stimulus[3][1]);
    wait_beats_taken();
    if (writer_errors !== FRAME_ERROR)
      fail("the unframed beat before the second ring reset gave no frame error");

    // the reset falls about six clk cycles after the beat. the core has raised the error by then,
    // but the node needs at least two more ring cycles to take it, so the request is still high
    // when the settle window ends and its events must be discarded
    wait_clk_cycles(4);
    after_clk_fall();
    ring_rst_n = 1'b0;
    $display("ring_reset: second ring reset at %s, %0d clk cycles after the unframed beat was taken",
             now(), clk_cycle - last_beat_taken_cycle);
    wait_ring_cycles(4);
    after_ring_fall();
    ring_rst_n = 1'b1;
    expect_errors(32'h0, "ERROR after a ring reset that followed a frame error");
    expect_frame_count("FRAME_COUNT after the second ring reset");
  endtask

  // enable cleared in mid-frame, refused words, then lone words written and used
  task automatic test_enable_clear();
    logic [31:0] address;
    logic [31:0] value;
    logic [5:0] wrong_bin;
    int attempts = 0;
    int error_beat;
    int completed_before;
    int finished_before;
    int beams_before;
    real accepted_time = 0.0;
    real word_time;
    real enable_time;

    ready_mode = READY_ALWAYS;
    start_with_weights(8);
    random_frame(0, 12);
    random_frame(1, 12);

    frame_spacing = NOMINAL_FRAME_CYCLES;
    queue_frame(0);
    queue_frame(1);
    while (!writer_inside || writer_count < 500)
      @(negedge clk);
    ring_write(CONTROL_REGISTER, 32'h0);
    $display("enable_clear: ENABLE cleared at %s, writer at beat %0d", now(), writer_count);

    ring_write(WEIGHT_ADDRESS_REGISTER, {20'h0, 3'd2, 9'd511});
    value = 32'h807F_01FF;
    do begin
      ring_write(WEIGHT_DATA_REGISTER, value);
      word_time = last_packet_end_time;
      attempts++;
      read_register(WEIGHT_ADDRESS_REGISTER, address);
      if (address !== {20'h0, 3'd2, 9'd511})
        accepted_time = word_time;
    end while (address === {20'h0, 3'd2, 9'd511} && attempts < 3000);
    $display("enable_clear: first weight word accepted after %0d attempts, at %0.1f ns", attempts, accepted_time);
    if (frames_finished < 1)
      fail("a weight word was accepted before the frame in progress finished");
    else if (accepted_time <= frame_last_beam_time[0])
      fail($sformatf("weight word accepted at %0.1f ns, before the last beam of the frame at %0.1f ns",
                     accepted_time, frame_last_beam_time[0]));
    if (attempts < 2)
      fail("a weight word written while busy was accepted");
    if (address !== {20'h0, 3'd3, 9'd0})
      fail($sformatf("WEIGHT_ADDRESS after word 511 of lane 2: %h, expected %h", address, {20'h0, 3'd3, 9'd0}));
    weight_model[2 * WORDS_PER_LANE + 511] = value;
    expect_register(ERROR_REGISTER, '1, WRITE_REJECTED, "WRITE_REJECTED for words written while busy");
    clear_errors();
    if (frames_completed != 1 || writer_inside)
      fail("a new frame start was taken with ENABLE cleared");

    // lane 5 wraps to lane 0, lanes 6 and 7 are refused
    ring_write(WEIGHT_ADDRESS_REGISTER, {20'h0, 3'd5, 9'd511});
    ring_write(WEIGHT_DATA_REGISTER, 32'h7F80_8080);
    weight_model[5 * WORDS_PER_LANE + 511] = 32'h7F80_8080;
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, 32'h0, "WEIGHT_ADDRESS wraps from lane 5 to lane 0");
    ring_write(WEIGHT_ADDRESS_REGISTER, {20'h0, 3'd0, 9'd37});
    ring_write(WEIGHT_DATA_REGISTER, 32'h0102_F3E4);
    weight_model[37] = 32'h0102_F3E4;
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, 32'd38, "WEIGHT_ADDRESS steps by one");
    expect_register(ERROR_REGISTER, '1, 32'h0, "lone words accepted while idle");
    ring_write(WEIGHT_ADDRESS_REGISTER, {20'h0, 3'd6, 9'd3});
    ring_write(WEIGHT_DATA_REGISTER, 32'hDEAD_BEEF);
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, {20'h0, 3'd6, 9'd3}, "lane 6 word refused without a step");
    expect_register(ERROR_REGISTER, '1, WRITE_REJECTED, "WRITE_REJECTED for lane 6");
    clear_errors();
    ring_write(WEIGHT_ADDRESS_REGISTER, {20'h0, 3'd7, 9'd100});
    ring_write(WEIGHT_DATA_REGISTER, 32'hDEAD_BEEF);
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, {20'h0, 3'd7, 9'd100}, "lane 7 word refused without a step");
    expect_register(ERROR_REGISTER, '1, WRITE_REJECTED, "WRITE_REJECTED for lane 7");
    clear_errors();

    // the waiting frame start is taken only once ENABLE is set again
    frame_spacing = 0;
    ring_write(CONTROL_REGISTER, 32'h1);
    enable_time = last_packet_end_time;
    wait_frames_completed(2);
    wait_frames_finished(2);
    wait_drained();
    if (frame_first_beat_time[1] <= enable_time)
      fail($sformatf("the second frame started at %0.1f ns, before ENABLE was written at %0.1f ns",
                     frame_first_beat_time[1], enable_time));
    $display("enable_clear: ENABLE written at %0.1f ns, next frame started at %0.1f ns",
             enable_time, frame_first_beat_time[1]);
    expect_frame_count("FRAME_COUNT after ENABLE was set again");

    // a bin error with the engine disabled, while a full frame is still being processed
    for (int slot = 2; slot < 5; slot++)
      random_frame(slot, 12);
    clear_errors();
    send_frame(2);

    // every third seed puts the bin error on beat 1,022, the last one that lets an extra beat in
    error_beat = seed % 3 == 0 ? FRAME_BEATS - 2 : 200 + random_below(FRAME_BEATS - 202);
    frame_spacing = 8 * FRAME_BEATS;
    for (int n = 0; n < error_beat; n++)
      queue_beat(10'(n), n == 0, 6'(n % BINS), stimulus[3][n]);
    while (!writer_inside || writer_count < 16)
      @(negedge clk);
    ring_write(CONTROL_REGISTER, 32'h0);
    wait_ring_cycles(ENABLE_SETTLE_RING_CYCLES);
    engine_disabled = 1'b1;
    if (!writer_inside || beats_taken >= beats_queued)
      fail("the frame was no longer being taken when the core saw ENABLE low");
    wait_beats_taken();
    if (!writer_inside || writer_count != error_beat)
      fail($sformatf("the frame did not continue with the engine disabled: writer at beat %0d of %0d",
                     writer_count, error_beat));

    // ready falls one edge late, so the frame start behind the bin error is taken and discarded
    wrong_bin = 6'(error_beat % BINS) ^ 6'(1 + random_below(BINS - 1));
    frame_spacing = 0;
    marker_checks.push_back('{outcome: 4'b1000, back_to_back: 1'b0});
    marker_checks.push_back('{outcome: 4'b0100, back_to_back: 1'b1});
    queue_beat(10'(error_beat), 1'b0, wrong_bin, stimulus[3][error_beat]);
    queue_beat(10'd0, 1'b1, 6'd0, stimulus[4][FRAME_BEATS - 1]);
    queue_frame(4);
    while (beats_taken < beats_queued - FRAME_BEATS - 1)
      @(negedge clk);
    @(negedge clk);
    if (beats_taken != beats_queued - FRAME_BEATS)
      fail("the frame start in the cycle after the bin error was not taken");
    ready_held_low = 1'b1;
    $display("enable_clear: bin error on beat %0d and a frame start behind it with the engine disabled, at %s",
             error_beat, now());
    expect_errors(FRAME_ERROR | BIN_ERROR, "ERROR after the bin error and the discarded frame start");

    // the earlier frame drains, then nothing more
    completed_before = frames_completed;
    wait_not_busy("with the engine disabled after the discarded frame start");
    if (beam_expect.size() != 0)
      fail($sformatf("BUSY fell with %0d results of the earlier frame still to leave", beam_expect.size()));
    beams_before = beams_taken;
    wait_clk_cycles(2 * FRAME_BEATS);
    if (frames_completed != completed_before || beams_taken != beams_before || beam_valid !== 1'b0)
      fail("a beam of a new frame appeared with the engine disabled");
    if (snap_valid !== 1'b1 || beats_taken != beats_queued - FRAME_BEATS)
      fail("the next frame start was taken with the engine disabled");
    expect_register(STATUS_REGISTER, '1, 32'h0, "STATUS with the engine disabled and the writer waiting");
    expect_register(ERROR_REGISTER, '1, FRAME_ERROR | BIN_ERROR, "ERROR with the writer waiting");
    clear_errors();

    // a full frame once ENABLE is set again
    ready_held_low = 1'b0;
    engine_disabled = 1'b0;
    finished_before = frames_finished;
    ring_write(CONTROL_REGISTER, 32'h1);
    enable_time = last_packet_end_time;
    wait_frames_completed(completed_before + 1);
    wait_frames_finished(finished_before + 1);
    wait_drained();
    if (frame_first_beat_time[completed_before] <= enable_time)
      fail($sformatf("the frame after the discarded start began at %0.1f ns, before ENABLE was set at %0.1f ns",
                     frame_first_beat_time[completed_before], enable_time));
    expect_errors(32'h0, "ERROR after the frame that followed the discarded start");
    expect_frame_count("FRAME_COUNT at the end");
  endtask

  // refused shift writes while frames are held
  task automatic test_shift_guard();
    ready_mode = READY_ALWAYS;
    start_with_weights(2);
    for (int slot = 0; slot < 7; slot++)
      random_frame(slot, slot == 6 ? 6 : 12);

    // shift 9 refused while two frames are buffered
    frame_spacing = 0;
    send_frame(0);
    send_frame(1);
    ring_write(CONTROL_REGISTER, 32'h0);
    ring_write(SHIFT_REGISTER, 32'h9);
    ring_write(CONTROL_REGISTER, 32'h1);
    $display("shift_guard: disable, shift 9 and enable written by %s with %0d results pending",
             now(), beam_expect.size());
    expect_register(SHIFT_REGISTER, '1, 32'h2, "SHIFT write refused while frames are buffered");
    expect_register(ERROR_REGISTER, '1, WRITE_REJECTED, "WRITE_REJECTED for SHIFT while busy");
    wait_frames_finished(2);
    clear_errors();

    // above 10 refused, 10 accepted once idle
    ring_write(CONTROL_REGISTER, 32'h0);
    wait_not_busy("before the shift change");
    ring_write(SHIFT_REGISTER, 32'd11);
    expect_register(SHIFT_REGISTER, '1, 32'h2, "SHIFT 11 refused");
    expect_register(ERROR_REGISTER, '1, WRITE_REJECTED, "WRITE_REJECTED for SHIFT 11");
    clear_errors();
    enable_engine(10);
    expect_register(SHIFT_REGISTER, '1, 32'd10, "SHIFT 10 accepted while idle");
    expect_register(ERROR_REGISTER, '1, 32'h0, "no refusal for SHIFT 10");
    send_frame(2);

    // ring reset with one frame held and one in the writer, then shift and enable at once
    send_frame(3);
    frame_spacing = 20 * FRAME_BEATS;
    queue_frame(4);
    while (frames_completed < 4 || !writer_inside || writer_count < 200)
      @(negedge clk);
    after_ring_fall();
    ring_rst_n = 1'b0;
    $display("shift_guard: ring reset at %s with %0d results pending and the writer at beat %0d",
             now(), beam_expect.size(), writer_count);
    wait_ring_cycles(3);
    after_ring_fall();
    ring_queue.push_back('{valid: 1'b1, data: 8'(random_word())});
    ring_words.delete();
    ring_words.push_back(32'h4);
    ring_packet(NODE_ADDRESS, 1'b1, 1'b0, SHIFT_REGISTER, 1);
    ring_words.delete();
    ring_words.push_back(32'h1);
    ring_packet(NODE_ADDRESS, 1'b1, 1'b0, CONTROL_REGISTER, 1);
    ring_words.delete();
    ring_words.push_back(32'h4);
    ring_packet(NODE_ADDRESS, 1'b1, 1'b0, SHIFT_REGISTER, 1);
    ring_rst_n = 1'b1;
    ring_wait();
    expect_register(SHIFT_REGISTER, '1, 32'h0, "SHIFT writes refused after the ring reset");
    expect_register(CONTROL_REGISTER, '1, 32'h1, "ENABLE written after the ring reset");
    expect_register(ERROR_REGISTER, '1, WRITE_REJECTED, "WRITE_REJECTED after the ring reset");
    frame_spacing = 0;
    wait_frames_completed(5);
    wait_frames_finished(5);
    wait_drained();
    clear_errors();

    // the reset SHIFT of 0 applies once the core is idle; new weights for it
    ring_write(CONTROL_REGISTER, 32'h0);
    wait_not_busy("before the reload");
    random_weights();
    load_weights("reload after the ring reset");
    enable_engine(0);
    send_frame(6);
    wait_frames_finished(6);
    wait_drained();
    expect_frame_count("FRAME_COUNT at the end");
  endtask

  // marker errors, short, long and unframed frames, from the reference writer model
  task automatic test_markers();
    int line = 0;
    logic [15:0] marker;
    logic [31:0] segment_errors;
    int segment = 0;
    int completed = 0;

    for (int i = 0; i < MARKER_LINES; i++) begin
      /*verilator unroll_disable*/
      marker_lines[i] = NO_MARKER;
    end
    $readmemh("tests/cases/markers.hex", marker_lines);
    ready_mode = READY_ALWAYS;
    start_with_weights(1);
    random_frame(0, 7);
    clear_errors();
    frame_spacing = 0;

    while (line < MARKER_LINES && marker_lines[line] !== NO_MARKER) begin
      segment_errors = '0;
      do begin
        marker = marker_lines[line];
        marker_checks.push_back('{outcome: marker[11:8], back_to_back: (marker & BACK_TO_BACK) != 0});
        if ((marker & OUTCOME_FRAME_ERROR) != 0)
          segment_errors |= FRAME_ERROR;
        if ((marker & OUTCOME_BIN_ERROR) != 0)
          segment_errors |= BIN_ERROR;
        if ((marker & OUTCOME_COMPLETE) != 0)
          completed++;
        queue_beat(10'd0, marker[6], marker[5:0], stimulus[0][random_below(FRAME_BEATS)]);
        line++;
      end while ((marker & SEGMENT_END) == 0 && line < MARKER_LINES);
      wait_beats_taken();
      wait_clk_cycles(4);
      if (marker_checks.size() != 0)
        fail("marker beats left untaken");
      if (segment_errors !== writer_errors)
        fail($sformatf("segment %0d: reference errors %h, bench writer errors %h", segment, segment_errors, writer_errors));
      expect_errors(segment_errors, $sformatf("ERROR after marker segment %0d", segment));
      clear_errors();
      segment++;
    end
    $display("markers: %0d beats in %0d segments, %0d frames complete", line, segment, completed);
    if (line == 0)
      fail("no marker vectors read");
    if (frames_completed != completed)
      fail($sformatf("%0d frames completed, the reference writer completes %0d", frames_completed, completed));
    wait_frames_finished(completed);
    wait_drained();
    expect_frame_count("FRAME_COUNT after the marker segments");
  endtask

  // register access, forwarding and refused writes
  task automatic test_ring_access();
    logic [31:0] wanted;
    logic [7:0] destinations [5] = '{8'h00, 8'h29, 8'h2B, 8'hAA, 8'hFF};
    int count;

    ring_gap_percent = 25;
    start_up();

    for (int address = 0; address < 64; address++) begin
      wanted = address == 0 ? ID_VALUE : 32'h0;
      expect_register(6'(address), '1, wanted, "register after reset");
    end
    ring_read(ID_REGISTER, 3);
    foreach (ring_results[i])
      if (ring_results[i] !== ID_VALUE)
        fail($sformatf("word %0d of a three-word ID read: %h", i, ring_results[i]));
    ring_read(STATUS_REGISTER, 0);
    if (ring_results.size() != 0)
      fail("an empty read returned data");

    // packets for other nodes, some with a served bit or the node address inside
    for (int i = 0; i < 24; i++) begin
      count = i == 5 ? 255 : random_below(4);
      ring_words.delete();
      for (int word = 0; word < count; word++)
        ring_words.push_back(random_below(3) == 0 ? 32'h2A2A_2A2A : random_word());
      ring_packet(destinations[i % 5], random_below(2) != 0, random_below(2) != 0, 6'(random_word()), count);
      if (i % 6 == 0)
        ring_read(ID_REGISTER, 1);
    end
    ring_wait();
    expect_register(ID_REGISTER, '1, ID_VALUE, "ID after packets for other nodes");
    expect_register(CONTROL_REGISTER, '1, 32'h0, "CONTROL after packets for other nodes");
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, 32'h0, "WEIGHT_ADDRESS after packets for other nodes");

    // writes to read-only and unused addresses
    for (int address = 0; address < 64; address++)
      if (address == 0 || address == 3 || address == 5 || address >= 8)
        ring_write(6'(address), 32'hFFFF_FFFF);
    for (int address = 0; address < 64; address++) begin
      wanted = address == 0 ? ID_VALUE : 32'h0;
      expect_register(6'(address), '1, wanted, "register after writes to read-only and unused addresses");
    end

    // CONTROL, a two-word write leaves the last word
    ring_write(CONTROL_REGISTER, 32'h1);
    expect_register(CONTROL_REGISTER, '1, 32'h1, "CONTROL set");
    ring_words.delete();
    ring_words.push_back(32'h1);
    ring_words.push_back(32'h0);
    ring_packet(NODE_ADDRESS, 1'b1, 1'b0, CONTROL_REGISTER, 2);
    ring_wait();
    expect_register(CONTROL_REGISTER, '1, 32'h0, "CONTROL after a two-word write");
    wait_not_busy("after the CONTROL writes");

    // SHIFT range and ERROR write-one-to-clear
    ring_write(SHIFT_REGISTER, 32'd10);
    expect_register(SHIFT_REGISTER, '1, 32'd10, "SHIFT 10");
    for (int shift = 11; shift < 16; shift++) begin
      ring_write(SHIFT_REGISTER, 32'(shift));
      expect_register(SHIFT_REGISTER, '1, 32'd10, $sformatf("SHIFT %0d refused", shift));
    end
    expect_register(ERROR_REGISTER, '1, WRITE_REJECTED, "WRITE_REJECTED for SHIFT above 10");
    ring_write(ERROR_REGISTER, 32'hFFFF_FFF8);
    expect_register(ERROR_REGISTER, '1, WRITE_REJECTED, "ERROR kept when zeros are written to its bits");
    ring_write(ERROR_REGISTER, WRITE_REJECTED);
    expect_register(ERROR_REGISTER, '1, 32'h0, "ERROR cleared by a one");
    ring_write(SHIFT_REGISTER, 32'd0);
    expect_register(SHIFT_REGISTER, '1, 32'd0, "SHIFT 0");

    // WEIGHT_ADDRESS fields and stepping across lanes
    ring_write(WEIGHT_ADDRESS_REGISTER, 32'h0000_0ABC);
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, 32'h0000_0ABC, "WEIGHT_ADDRESS written");
    ring_write(WEIGHT_ADDRESS_REGISTER, 32'hFFFF_FFFF);
    expect_register(WEIGHT_ADDRESS_REGISTER, 32'h0000_0FFF, 32'h0000_0FFF, "WEIGHT_ADDRESS fields all ones");
    ring_write(WEIGHT_ADDRESS_REGISTER, {20'h0, 3'd0, 9'd510});
    ring_words.delete();
    for (int word = 0; word < 3; word++)
      ring_words.push_back(random_word());
    ring_packet(NODE_ADDRESS, 1'b1, 1'b0, WEIGHT_DATA_REGISTER, 3);
    ring_wait();
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, {20'h0, 3'd1, 9'd1}, "WEIGHT_ADDRESS steps from lane 0 into lane 1");
    expect_register(WEIGHT_DATA_REGISTER, '1, 32'h0, "WEIGHT_DATA reads zero");
    expect_register(ERROR_REGISTER, '1, 32'h0, "weight words accepted while idle");
    wait_ring_cycles(30);
    expect_register(STATUS_REGISTER, '1, 32'h0, "STATUS idle after the weight words");
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", WATCHDOG_NS));
    finish_bench();
  end

  initial begin : main
    read_settings();
    $display("berea_bf_tb: test %s, seed %0d, clk period %0.3f ns, ring clock phase %0.3f ns",
             test_name, seed, period_ns, ring_phase_ns);
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "enable_clear": test_enable_clear();
      "shift_guard": test_shift_guard();
      "markers": test_markers();
      "ring_access": test_ring_access();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (beam_expect.size() != 0)
      fail($sformatf("%0d expected results never left the block", beam_expect.size()));
    finish_bench();
  end

endmodule
