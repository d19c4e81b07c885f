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
  localparam int SATURATION_FRAMES = 3;
  localparam int LIMITS_FRAME = 0;
  localparam int OVER_FRAME = 1;
  localparam int LONE_FRAME = 2;
  localparam int SATURATED_BOUND_RING_CYCLES = 16;
  localparam int STALLED_BOUND_RING_CYCLES = 16;
  localparam int HALF_FULL_CYCLES = 12288;
  localparam int STORED_AHEAD_RESULTS = 16;
  localparam int RING_SETTLED_EDGES = 5;
  localparam int GROUP_CYCLES = 32;
  localparam int MARKER_LINES = 8192;
  localparam int STIMULUS_SLOTS = 8;
  localparam int MAX_FRAMES = 64;
  localparam int STALL_TRIAL_CYCLES = 1700;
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
  localparam logic [31:0] SATURATED = 32'h8;
  localparam logic [31:0] STALLED = 32'h10;
  localparam logic [31:0] ALL_ERRORS = 32'h1F;

  localparam int READY_NEVER = 0;
  localparam int READY_ALWAYS = 1;
  localparam int READY_RANDOM = 2;

  localparam logic [15:0] OUTCOME_COMPLETE = 16'h0200;
  localparam logic [15:0] OUTCOME_FRAME_ERROR = 16'h0400;
  localparam logic [15:0] OUTCOME_BIN_ERROR = 16'h0800;
  localparam logic [15:0] SEGMENT_END = 16'h1000;
  localparam logic [15:0] BACK_TO_BACK = 16'h2000;
  localparam logic [15:0] OUTCOME_CLOSING = 16'h4000;
  localparam logic [15:0] NO_MARKER = 16'hFFFF;

  typedef struct packed {
    logic [15:0] frame;
    logic saturated;
    logic [5:0] bin;
    logic [5:0] index;
    logic [31:0] data;
  } result_t;

  // clips: Q below, Q above, I below, I above
  typedef struct packed {
    logic [3:0] clips;
    logic [31:0] data;
  } beam_value_t;

  typedef enum logic [1:0] {
    SATURATED_LOW,
    SATURATED_HIGH,
    SATURATED_EITHER
  } saturated_expect_t;

  typedef enum logic [1:0] {
    STALLED_LOW,
    STALLED_HIGH,
    STALLED_EITHER
  } stalled_expect_t;

  typedef struct packed {
    logic [63:0] edge_number;
    saturated_expect_t level;
    stalled_expect_t stalled;
  } error_sample_t;

  // the core's enable through the two cycles before an edge, as far as the ports tell
  typedef enum logic [1:0] {
    HISTORY_CLEAR,
    HISTORY_SET,
    HISTORY_UNKNOWN
  } enable_history_t;

  // what snap_ready at the next edge follows: inside a frame it is high, waiting it needs the
  // enable and a free half
  typedef enum logic [1:0] {
    RULE_NONE,
    RULE_INSIDE,
    RULE_WAITING
  } ready_rule_t;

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
    logic [4:0] outcome;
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
  longint ring_edge = 0;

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
  logic [44:0] reference_beams [0:WORKLOAD_FRAMES*FRAME_RESULTS-1];
  logic [44:0] saturation_beams [0:SATURATION_FRAMES*FRAME_RESULTS-1];
  logic [47:0] saturation_beats [0:SATURATION_FRAMES*FRAME_BEATS-1];
  logic [7:0] saturation_settings [0:1];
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

  function automatic logic [1:0] clip_flags(input longint total, input int shift);
    longint value = total;
    if (shift > 0)
      value = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    return {value < -32768, value > 32767};
  endfunction

  function automatic beam_value_t model_beam(input int bin, input int beam, input int shift);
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
    return '{clips: {clip_flags(sum_q, shift), clip_flags(sum_i, shift)},
             data: {16'(output_stage(sum_q, shift)), 16'(output_stage(sum_i, shift))}};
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
  real last_beat_taken_time = 0.0;
  logic [31:0] writer_errors = '0;
  result_t beam_expect [$];
  marker_check_t marker_checks [$];
  longint frame_last_beat_cycle [0:MAX_FRAMES-1];
  longint frame_last_beam_cycle [0:MAX_FRAMES-1];
  real frame_last_beam_time [0:MAX_FRAMES-1];
  real frame_first_beat_time [0:MAX_FRAMES-1];
  longint frame_first_beat_cycle [0:MAX_FRAMES-1];
  int frame_count_base = 0;
  bit frame_idle_at_last_beat [0:MAX_FRAMES-1];
  bit beam_held = 1'b0;
  logic [43:0] beam_held_value = '0;
  int ready_mode = READY_NEVER;
  int ready_percent = 50;
  bit engine_disabled = 1'b0;
  bit ready_held_low = 1'b0;

  // SATURATED expectation, counted in ring edges
  // a result can be stored once at most 16 results stand ahead of it, so the first 17 expected
  // results form the window in which a clipped result may already have raised its event
  longint window_edges [$];
  longint saturated_due_edge = -1;
  bit saturated_possible = 1'b0;
  longint saturated_clear_edge = 0;
  longint saturated_settled_edge = 0;
  longint last_saturated_edge = -1000;
  int saturated_taken = 0;
  longint saturated_taken_cycle = -1;
  longint saturated_taken_edge = -1;
  longint last_taken_cycle = -1;
  error_sample_t error_samples [$];
  int error_words [3] = '{0, 0, 0};

  // STALLED expectation: held-off beats by class, and the ring edge from which the flag is due
  enable_history_t enable_history = HISTORY_CLEAR;
  longint enable_unknown_until = 0;
  bit enable_written = 1'b0;
  ready_rule_t ready_rule = RULE_NONE;
  bit ready_half = 1'b0;
  bit writer_half = 1'b0;
  bit half_free [2] = '{1'b1, 1'b1};
  bit frame_half [0:MAX_FRAMES-1];
  longint frame_first_beam_cycle [0:MAX_FRAMES-1];
  int frames_reset_below = 0;
  int stalls_counted = 0;
  int stalls_free = 0;
  int stalls_ignored = 0;
  int stalls_by_half [2] = '{0, 0};
  longint first_counted_stall_cycle = -1;
  longint last_counted_stall_cycle = -1;
  longint last_counted_stall_edge = -1;
  longint last_ignored_stall_cycle = -1;
  longint stalled_due_edge = -1;
  bit stalled_possible = 1'b0;
  longint stalled_clear_edge = 0;
  longint stalled_settled_edge = 0;
  longint last_stall_edge = -1000;
  int stalled_words [3] = '{0, 0, 0};

  // a beat held off while the core's enable was set through both cycles before the edge is one
  // stall event, due at the ring node within the bound unless a clear or a reset comes between
  function automatic void stall_seen(input longint cycle);
    if (core_held || rst_n !== 1'b1 || enable_history == HISTORY_CLEAR) begin
      stalls_ignored++;
      last_ignored_stall_cycle = cycle;
      return;
    end
    last_stall_edge = ring_edge;
    stalled_possible = 1'b1;
    if (enable_history == HISTORY_UNKNOWN) begin
      stalls_free++;
      return;
    end
    stalls_counted++;
    stalls_by_half[ready_half]++;
    last_counted_stall_cycle = cycle;
    last_counted_stall_edge = ring_edge;
    if (first_counted_stall_cycle < 0)
      first_counted_stall_cycle = cycle;
    if (stalled_due_edge < 0 && ring_edge >= stalled_clear_edge && ring_edge >= stalled_settled_edge)
      stalled_due_edge = ring_edge + STALLED_BOUND_RING_CYCLES;
  endfunction

  // an event held off within the round trip before a clear or a ring reset may still land after it
  function automatic void stalled_restart(input longint edge_number);
    stalled_due_edge = -1;
    stalled_possible = edge_number - last_stall_edge < STALLED_BOUND_RING_CYCLES;
  endfunction

  function automatic stalled_expect_t stalled_expect(input longint edge_number);
    if (stalled_due_edge >= 0 && edge_number >= stalled_due_edge)
      return STALLED_HIGH;
    return stalled_possible ? STALLED_EITHER : STALLED_LOW;
  endfunction

  // ENABLE at 0 reaches the core through a synchronizer, so held-off beats are free for a few ring
  // cycles after it is cleared
  function automatic void enable_write(input bit value);
    if (enable_written && !value) begin
      enable_history = HISTORY_UNKNOWN;
      enable_unknown_until = ring_edge + 1 + ENABLE_SETTLE_RING_CYCLES;
    end
    enable_written = value;
  endfunction

  // the frame last completed fills the other half for HALF_FULL_CYCLES after its first beam at the
  // least, because bins are formed in order and bin 63 of a half is read near the end of its frame
  function automatic bit other_half_full(input longint until_cycle);
    int frame = frames_completed - 1;
    if (frame < frames_reset_below || frame_last_beam_cycle[6'(frame)] >= 0)
      return 1'b0;
    if (frame_first_beam_cycle[6'(frame)] < 0)
      return 1'b1;
    return until_cycle < frame_first_beam_cycle[6'(frame)] + HALF_FULL_CYCLES;
  endfunction

  function automatic bit window_saturated();
    foreach (window_edges[i])
      if (beam_expect[i].saturated)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void saturated_window_fill();
    while (window_edges.size() < beam_expect.size() && window_edges.size() <= STORED_AHEAD_RESULTS) begin
      if (beam_expect[window_edges.size()].saturated)
        saturated_possible = 1'b1;
      window_edges.push_back(ring_edge);
    end
  endfunction

  // a clipped result sets SATURATED within the bound, unless a reset comes first, when it entered
  // the window after the last clear took effect and after the last ring settle window, because
  // only then is it known to be stored after both
  function automatic void saturated_transfer(input longint cycle, input longint window_edge);
    saturated_taken++;
    saturated_taken_cycle = cycle;
    saturated_taken_edge = ring_edge;
    last_saturated_edge = ring_edge;
    if (saturated_due_edge < 0 && window_edge >= saturated_clear_edge && window_edge >= saturated_settled_edge)
      saturated_due_edge = ring_edge + SATURATED_BOUND_RING_CYCLES;
  endfunction

  function automatic void saturated_restart(input longint edge_number);
    saturated_due_edge = -1;
    saturated_possible = window_saturated() || edge_number - last_saturated_edge < SATURATED_BOUND_RING_CYCLES;
  endfunction

  function automatic saturated_expect_t saturated_expect(input longint edge_number);
    if (saturated_due_edge >= 0 && edge_number >= saturated_due_edge)
      return SATURATED_HIGH;
    return saturated_possible ? SATURATED_EITHER : SATURATED_LOW;
  endfunction

  function automatic void queue_frame_results(input longint cycle);
    int frame = frames_completed;
    beam_value_t value;
    if (frame >= MAX_FRAMES) begin
      fail("more frames than the bench can record");
      return;
    end
    frame_last_beat_cycle[frame] = cycle;
    frame_idle_at_last_beat[frame] = beam_expect.size() == 0;
    frame_first_beam_cycle[frame] = -1;
    frame_last_beam_cycle[frame] = -1;
    frame_half[frame] = writer_half;
    half_free[writer_half] = 1'b0;
    writer_half = !writer_half;
    model_beats = writer_beats;
    for (int result = 0; result < FRAME_RESULTS; result++) begin
      /*verilator unroll_disable*/
      value = model_beam(result / BEAMS, result % BEAMS, expected_shift);
      beam_expect.push_back('{frame: 16'(frame), saturated: value.clips != 0, bin: 6'(result / BEAMS),
                              index: 6'(result % BEAMS), data: value.data});
    end
    frames_completed++;
    saturated_window_fill();
  endfunction

  // outcome bits: 0 stored, 1 frame complete, 2 frame error, 3 bin error, 4 taken when beat 1,023 was due
  function automatic logic [4:0] writer_take(input logic frame, input logic [5:0] bin,
                                             input logic [47:0] data, input longint cycle);
    logic [4:0] outcome = '0;
    outcome[4] = writer_inside && writer_count == FRAME_BEATS - 1;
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
          if (frames_completed < MAX_FRAMES) begin
            frame_first_beat_time[frames_completed] = $realtime;
            frame_first_beat_cycle[frames_completed] = cycle;
          end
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
    writer_half = 1'b0;
    half_free = '{1'b1, 1'b1};
    frames_reset_below = frames_completed;
  endfunction

  function automatic void check_beam(input longint cycle);
    result_t wanted;
    longint window_edge;
    if (beam_expect.size() == 0) begin
      fail($sformatf("unexpected beam: index %0d bin %0d data %h", beam_index, beam_bin, beam_data));
      return;
    end
    wanted = beam_expect.pop_front();
    window_edge = window_edges.pop_front();
    saturated_window_fill();
    last_taken_cycle = cycle;
    if (wanted.saturated)
      saturated_transfer(cycle, window_edge);
    if (beam_index !== wanted.index || beam_bin !== wanted.bin)
      fail($sformatf("beam order: frame %0d expected beam %0d bin %0d, seen beam %0d bin %0d",
                     wanted.frame, wanted.index, wanted.bin, beam_index, beam_bin));
    else if (beam_data !== wanted.data)
      fail($sformatf("beam value: frame %0d bin %0d beam %0d expected %h, seen %h (shift %0d)",
                     wanted.frame, wanted.bin, wanted.index, wanted.data, beam_data, expected_shift));
    beams_taken++;
    if (wanted.bin == 6'd0 && wanted.index == 6'd0)
      frame_first_beam_cycle[6'(wanted.frame)] = cycle;
    if (wanted.bin == 6'(BINS - 1) && wanted.index == 6'(BEAMS - 1)) begin
      frame_last_beam_cycle[6'(wanted.frame)] = cycle;
      frame_last_beam_time[6'(wanted.frame)] = $realtime;
      half_free[frame_half[6'(wanted.frame)]] = 1'b1;
      frames_finished++;
    end
  endfunction

  always @(posedge clk) begin : core_monitor
    longint cycle;
    logic [4:0] outcome;
    marker_check_t marker;
    bit took;
    bit inside_before;
    bit half_before;
    bit arm;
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

    // held-off beats, and snap_ready against the writer state it follows
    if (enable_history == HISTORY_UNKNOWN && ring_edge >= enable_unknown_until)
      enable_history = HISTORY_CLEAR;
    if (checks_armed && !core_held) begin
      if (ready_rule == RULE_INSIDE && snap_ready !== 1'b1)
        fail($sformatf("snap_ready low inside a frame, %0d beats written", writer_count));
      if (ready_rule == RULE_WAITING && snap_ready !== 1'b1 && enable_history == HISTORY_SET && half_free[ready_half])
        fail($sformatf("snap_ready low with the engine running and half %0d free", ready_half));
      if (ready_rule == RULE_WAITING && snap_ready === 1'b1 && !enable_written && enable_history == HISTORY_CLEAR)
        fail("snap_ready high while the writer waits with ENABLE at 0");
    end
    if (snap_valid === 1'b1 && snap_ready === 1'b0)
      stall_seen(cycle);
    arm = ready_rule == RULE_WAITING && snap_ready === 1'b1 && !core_held && enable_written
          && enable_history == HISTORY_CLEAR;

    took = snap_valid === 1'b1 && snap_ready === 1'b1;
    inside_before = writer_inside;
    half_before = writer_half;
    outcome = '0;
    if (took) begin
      if (core_held)
        fail("snapshot beat taken while the core domain is in reset");
      if (last_beat_taken_cycle >= 0 && marker_checks.size() != 0 && marker_checks[0].back_to_back
          && cycle != last_beat_taken_cycle + 1)
        fail($sformatf("stimulus not back to back: beat taken %0d cycles after the previous one",
                       cycle - last_beat_taken_cycle));
      outcome = writer_take(snap_frame, snap_bin, snap_data, cycle);
      beats_taken++;
      last_beat_taken_cycle = cycle;
      last_beat_taken_time = $realtime;
      if (marker_checks.size() != 0) begin
        marker = marker_checks.pop_front();
        if (outcome !== marker.outcome)
          fail($sformatf("writer models disagree on beat %0d (frame %b bin %0d): bench %b, reference %b",
                         beats_taken - 1, snap_frame, snap_bin, outcome, marker.outcome));
      end
    end

    // a beat taken when beat 1,023 was due turns snap_ready to the other half for one edge, and the
    // edge after the first high snap_ready of an enable is the first that can count a stall
    if (took && outcome[4]) begin
      ready_rule = RULE_WAITING;
      ready_half = !half_before;
    end else if (took ? inside_before : writer_inside) begin
      ready_rule = RULE_INSIDE;
    end else begin
      ready_rule = RULE_WAITING;
      ready_half = half_before;
    end
    if (arm)
      enable_history = HISTORY_SET;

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
    if (window_saturated())
      last_saturated_edge = ring_edge;
    if (saturated_due_edge > ring_edge)
      saturated_due_edge = -1;
    if (stalled_due_edge > ring_edge)
      stalled_due_edge = -1;
    enable_history = HISTORY_CLEAR;
    ready_rule = RULE_NONE;
    window_edges.delete();
    beam_expect.delete();
    writer_reset();
    beam_held = 1'b0;
    #0.1;
    if (checks_armed && (snap_ready !== 1'b0 || beam_valid !== 1'b0))
      fail($sformatf("snap_ready %b and beam_valid %b did not fall at once with rst_n", snap_ready, beam_valid));
  end

  // ring domain: port monitor and driver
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
  logic [31:0] parse_word = '0;
  real weight_word_times [$];
  real last_packet_end_time = 0.0;

  function automatic forward_t ring_parse(input logic [7:0] value);
    forward_t forward;
    int part;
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
        part = (parse_index - 3) % 4;
        parse_word[8*part +: 8] = value;
        if (parse_destination == NODE_ADDRESS && parse_write && parse_register == WEIGHT_DATA_REGISTER && part == 3)
          weight_word_times.push_back($realtime);

        // a read word samples the register at the edge that takes its first byte; a written
        // word takes effect at the next edge
        if (parse_destination == NODE_ADDRESS && parse_register == ERROR_REGISTER) begin
          if (!parse_write && part == 0) begin
            error_samples.push_back('{edge_number: 64'(ring_edge), level: saturated_expect(ring_edge),
                                      stalled: stalled_expect(ring_edge)});
            error_words[error_samples[$].level]++;
            stalled_words[error_samples[$].stalled]++;
          end
          if (parse_write && part == 3 && parse_word[3]) begin
            saturated_restart(ring_edge);
            saturated_clear_edge = ring_edge + 1;
          end
          if (parse_write && part == 3 && parse_word[4]) begin
            stalled_restart(ring_edge);
            stalled_clear_edge = ring_edge + 1;
          end
        end
        if (parse_destination == NODE_ADDRESS && parse_register == CONTROL_REGISTER && parse_write && part == 3)
          enable_write(parse_word[0]);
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
    saturated_restart(ring_edge);
    saturated_settled_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    stalled_restart(ring_edge);
    stalled_settled_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    enable_write(1'b0);
    #0.1;
    if (checks_armed && ring_out_valid !== 1'b0)
      fail("ring_out_valid did not fall at once with ring_rst_n");
  end

  // events raised inside the settle window may be lost, so results stored later oblige again
  always @(posedge ring_rst_n) begin : ring_reset_exit
    saturated_settled_edge = ring_edge + RING_SETTLED_EDGES;
    stalled_settled_edge = ring_edge + RING_SETTLED_EDGES;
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
    error_samples.delete();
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

  // STALLED is stated by the test from the traffic it made, and the held-off beats that the bench
  // saw must give the same
  function automatic void stalled_agrees(input stalled_expect_t level, input logic stated, input string what);
    if (level == STALLED_EITHER)
      fail($sformatf("%s: STALLED stated %b where the held-off beats leave it free", what, stated));
    else if ((level == STALLED_HIGH) != stated)
      fail($sformatf("%s: STALLED stated %b, the held-off beats give %b", what, stated, level == STALLED_HIGH));
  endfunction

  // SATURATED in an ERROR read follows the bench's expectation, not the caller's bit 3
  task automatic expect_register(input logic [5:0] address, input logic [31:0] mask,
                                 input logic [31:0] wanted, input string what);
    logic [31:0] value;
    logic [31:0] expected = wanted;
    logic [31:0] checked = mask;
    read_register(address, value);
    if (address == ERROR_REGISTER && mask[3] && error_samples.size() != 0) begin
      expected[3] = error_samples[0].level == SATURATED_HIGH;
      checked[3] = error_samples[0].level != SATURATED_EITHER;
    end
    if (address == ERROR_REGISTER && mask[4] && error_samples.size() != 0)
      stalled_agrees(error_samples[0].stalled, wanted[4], what);
    if ((value & checked) !== (expected & checked))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, checked));
  endtask

  // the whole ERROR value, with SATURATED stated by the test and agreed by the bench's expectation
  task automatic expect_error_value(input logic [31:0] wanted, input string what);
    logic [31:0] value;
    saturated_expect_t level;
    read_register(ERROR_REGISTER, value);
    if (error_samples.size() == 0) begin
      fail($sformatf("%s: no ERROR word was read", what));
      return;
    end
    level = error_samples[0].level;
    if (level != (wanted[3] ? SATURATED_HIGH : SATURATED_LOW))
      fail($sformatf("%s: the bench cannot hold SATURATED to %b here (%s)", what, wanted[3], level.name()));
    stalled_agrees(error_samples[0].stalled, wanted[4], what);
    if (value !== wanted)
      fail($sformatf("%s: ERROR reads %h, expected %h", what, value, wanted));
  endtask

  // where a reset or a clear leaves STALLED free, it is checked only where the bench can hold it,
  // and SATURATED likewise
  task automatic expect_error_free(input logic [31:0] wanted, input string what, output logic [31:0] value);
    logic [31:0] checked = '1;
    logic [31:0] expected = wanted;
    read_register(ERROR_REGISTER, value);
    if (error_samples.size() == 0) begin
      fail($sformatf("%s: no ERROR word was read", what));
      return;
    end
    checked[3] = error_samples[0].level != SATURATED_EITHER;
    expected[3] = error_samples[0].level == SATURATED_HIGH;
    checked[4] = error_samples[0].stalled != STALLED_EITHER;
    expected[4] = error_samples[0].stalled == STALLED_HIGH;
    if ((value & checked) !== (expected & checked))
      fail($sformatf("%s: ERROR reads %h, expected %h under mask %h", what, value, expected, checked));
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

  // one result against the reference line {saturated, bin, index, data}
  function automatic bit reference_agrees(input int frame, input int result, input int shift,
                                          input logic [44:0] reference, input int disagreements);
    beam_value_t value = model_beam(result / BEAMS, result % BEAMS, shift);
    logic [44:0] bench = {value.clips != 0, 6'(result / BEAMS), 6'(result % BEAMS), value.data};
    if (bench === reference)
      return 1'b1;
    if (disagreements < 5)
      fail($sformatf("bench and reference models disagree: frame %0d bin %0d beam %0d bench %h reference %h",
                     frame, result / BEAMS, result % BEAMS, bench, reference));
    return 1'b0;
  endfunction

  // sustained traffic, both figures and the cross-check against the reference model
  task automatic test_workload();
    int shift;
    int disagreements = 0;
    longint interval;
    longint frame_cycles = 0;
    longint latency;
    longint frame_latency = 0;
    longint start;
    int frame;
    int result;
    int clipped = 0;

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
      if (!reference_agrees(frame, result, shift, reference_beams[entry], disagreements))
        disagreements++;
      clipped += int'(reference_beams[entry][44]);
    end
    $display("workload: bench model checked against %0d reference beams, %0d disagree, %0d clipped",
             WORKLOAD_FRAMES * FRAME_RESULTS, disagreements, clipped);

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

    // the third and fourth frames wait for a half, so STALLED is read only after the window
    expect_frame_count("FRAME_COUNT after the workload");
    expect_error_value((clipped != 0 ? SATURATED : 32'h0) | STALLED, "ERROR after the workload");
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
    expect_register(ERROR_REGISTER, '1, STALLED, "ERROR after back-pressure, the input held off");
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
    expect_register(ERROR_REGISTER, '1, 32'h0, "ERROR after a frame start held off across the enable");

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
    marker_checks.push_back('{outcome: 5'b01000, back_to_back: 1'b0});
    marker_checks.push_back('{outcome: 5'b00100, back_to_back: 1'b1});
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
    int first;
    int held;
    int held_before;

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
      first = line;
      held = 0;
      held_before = stalls_counted + stalls_free + stalls_ignored;
      do begin
        marker = marker_lines[line];
        marker_checks.push_back('{outcome: {marker[14], marker[11:8]}, back_to_back: (marker & BACK_TO_BACK) != 0});

        // the beat behind one due as beat 1,023 meets snap_ready for the other half, which still
        // holds the frame before
        if ((marker & OUTCOME_CLOSING) != 0 && (marker & SEGMENT_END) == 0) begin
          if (!other_half_full(clk_cycle + 2 * (line - first + 1)))
            fail($sformatf("segment %0d: the other half may be free at its beat due as beat 1,023", segment));
          held++;
        end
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
      if (stalls_counted + stalls_free + stalls_ignored - held_before != held)
        fail($sformatf("segment %0d: %0d beats held off, expected %0d", segment,
                       stalls_counted + stalls_free + stalls_ignored - held_before, held));
      expect_errors(segment_errors | (held != 0 ? STALLED : 32'h0), $sformatf("ERROR after marker segment %0d", segment));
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
    ring_write(ERROR_REGISTER, ~ALL_ERRORS);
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

  // saturation vectors: limits, over and lone frames into stimulus slots, checked against the bench model
  task automatic load_saturation_vectors(output int shift);
    int disagreements = 0;
    int limit_hits [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    logic [3:0] over_clips = '0;
    int lone_clips;
    int lone_bad_bins = 0;
    int entry;
    beam_value_t value;
    logic [15:0] part;

    $readmemh("tests/cases/saturation_weights.hex", weight_source);
    $readmemh("tests/cases/saturation_frames.hex", saturation_beats);
    $readmemh("tests/cases/saturation_beams.hex", saturation_beams);
    $readmemh("tests/cases/saturation_settings.hex", saturation_settings);
    shift = int'(saturation_settings[0]);
    if (saturation_settings[1] !== 8'(SATURATION_FRAMES))
      fail($sformatf("saturation vectors hold %0d frames, the bench expects %0d", saturation_settings[1], SATURATION_FRAMES));
    for (int beat = 0; beat < SATURATION_FRAMES * FRAME_BEATS; beat++) begin
      /*verilator unroll_disable*/
      stimulus[beat / FRAME_BEATS][beat % FRAME_BEATS] = saturation_beats[beat];
    end
    for (int i = 0; i < WEIGHT_WORDS; i++) begin
      /*verilator unroll_disable*/
      weight_model[i] = weight_source[i];
    end

    for (int frame = 0; frame < SATURATION_FRAMES; frame++) begin
      model_beats = stimulus[frame];
      for (int bin = 0; bin < BINS; bin++) begin
        lone_clips = 0;
        for (int beam = 0; beam < BEAMS; beam++) begin
          /*verilator unroll_disable*/
          entry = frame * FRAME_RESULTS + bin * BEAMS + beam;
          if (!reference_agrees(frame, bin * BEAMS + beam, shift, saturation_beams[entry], disagreements))
            disagreements++;
          value = model_beam(bin, beam, shift);
          if (frame == LIMITS_FRAME) begin
            for (int half = 0; half < 2; half++) begin
              part = value.data[16*half +: 16];
              limit_hits[4*half] += int'(part == 16'h7FFF);
              limit_hits[4*half + 1] += int'(part == 16'h8000);
              limit_hits[4*half + 2] += int'(part == 16'h7FFE);
              limit_hits[4*half + 3] += int'(part == 16'h8001);
            end
            if (value.clips != 0)
              fail($sformatf("limits frame: bin %0d beam %0d clips", bin, beam));
          end else if (frame == OVER_FRAME) begin
            over_clips |= value.clips;
          end else begin
            lone_clips += int'(value.clips != 0);
          end
        end
        if (frame == LONE_FRAME && lone_clips != (bin % 2 == 0 ? 1 : 0))
          lone_bad_bins++;
      end
    end
    $display("saturation: bench model checked against %0d reference beams, %0d disagree",
             SATURATION_FRAMES * FRAME_RESULTS, disagreements);
    foreach (limit_hits[i])
      if (limit_hits[i] == 0)
        fail($sformatf("limits frame: no %s result of %s", i < 4 ? "I" : "Q",
                       i % 4 == 0 ? "32767" : i % 4 == 1 ? "-32768" : i % 4 == 2 ? "32766" : "-32767"));
    if (over_clips !== 4'b1111)
      fail($sformatf("over frame: clips %b, expected both limits in I and in Q", over_clips));
    if (lone_bad_bins != 0)
      fail($sformatf("lone frame: %0d bins without exactly one clipped result in each even bin", lone_bad_bins));
  endtask

  // back-to-back ERROR reads until the frames have left, each word held to the bench's expectation
  task automatic poll_error(input int finished, input logic [31:0] others, input string what,
                            output int high, output int low);
    high = 0;
    low = 0;
    while (frames_finished < finished || beam_expect.size() != 0) begin
      ring_read(ERROR_REGISTER, 16);
      foreach (ring_results[i]) begin
        if (i < error_samples.size() && error_samples[i].level == SATURATED_HIGH) begin
          high++;
          if (ring_results[i][3] !== 1'b1)
            fail($sformatf("%s: ERROR word at ring edge %0d reads %h, SATURATED due from edge %0d",
                           what, error_samples[i].edge_number, ring_results[i], saturated_due_edge));
        end else if (i < error_samples.size() && error_samples[i].level == SATURATED_LOW) begin
          low++;
          if (ring_results[i][3] !== 1'b0)
            fail($sformatf("%s: ERROR word at ring edge %0d reads %h with no clipped result stored",
                           what, error_samples[i].edge_number, ring_results[i]));
        end
        if (i < error_samples.size() && error_samples[i].stalled != (others[4] ? STALLED_HIGH : STALLED_LOW))
          fail($sformatf("%s: STALLED stated %b, the held-off beats give %s", what, others[4],
                         error_samples[i].stalled.name()));
        if ((ring_results[i] & ~SATURATED) !== others)
          fail($sformatf("%s: ERROR reads %h, expected %h besides SATURATED", what, ring_results[i], others));
      end
    end
    $display("%s: %0d ERROR words held SATURATED high, %0d low", what, high, low);
  endtask

  // the ring waits inside an ERROR packet for the next clipped result
  task automatic park_error_read(input int words);
    ring_capture.delete();
    error_samples.delete();
    ring_send(NODE_ADDRESS);
    ring_send({2'b00, ERROR_REGISTER});
    ring_send(8'(words));
    ring_wait();
  endtask

  task automatic park_saturated_clear();
    ring_send(NODE_ADDRESS);
    ring_send({2'b10, ERROR_REGISTER});
    ring_send(8'd1);
    ring_send(SATURATED[7:0]);
    ring_send(8'h00);
    ring_send(8'h00);
    ring_wait();
  endtask

  // a byte taken the given number of ring edges after the clipped transfer; the byte for
  // the first edge after it is already on the port, so two edges is the earliest
  task automatic send_at(input int offset, input logic [7:0] value);
    if (ring_queue.size() > offset - 2)
      fail($sformatf("ring byte for edge %0d after the transfer cannot be placed", offset));
    while (ring_queue.size() < offset - 2)
      ring_queue.push_back('{valid: 1'b0, data: 8'h00});
    ring_send(value);
  endtask

  task automatic wait_saturated_transfer(input int taken_before, input string what);
    wait (saturated_taken != taken_before);
    if (saturated_taken != taken_before + 1 || ring_edge != saturated_taken_edge || ring_queue.size() != 0)
      fail($sformatf("%s: the ring was not parked when the clipped result left", what));
  endtask

  task automatic clear_between_trials(input logic [31:0] bits, input string what);
    while (ring_edge < saturated_taken_edge + SATURATED_BOUND_RING_CYCLES + 4)
      @(negedge ring_clk);
    ring_write(ERROR_REGISTER, bits);
    writer_errors = '0;
    expect_error_value(32'h0, what);
  endtask

  // the set edge of a lone clipped result, then a clear meeting it in one cycle
  task automatic saturated_meet_trials();
    int results [2][16];
    int taken_before;
    int offset;
    int set_offset = -1;
    int meet_offset;
    logic [31:0] value;
    bit meet;

    foreach (results[i, j])
      results[i][j] = -1;
    for (int trial = 0; trial < 32; trial++) begin
      taken_before = saturated_taken;
      if (trial < 16) begin
        offset = 2 + trial % 8;
        park_error_read(1);
        wait_saturated_transfer(taken_before, "set edge");
        for (int part = 0; part < 4; part++)
          send_at(offset + part, 8'h5A);
        ring_wait();
        if (ring_capture.size() == 4) begin
          results[trial / 8][offset] = int'(ring_capture[0][3]);
          if (error_samples[0].edge_number != 64'(saturated_taken_edge + offset))
            fail("set edge: the ERROR word was not sampled at the edge placed");
        end
        if (trial == 15) begin
          for (int a = 2; a < 10; a++)
            if (results[0][a] != results[1][a] || (a > 2 && results[0][a] < results[0][a - 1]))
              fail($sformatf("set edge: reads after a lone clipped result disagree (offset %0d: %0d and %0d)",
                             a, results[0][a], results[1][a]));
          for (int a = 9; a >= 2; a--)
            if (results[0][a] == 1)
              set_offset = a;
          $display("saturation: a lone clipped result sets SATURATED at ring edge %0d after its transfer", set_offset);
          if (set_offset < 0)
            fail("no read within 9 ring edges of a lone clipped result returned SATURATED");
          else if (set_offset < 3)
            fail($sformatf("set edge %0d after the transfer, too early to place a clear on it", set_offset));
        end
      end else begin
        // a word takes effect one edge after its last byte, so this clear lands on the set edge
        meet = trial % 2 == 0;
        meet_offset = set_offset - 1 + (meet ? 0 : 1);
        park_saturated_clear();
        wait_saturated_transfer(taken_before, "set and clear");
        send_at(meet_offset, 8'h00);
        ring_wait();
        read_register(ERROR_REGISTER, value);
        if (meet && value !== SATURATED)
          fail($sformatf("SATURATED set and cleared in one ring cycle: ERROR reads %h, expected %h", value, SATURATED));
        if (!meet && value !== 32'h0)
          fail($sformatf("SATURATED cleared one cycle after it was set: ERROR reads %h, expected 0", value));
      end
      clear_between_trials(SATURATED, "SATURATED cleared between trials");
    end
  endtask

  // worst latency from the transfer, with another event raised at a swept time before it
  task automatic saturated_latency_trials(output int worst);
    int offsets [4][4] = '{'{2, 6, 10, 16}, '{3, 7, 11, 16}, '{4, 8, 12, 16}, '{5, 9, 16, 20}};
    int taken_before;
    int rotation;
    int lead;
    int first_high;
    int last_low;
    int injected = 0;
    int measured = 0;
    bit struck;
    longint predicted;
    longint strike;
    logic [31:0] word;

    worst = -1;
    for (int trial = 0; trial < 32; trial++) begin
      taken_before = saturated_taken;
      rotation = trial % 4;
      lead = trial % 15 - 2;
      park_error_read(5);

      // the clipped result leaves one group after the same lane's result before it
      while (!(last_taken_cycle == clk_cycle - 1 && beam_expect.size() > 5 && beam_expect[5].saturated))
        @(negedge clk);
      if (saturated_taken != taken_before)
        fail("latency: a clipped result left before its trial started");
      predicted = last_taken_cycle + GROUP_CYCLES;

      // the first word is read before the clipped result leaves, so that a late event of an
      // earlier result cannot pass for this one
      for (int part = 0; part < 4; part++)
        ring_send(8'hA5);

      // a frame start taken this many cycles ahead raises a frame error whose handshake
      // begins one cycle before the clipped result's event is pending, at a lead of 0
      strike = predicted - 4 - lead;
      while (clk_cycle < strike - 1)
        @(negedge clk);
      struck = clk_cycle == strike - 1;
      if (struck) begin
        queue_beat(10'd0, 1'b1, 6'd0, stimulus[LONE_FRAME][0]);
        injected++;
      end

      wait_saturated_transfer(taken_before, "latency");
      if (saturated_taken_cycle != predicted)
        fail($sformatf("latency: clipped result left at cycle %0d, the schedule gives %0d", saturated_taken_cycle, predicted));
      for (int i = 0; i < 4; i++)
        for (int part = 0; part < 4; part++)
          send_at(offsets[rotation][i] + part, 8'hA5);
      ring_wait();
      if (struck && last_beat_taken_cycle != strike)
        fail($sformatf("latency: the frame start was taken at cycle %0d, not %0d", last_beat_taken_cycle, strike));

      if (ring_capture.size() != 20)
        fail("latency: the ERROR read returned no data");
      else if (ring_capture[0][3] !== 1'b0)
        $display("saturation: lead %0d, SATURATED already set before the transfer", lead);
      else begin
        measured++;
        first_high = 99;
        last_low = 0;
        for (int i = 0; i < 4; i++) begin
          word = {ring_capture[4*i+7], ring_capture[4*i+6], ring_capture[4*i+5], ring_capture[4*i+4]};
          if (word[3] && first_high == 99)
            first_high = offsets[rotation][i];
          else if (!word[3] && first_high != 99)
            fail($sformatf("latency: SATURATED fell back to 0 %0d ring edges after the transfer", offsets[rotation][i]));
          else if (!word[3])
            last_low = offsets[rotation][i];
          if (offsets[rotation][i] >= SATURATED_BOUND_RING_CYCLES && !word[3])
            fail($sformatf("latency: SATURATED still 0 at ring edge %0d after the transfer (lead %0d)",
                           offsets[rotation][i], lead));
        end
        // a result still unseen at the last word counts as one edge beyond it
        if (first_high == 99)
          first_high = offsets[rotation][3] + 1;
        $display("saturation: lead %0d, SATURATED set after ring edge %0d and by edge %0d", lead, last_low, first_high);
        if (first_high > worst)
          worst = first_high;
      end
      clear_between_trials(ALL_ERRORS, "ERROR cleared between latency trials");
    end
    if (injected < 24)
      fail($sformatf("latency: only %0d trials had another event before the clipped result", injected));
    if (measured < 24)
      fail($sformatf("latency: only %0d of 32 trials began with SATURATED at 0", measured));
  endtask

  // the port stalls with a clipped result stored ahead of it and SATURATED is cleared, so that
  // result may set the bit again or not, and the next one, stored after the clear, must set it
  task automatic saturated_backlog();
    int finished = frames_finished;
    int stored = 0;
    int taken_before;
    int high;
    int low;
    logic [31:0] value;

    ready_mode = READY_NEVER;
    queue_frame(LONE_FRAME);
    wait_beats_taken();
    while (beam_valid !== 1'b1)
      @(negedge clk);
    wait_clk_cycles(4 * GROUP_CYCLES);
    foreach (window_edges[i])
      stored += int'(beam_expect[i].saturated);
    if (stored != 1)
      fail($sformatf("backlog: %0d clipped results among those that can be stored ahead of the port, expected 1",
                     stored));
    read_register(ERROR_REGISTER, value);
    $display("backlog: ERROR reads %h before the clear", value);
    ring_write(ERROR_REGISTER, SATURATED);

    // stored before the clear, free either way
    taken_before = saturated_taken;
    park_error_read(1);
    ready_mode = READY_ALWAYS;
    wait_saturated_transfer(taken_before, "backlog");
    for (int part = 0; part < 4; part++)
      send_at(SATURATED_BOUND_RING_CYCLES + part, 8'h5A);
    ring_wait();
    if (ring_capture.size() != 4 || error_samples.size() == 0)
      fail("backlog: the ERROR read returned no data");
    else if (error_samples[0].level != SATURATED_EITHER)
      fail($sformatf("backlog: bench expectation %s for a clipped result stored before the clear, where either is allowed",
                     error_samples[0].level.name()));
    else
      $display("backlog: SATURATED reads %b at the bound of the clipped result stored before the clear",
               ring_capture[0][3]);

    // stored after the clear
    taken_before = saturated_taken;
    park_error_read(1);
    wait_saturated_transfer(taken_before, "backlog");
    for (int part = 0; part < 4; part++)
      send_at(SATURATED_BOUND_RING_CYCLES + part, 8'h5A);
    ring_wait();
    if (ring_capture.size() != 4 || error_samples.size() == 0)
      fail("backlog: the ERROR read returned no data");
    else if (error_samples[0].edge_number != 64'(saturated_taken_edge + SATURATED_BOUND_RING_CYCLES))
      fail("backlog: the ERROR word was not sampled at the bound");
    else if (error_samples[0].level != SATURATED_HIGH)
      fail($sformatf("backlog: bench expectation %s for a clipped result stored after the clear, where it is due",
                     error_samples[0].level.name()));
    else if (ring_capture[0][3] !== 1'b1)
      fail($sformatf("backlog: SATURATED still 0 %0d ring edges after a clipped result stored after the clear was taken",
                     SATURATED_BOUND_RING_CYCLES));

    poll_error(finished + 1, 32'h0, "backlog frame", high, low);
    clear_between_trials(SATURATED, "SATURATED cleared after the backlog");
  endtask

  // exact limits, both limits exceeded, the clear, the other bits, a clear with clipped results
  // stored at a stalled port, a set meeting a clear, latency
  task automatic test_saturation();
    int shift;
    int high;
    int low;
    int worst;
    int finished;

    load_saturation_vectors(shift);
    start_up();
    load_weights("saturation");
    ready_mode = READY_ALWAYS;
    enable_engine(shift);
    clear_errors();
    frame_spacing = 0;

    // every result within the range, the limits themselves included
    finished = frames_finished;
    send_frame(LIMITS_FRAME);
    poll_error(finished + 1, 32'h0, "limits frame", high, low);
    if (low == 0)
      fail("limits frame: no ERROR word was held to SATURATED low");
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(32'h0, "ERROR after results at exactly the limits");

    // beyond both limits in I and in Q
    send_frame(OVER_FRAME);
    poll_error(finished + 2, 32'h0, "over frame", high, low);
    if (high == 0)
      fail("over frame: no ERROR word fell after the bound of a clipped result");
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(SATURATED, "ERROR after results beyond the limits");

    // each bit cleared alone
    ring_write(SHIFT_REGISTER, 32'd11);
    queue_beat(10'd0, 1'b0, 6'd5, stimulus[LIMITS_FRAME][5]);
    wait_beats_taken();
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(SATURATED | FRAME_ERROR | WRITE_REJECTED, "ERROR with three bits set");
    ring_write(ERROR_REGISTER, FRAME_ERROR | WRITE_REJECTED);
    expect_error_value(SATURATED, "SATURATED after the other bits were cleared");
    ring_write(ERROR_REGISTER, ~SATURATED);
    expect_error_value(SATURATED, "SATURATED after ones to every other bit");
    ring_write(SHIFT_REGISTER, 32'd12);
    ring_write(ERROR_REGISTER, SATURATED);
    expect_error_value(WRITE_REJECTED, "WRITE_REJECTED after SATURATED was cleared");
    ring_write(ERROR_REGISTER, WRITE_REJECTED);
    expect_error_value(32'h0, "ERROR after both clears");
    writer_errors = '0;

    saturated_backlog();

    // one clipped result in each even bin, one trial each
    queue_frame(LONE_FRAME);
    saturated_meet_trials();
    wait_drained();
    queue_frame(LONE_FRAME);
    wait_beats_taken();
    saturated_latency_trials(worst);
    wait_drained();
    $display("FIGURE saturated_latency_ring_cycles %0d", worst);
    if (worst > SATURATED_BOUND_RING_CYCLES)
      fail($sformatf("SATURATED latency %0d ring cycles after the transfer, bound %0d", worst, SATURATED_BOUND_RING_CYCLES));
  endtask

  // ERROR through a core reset and a ring reset while clipped results flow, then the ring settle window
  task automatic test_saturation_resets();
    int shift;
    int high;
    int low;
    int finished;
    logic [31:0] value;

    load_saturation_vectors(shift);
    start_up();
    load_weights("saturation resets");
    ready_mode = READY_ALWAYS;
    enable_engine(shift);
    clear_errors();

    // core reset with SATURATED set and clipped results in the FIFO
    frame_spacing = 0;
    queue_frame(OVER_FRAME);
    queue_frame(OVER_FRAME);
    frame_spacing = 16 * FRAME_BEATS;
    queue_frame(LIMITS_FRAME);
    while (!(saturated_due_edge >= 0 && ring_edge >= saturated_due_edge && window_saturated() && writer_inside))
      @(negedge clk);
    wait_clk_cycles(random_below(8));
    inside_clk_cycle(random_below(90) + 5);
    $display("saturation_resets: rst_n asserted at %s with %0d results pending", now(), beam_expect.size());
    rst_n = 1'b0;
    snap_queue.delete();
    snap_valid = 1'b0;
    beats_queued = beats_taken;
    wait_ring_cycles(3);
    expect_error_value(SATURATED, "ERROR during the core reset");

    // read whose first byte is taken at the first ring edge after the core reset
    @(posedge ring_clk);
    #1.0;
    ring_capture.delete();
    error_samples.delete();
    ring_packet(NODE_ADDRESS, 1'b0, 1'b0, ERROR_REGISTER, 1);
    @(posedge ring_clk);
    after_clk_fall();
    rst_n = 1'b1;
    ring_wait();
    value = ring_capture.size() == 4 ? {ring_capture[3], ring_capture[2], ring_capture[1], ring_capture[0]} : 'x;
    if (value !== SATURATED || error_samples.size() == 0 || error_samples[0].level != SATURATED_HIGH)
      fail($sformatf("first ERROR read after the core reset: %h, expected %h kept", value, SATURATED));

    // nothing sets it again until a clipped result is taken
    wait_ring_cycles(SATURATED_BOUND_RING_CYCLES);
    ring_write(ERROR_REGISTER, SATURATED);
    expect_error_value(32'h0, "ERROR cleared after the core reset");
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(32'h0, "ERROR with no result after the core reset");
    finished = frames_finished;
    frame_spacing = 0;
    send_frame(OVER_FRAME);
    poll_error(finished + 1, 32'h0, "over frame after the core reset", high, low);
    if (high == 0)
      fail("no ERROR word fell after the bound of a clipped result after the core reset");
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(SATURATED, "clipped results after the core reset set SATURATED again");

    // ring reset while clipped results flow, read of ERROR as the first packet
    queue_frame(OVER_FRAME);
    queue_frame(OVER_FRAME);
    frame_spacing = 16 * FRAME_BEATS;
    queue_frame(LIMITS_FRAME);
    while (!(window_saturated() && writer_inside && frames_completed > finished + 2))
      @(negedge clk);
    inside_clk_cycle(random_below(90) + 5);
    ring_rst_n = 1'b0;
    $display("saturation_resets: ring_rst_n asserted at %s with %0d results pending", now(), beam_expect.size());
    for (int i = 0; i < 12; i++)
      ring_send(8'(random_word()));
    ring_wait();
    for (int i = 0; i < 2; i++)
      ring_send(8'(random_word()));
    after_ring_fall();
    ring_queue.delete();
    ring_queue.push_back('{valid: 1'b1, data: 8'(random_word())});
    ring_capture.delete();
    error_samples.delete();
    ring_packet(NODE_ADDRESS, 1'b0, 1'b0, ERROR_REGISTER, 1);
    ring_rst_n = 1'b1;
    ring_wait();
    value = ring_capture.size() == 4 ? {ring_capture[3], ring_capture[2], ring_capture[1], ring_capture[0]} : 'x;
    if (value !== 32'h0)
      fail($sformatf("first ERROR read after the ring reset: %h, expected 0 with clipped results flowing", value));
    frame_spacing = 0;
    poll_error(frames_completed, 32'h0, "clipped results after the ring reset", high, low);
    if (high == 0)
      fail("no ERROR word fell after the bound of a clipped result after the ring reset");
    wait_drained();
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(SATURATED, "clipped results after the ring reset set SATURATED again");
    ring_write(ERROR_REGISTER, ALL_ERRORS);
    expect_error_value(32'h0, "ERROR cleared before the settle window trials");
    wait_not_busy("before the settle window trials");

    // a bin error taken between the second and third ring edges is inside the window,
    // one taken between the fourth and fifth is counted
    settle_window_trial(2, 1'b0);
    settle_window_trial(4, 1'b1);
  endtask

  task automatic settle_window_trial(input int edges, input bit counted);
    real edge_time;

    ring_write(CONTROL_REGISTER, 32'h1);
    frame_spacing = 0;
    for (int n = 0; n < 100; n++)
      queue_beat(10'(n), n == 0, 6'(n % BINS), stimulus[LIMITS_FRAME][n]);
    wait_beats_taken();
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    if (!writer_inside)
      fail("settle window: the writer is not inside a frame");

    after_ring_fall();
    ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    after_ring_fall();
    ring_rst_n = 1'b1;
    repeat (edges) @(posedge ring_clk);
    edge_time = $realtime;
    #(10.0 + OFF_GRID_NS);
    queue_beat(10'(writer_count), 1'b0, 6'(writer_count % BINS) ^ 6'h1, stimulus[LIMITS_FRAME][writer_count]);
    wait_beats_taken();
    $display("settle_window: bin error taken %0.3f ns after ring edge %0d of the ring reset release",
             last_beat_taken_time - edge_time, edges);
    if (last_beat_taken_time <= edge_time || last_beat_taken_time >= edge_time + RING_PERIOD_NS)
      fail($sformatf("settle window: the beat was not taken between ring edges %0d and %0d", edges, edges + 1));
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(counted ? BIN_ERROR : 32'h0,
                       $sformatf("ERROR after a bin error between ring edges %0d and %0d of the release", edges, edges + 1));
    writer_errors = '0;
  endtask

  // quiet frames never clip, whatever the weights and the shift
  function automatic void quiet_frame(input int slot);
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      /*verilator unroll_disable*/
      for (int part = 0; part < 4; part++)
        stimulus[slot][beat][12 * part +: 12] = 12'(random_below(4)) - 12'd2;
    end
  endfunction

  // stall trials: a frame of the lone frame's beats runs to beat 1,022 in the free half and the beat
  // due as beat 1,023 carries a marker error, so the beat behind it meets snap_ready for the other,
  // full half and is held off for exactly one edge. the closing beat of kind 0 has a wrong bin, of
  // kind 1 is a frame start (the held beat is then inside the new frame), of kind 2 a frame start
  // with a bin other than 0
  longint trial_stall_cycle = -1;
  bit trial_half = 1'b0;
  int trial_counted = 0;
  int trial_held = 0;
  bit check_pending = 1'b0;
  bit check_raced = 1'b0;
  logic [31:0] check_wanted = '0;
  string check_what = "";

  task automatic trial_body();
    int first;
    wait_beats_taken();
    first = writer_count;
    if (!writer_inside)
      fail("stall trial: no trial frame in the writer");
    for (int n = first; n < FRAME_BEATS - 1; n++) begin
      /*verilator unroll_disable*/
      queue_beat(10'(n), n == 0, 6'(n % BINS), stimulus[LONE_FRAME][n]);
    end
  endtask

  // a falling clk edge whose trial would hold a beat off the given time after a rising ring edge;
  // 23 clk cycles step through the ring period in 1.74 ns steps
  task automatic align_stall(input real after_ns);
    real phase;
    int tries = 0;
    do begin
      @(negedge clk);
      phase = $realtime + 5.0 * half_period_ns - ring_phase_ns;
      phase -= RING_PERIOD_NS * $floor(phase / RING_PERIOD_NS);
      tries++;
    end while ((phase < after_ns || phase >= after_ns + 1.75) && tries < 1000);
  endtask

  task automatic trial_close(input int kind);
    if (!writer_inside || writer_count != FRAME_BEATS - 1 || snap_queue.size() != 0)
      fail($sformatf("stall trial: %0d beats written before the closing beat", writer_count));
    trial_counted = stalls_counted;
    trial_held = stalls_counted + stalls_free + stalls_ignored;
    trial_stall_cycle = clk_cycle + 2;
    trial_half = writer_half;
    case (kind)
      0: begin
        queue_beat(10'(FRAME_BEATS - 1), 1'b0, 6'(random_below(BINS - 1)), stimulus[LONE_FRAME][FRAME_BEATS - 1]);
        queue_beat(10'd0, 1'b1, 6'd0, stimulus[LONE_FRAME][0]);
      end
      1: begin
        queue_beat(10'd0, 1'b1, 6'd0, stimulus[LONE_FRAME][0]);
        queue_beat(10'd1, 1'b0, 6'd1, stimulus[LONE_FRAME][1]);
      end
      default: begin
        queue_beat(10'd0, 1'b1, 6'(1 + random_below(BINS - 1)), stimulus[LONE_FRAME][FRAME_BEATS - 1]);
        queue_beat(10'd0, 1'b1, 6'd0, stimulus[LONE_FRAME][0]);
      end
    endcase
    wait (stalls_counted != trial_counted || clk_cycle > trial_stall_cycle + 4);
    if (stalls_counted != trial_counted + 1 || last_counted_stall_cycle != trial_stall_cycle)
      fail($sformatf("stall trial (kind %0d): no counted held-off beat at cycle %0d behind the closing beat",
                     kind, trial_stall_cycle));
  endtask

  task automatic trial_settle();
    wait_beats_taken();
    if (stalls_counted + stalls_free + stalls_ignored != trial_held + 1)
      fail($sformatf("stall trial: %0d beats held off, expected one",
                     stalls_counted + stalls_free + stalls_ignored - trial_held));
  endtask

  // a trial's ERROR word is read once all its events have landed, during the next trial's body
  task automatic trial_check();
    logic [31:0] value;
    if (!check_pending)
      return;
    check_pending = 1'b0;
    while (ring_edge < last_counted_stall_edge + STALLED_BOUND_RING_CYCLES + 4)
      @(negedge ring_clk);
    if (check_raced) begin
      read_register(ERROR_REGISTER, value);
      if ((value & ~SATURATED) !== check_wanted)
        fail($sformatf("%s: ERROR reads %h, expected %h besides SATURATED", check_what, value, check_wanted));
    end else begin
      expect_register(ERROR_REGISTER, '1, check_wanted, check_what);
    end
    ring_write(ERROR_REGISTER, ALL_ERRORS);
    writer_errors = '0;
    expect_register(ERROR_REGISTER, '1, 32'h0, {check_what, ", then cleared"});
  endtask

  task automatic trial_expect(input logic [31:0] wanted, input bit raced, input string what);
    check_pending = 1'b1;
    check_raced = raced;
    check_wanted = wanted;
    check_what = what;
  endtask

  // the trial frame runs to its end, so that the lone frame fills this half, and the next frame
  // start waits behind it for the other half
  task automatic trial_complete(input bit another);
    int counted;
    wait_beats_taken();
    counted = stalls_counted;
    for (int n = writer_count; n < FRAME_BEATS; n++) begin
      /*verilator unroll_disable*/
      queue_beat(10'(n), n == 0, 6'(n % BINS), stimulus[LONE_FRAME][n]);
    end
    if (another)
      queue_beat(10'd0, 1'b1, 6'd0, stimulus[LONE_FRAME][0]);
    trial_check();
    wait_beats_taken();
    if (another)
      trial_expect(stalls_counted != counted ? STALLED : 32'h0, 1'b0, "ERROR after the wait for the other half");
  endtask

  task automatic park_stalled_clear();
    ring_send(NODE_ADDRESS);
    ring_send({2'b10, ERROR_REGISTER});
    ring_send(8'd1);
    ring_send(STALLED[7:0]);
    ring_send(8'h00);
    ring_send(8'h00);
    ring_wait();
  endtask

  // the set edge of a lone stall at one phase of the clocks, then clears landing before it, on it and
  // after it at the same phase
  task automatic stalled_meet_trials();
    localparam real STALL_PHASE_NS = 0.5;
    int reads [10];
    int set_offset = -1;
    int placed;
    int trial = 0;
    bit stays;

    foreach (reads[i])
      reads[i] = -1;
    while (other_half_full(clk_cycle + STALL_TRIAL_CYCLES)) begin
      trial_body();
      trial_check();
      wait_beats_taken();
      if (trial < 4) begin
        park_error_read(2);
        align_stall(STALL_PHASE_NS);
        trial_close(0);
        for (int part = 0; part < 8; part++)
          send_at(2 + trial + part, 8'h5A);
        ring_wait();
        if (ring_capture.size() == 8 && error_samples.size() == 2) begin
          reads[2 + trial] = int'(ring_capture[0][4]);
          reads[6 + trial] = int'(ring_capture[4][4]);
          if (error_samples[0].edge_number != 64'(last_counted_stall_edge + 2 + trial))
            fail("set edge: the ERROR word was not sampled at the edge placed");
        end else begin
          fail("set edge: the ERROR read returned no data");
        end
        trial_expect(writer_errors | STALLED, 1'b0, "ERROR after a set edge trial");
        if (trial == 3) begin
          for (int offset = 9; offset >= 2; offset--)
            if (reads[offset] == 1)
              set_offset = offset;
          for (int offset = 3; offset <= 9; offset++)
            if (reads[offset] < reads[offset - 1])
              fail($sformatf("set edge: STALLED read 1 then 0 after a lone stall (offset %0d)", offset));
          $display("stalled: a lone stall %0.2f ns after a ring edge sets STALLED at ring edge %0d after it",
                   STALL_PHASE_NS, set_offset);
          if (set_offset < 3) begin
            fail($sformatf("set edge %0d after the stall, too early to place a clear on it", set_offset));
            set_offset = 4;
          end
        end
      end else begin
        // a word takes effect one edge after its last byte
        placed = set_offset - 2 + (trial - 4) % 3;
        if (placed < 2)
          placed = set_offset;
        stays = placed < set_offset;
        park_stalled_clear();
        align_stall(STALL_PHASE_NS);
        trial_close(0);
        send_at(placed, 8'h00);
        ring_wait();
        $display("stalled: clear taking effect at ring edge %0d after the stall, set at edge %0d", placed + 1, set_offset);
        trial_expect(writer_errors | (stays ? STALLED : 32'h0), 1'b1,
                     $sformatf("ERROR after a clear at ring edge %0d and a set at edge %0d", placed + 1, set_offset));
      end
      trial_settle();
      trial++;
    end
    if (trial < 7)
      fail($sformatf("meet trials: only %0d trials before the other half could be free", trial));
  endtask

  // worst latency from a lone held-off beat, placed at a swept lead before a clipped result of the
  // lone frame in the other half, whose event may hold the handshake
  task automatic stalled_latency_trials(output int worst);
    int offsets [4][4] = '{'{2, 6, 10, 16}, '{3, 7, 11, 16}, '{4, 8, 12, 16}, '{5, 9, 16, 20}};
    int rotation;
    int lead;
    int first_high;
    int last_low;
    int measured = 0;
    int windows = 0;
    longint predicted;
    logic [31:0] word;

    worst = -1;
    for (int trial = 0; trial < 32; trial++) begin
      if (!other_half_full(clk_cycle + STALL_TRIAL_CYCLES)) begin
        trial_complete(1'b1);
        windows++;
        if (!other_half_full(clk_cycle + STALL_TRIAL_CYCLES))
          fail("latency: the lone frame in the other half leaves no room for a trial");
      end
      rotation = trial % 4;
      lead = (trial * 13) % 32 - 3;
      trial_body();
      trial_check();
      wait_beats_taken();

      // first word before the held-off beat
      park_error_read(5);
      for (int part = 0; part < 4; part++)
        ring_send(8'hA5);
      ring_wait();
      while (!(last_taken_cycle == clk_cycle - 1 && beam_expect.size() > 5 && beam_expect[5].saturated))
        @(negedge clk);
      predicted = last_taken_cycle + GROUP_CYCLES;
      while (clk_cycle < predicted - lead - 2)
        @(negedge clk);
      trial_close(trial % 3);
      for (int i = 0; i < 4; i++)
        for (int part = 0; part < 4; part++)
          send_at(offsets[rotation][i] + part, 8'hA5);
      ring_wait();

      if (ring_capture.size() != 20) begin
        fail("latency: the ERROR read returned no data");
      end else if (ring_capture[0][4] !== 1'b0) begin
        $display("stalled: lead %0d, STALLED already set before the held-off beat", lead);
      end else begin
        measured++;
        first_high = 99;
        last_low = 0;
        for (int i = 0; i < 4; i++) begin
          word = {ring_capture[4*i+7], ring_capture[4*i+6], ring_capture[4*i+5], ring_capture[4*i+4]};
          if (word[4] && first_high == 99)
            first_high = offsets[rotation][i];
          else if (!word[4] && first_high != 99)
            fail($sformatf("latency: STALLED fell back to 0 %0d ring edges after the held-off beat", offsets[rotation][i]));
          else if (!word[4])
            last_low = offsets[rotation][i];
          if (offsets[rotation][i] >= STALLED_BOUND_RING_CYCLES && !word[4])
            fail($sformatf("latency: STALLED still 0 at ring edge %0d after the held-off beat (lead %0d)",
                           offsets[rotation][i], lead));
        end
        if (first_high == 99)
          first_high = offsets[rotation][3] + 1;
        $display("stalled: half %0d, kind %0d, lead %0d, STALLED set after ring edge %0d and by edge %0d",
                 trial_half, trial % 3, lead, last_low, first_high);
        if (first_high > worst)
          worst = first_high;
      end
      trial_expect(writer_errors | STALLED, 1'b0, "ERROR after a latency trial");
      trial_settle();
    end
    trial_check();
    $display("stalled: %0d latency trials in %0d windows, %0d measured", 32, windows + 1, measured);
    if (measured < 24)
      fail($sformatf("latency: only %0d of 32 trials began with STALLED at 0", measured));
  endtask

  // a frame start held across the enable, a weight reload with the source running, waits for each
  // half, a clear while beats are held off, one-edge stalls of each kind in both halves, clears
  // meeting sets, latency
  task automatic test_stalled();
    int shift;
    int worst;
    int counted;
    int completed;
    logic [31:0] value;

    load_saturation_vectors(shift);
    for (int slot = LONE_FRAME + 1; slot < STIMULUS_SLOTS; slot++)
      quiet_frame(slot);
    start_up();
    load_weights("stalled");
    ready_mode = READY_ALWAYS;
    frame_spacing = 0;

    // the frame start is offered at every edge up to the first high snap_ready after the enable
    queue_frame(3);
    wait_clk_cycles(64);
    if (snap_valid !== 1'b1 || stalls_ignored < 60)
      fail("the frame start was not held off before the enable");
    enable_engine(shift);
    wait_frames_completed(1);
    if (last_ignored_stall_cycle != frame_first_beat_cycle[0] - 1 || stalls_counted != 0)
      fail($sformatf("frame start taken at cycle %0d, last held off at %0d, %0d counted",
                     frame_first_beat_cycle[0], last_ignored_stall_cycle, stalls_counted));
    expect_errors(32'h0, "ERROR after a frame start held off across the enable");

    // reload with the source running at a rate the engine keeps up with. ENABLE follows the last
    // weight word at once, so that WEIGHT_PENDING holds it back from the core
    frame_spacing = 20 * FRAME_BEATS;
    queue_frame(4);
    queue_frame(5);
    while (!writer_inside || frames_completed < 1 || writer_count < 300)
      @(negedge clk);
    ring_write(CONTROL_REGISTER, 32'h0);
    wait_not_busy("disable before the reload");
    if (frames_completed != 2 || snap_valid !== 1'b1)
      fail("the next frame start is not waiting before the reload");
    counted = stalls_counted;
    queue_weight_load();
    ring_words.delete();
    ring_words.push_back(32'h1);
    ring_packet(NODE_ADDRESS, 1'b1, 1'b0, CONTROL_REGISTER, 1);
    ring_capture.delete();
    ring_packet(NODE_ADDRESS, 1'b0, 1'b0, STATUS_REGISTER, 1);
    ring_wait();
    value = ring_capture.size() == 4 ? {ring_capture[3], ring_capture[2], ring_capture[1], ring_capture[0]} : 'x;
    $display("stalled: STATUS %h just after ENABLE followed the reload, WEIGHT_PENDING %b", value, value[2]);
    frame_spacing = 0;
    wait_frames_completed(3);
    if (stalls_counted != counted)
      fail($sformatf("%0d held-off beats counted across the reload", stalls_counted - counted));
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, 32'h0, "WEIGHT_ADDRESS after the reload");
    expect_errors(32'h0, "ERROR after a reload with the source running");

    // waits for half 0 and then half 1, each from the edge after a completing beat
    queue_frame(6);
    queue_frame(7);
    queue_beat(10'd0, 1'b1, 6'd0, stimulus[LONE_FRAME][0]);
    completed = frames_completed;
    wait_frames_completed(completed + 1);
    first_counted_stall_cycle = -1;
    wait_clk_cycles(8);
    if (first_counted_stall_cycle != frame_last_beat_cycle[completed] + 1)
      fail($sformatf("first counted held-off beat at cycle %0d, the frame completed at %0d",
                     first_counted_stall_cycle, frame_last_beat_cycle[completed]));
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(STALLED, "STALLED with a frame start held off for half 0");
    ring_write(ERROR_REGISTER, STALLED);
    expect_error_free(32'h0, "ERROR just after a clear with beats still held off", value);
    wait_ring_cycles(STALLED_BOUND_RING_CYCLES);
    expect_error_value(STALLED, "STALLED set again by beats held off after the clear");
    wait_frames_completed(completed + 2);
    first_counted_stall_cycle = -1;
    wait_clk_cycles(8);
    if (first_counted_stall_cycle != frame_last_beat_cycle[completed + 1] + 1)
      fail($sformatf("first counted held-off beat at cycle %0d, the frame completed at %0d",
                     first_counted_stall_cycle, frame_last_beat_cycle[completed + 1]));
    wait_beats_taken();
    if (stalls_by_half[0] == 0 || stalls_by_half[1] == 0)
      fail($sformatf("held-off beats counted for half 0 and half 1: %0d and %0d", stalls_by_half[0], stalls_by_half[1]));
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(STALLED, "STALLED after the wait for half 1");
    ring_write(ERROR_REGISTER, ALL_ERRORS);
    expect_error_value(32'h0, "ERROR cleared after both waits");

    // the quiet frame in half 0 raises no event to hold the handshake
    stalled_meet_trials();
    trial_complete(1'b1);

    stalled_latency_trials(worst);
    $display("FIGURE stalled_latency_ring_cycles %0d", worst);
    if (worst > STALLED_BOUND_RING_CYCLES)
      fail($sformatf("STALLED latency %0d ring cycles after the held-off beat, bound %0d", worst, STALLED_BOUND_RING_CYCLES));

    trial_complete(1'b0);
    wait_drained();
    expect_errors(32'h0, "ERROR after the last lone frame");
  endtask

  // rst_n and ring_rst_n, alone and together, with beats held off around and inside them
  task automatic test_stalled_resets();
    logic [31:0] value;
    int counted;
    int completed;
    int ignored;
    longint fall_cycle;
    longint release_cycle;

    ready_mode = READY_ALWAYS;
    start_with_weights(0);
    for (int slot = 0; slot < STIMULUS_SLOTS; slot++)
      quiet_frame(slot);
    frame_spacing = 0;
    clear_errors();

    // core reset in mid-frame with the source running, held off from the first edge after rst_n falls
    // to the first high snap_ready
    queue_frame(0);
    queue_frame(1);
    while (!writer_inside || writer_count < 300 + random_below(400))
      @(negedge clk);
    inside_clk_cycle(random_below(90) + 5);
    ignored = stalls_ignored;
    fall_cycle = clk_cycle;
    rst_n = 1'b0;
    wait_ring_cycles(4 + random_below(8));
    after_clk_fall();
    rst_n = 1'b1;
    release_cycle = clk_cycle;
    completed = frames_completed;
    wait_frames_completed(completed + 1);
    $display("stalled_resets: %0d beats held off from cycle %0d through the core reset released at %0d, %0d counted",
             stalls_ignored - ignored, fall_cycle, release_cycle, stalls_counted);
    if (stalls_ignored - ignored != last_ignored_stall_cycle - fall_cycle + 1
        || last_ignored_stall_cycle < release_cycle + CORE_HELD_EDGES - 1 || stalls_counted != 0)
      fail("the source was not held off from the fall of rst_n to the first high snap_ready");
    expect_errors(FRAME_ERROR, "ERROR after a core reset with the source running");
    clear_errors();

    // core reset with STALLED set and the beat still offered
    queue_frame(2);
    queue_frame(3);
    wait_frames_completed(completed + 2);
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(STALLED, "STALLED before the core reset");
    inside_clk_cycle(random_below(90) + 5);
    rst_n = 1'b0;
    counted = stalls_counted;
    wait_ring_cycles(3);
    expect_error_value(STALLED, "STALLED kept through the core reset");

    // read whose first byte is taken at the first ring edge after the core reset
    @(posedge ring_clk);
    #1.0;
    ring_capture.delete();
    error_samples.delete();
    ring_packet(NODE_ADDRESS, 1'b0, 1'b0, ERROR_REGISTER, 1);
    @(posedge ring_clk);
    after_clk_fall();
    rst_n = 1'b1;
    ring_wait();
    value = ring_capture.size() == 4 ? {ring_capture[3], ring_capture[2], ring_capture[1], ring_capture[0]} : 'x;
    if (value !== STALLED || error_samples.size() == 0 || error_samples[0].stalled != STALLED_HIGH)
      fail($sformatf("first ERROR read after the core reset: %h, expected %h kept", value, STALLED));
    wait_ring_cycles(STALLED_BOUND_RING_CYCLES);
    ring_write(ERROR_REGISTER, STALLED);
    expect_error_value(32'h0, "STALLED cleared after the core reset");
    wait_frames_completed(completed + 3);
    if (stalls_counted != counted)
      fail($sformatf("%0d beats held off after rst_n fell were counted", stalls_counted - counted));
    expect_errors(32'h0, "ERROR with the frame start held through the core reset");

    // beats held off a few edges before the core reset may be lost
    queue_frame(4);
    queue_frame(0);
    wait_frames_completed(completed + 4);
    wait_clk_cycles(random_below(4));
    inside_clk_cycle(random_below(90) + 5);
    rst_n = 1'b0;
    $display("stalled_resets: rst_n fell %0d cycles after the first counted held-off beat",
             clk_cycle - frame_last_beat_cycle[completed + 3] - 1);
    wait_ring_cycles(3);
    expect_error_free(32'h0, "ERROR after beats held off just before the core reset", value);
    $display("stalled_resets: ERROR %h after beats held off just before the core reset", value);
    after_clk_fall();
    rst_n = 1'b1;
    wait_ring_cycles(STALLED_BOUND_RING_CYCLES + 4);
    ring_write(ERROR_REGISTER, ALL_ERRORS);
    expect_error_value(32'h0, "ERROR cleared after the second core reset");
    wait_frames_completed(completed + 5);
    expect_errors(32'h0, "ERROR after the frame held through the second core reset");

    // ring reset while beats are held off. ENABLE returns to 0, and beats held off before the core
    // sees it may or may not count
    queue_frame(1);
    queue_frame(2);
    wait_frames_completed(completed + 6);
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(STALLED, "STALLED before the ring reset");
    after_ring_fall();
    ring_rst_n = 1'b0;
    for (int i = 0; i < 12; i++)
      ring_send(8'(random_word()));
    ring_wait();
    for (int i = 0; i < 2; i++)
      ring_send(8'(random_word()));
    after_ring_fall();
    ring_queue.delete();
    ring_queue.push_back('{valid: 1'b1, data: 8'(random_word())});
    ring_capture.delete();
    error_samples.delete();
    ring_packet(NODE_ADDRESS, 1'b0, 1'b0, ERROR_REGISTER, 1);
    ring_rst_n = 1'b1;
    ring_wait();
    value = ring_capture.size() == 4 ? {ring_capture[3], ring_capture[2], ring_capture[1], ring_capture[0]} : 'x;
    $display("stalled_resets: first ERROR read after the ring reset %h (%s)", value,
             error_samples.size() != 0 ? error_samples[0].stalled.name() : "no sample");
    if ((value & ~STALLED) !== 32'h0 || error_samples.size() == 0
        || (error_samples[0].stalled != STALLED_EITHER && value[4] !== (error_samples[0].stalled == STALLED_HIGH)))
      fail($sformatf("first ERROR read after the ring reset: %h", value));

    // held off with ENABLE at 0
    while (ring_edge < last_stall_edge + STALLED_BOUND_RING_CYCLES + 4)
      @(negedge ring_clk);
    counted = stalls_counted;
    ring_write(ERROR_REGISTER, ALL_ERRORS);
    expect_error_value(32'h0, "ERROR cleared after the ring reset");
    wait_ring_cycles(200);
    if (snap_valid !== 1'b1 || stalls_counted != counted)
      fail("the frame start was not held off with ENABLE cleared by the ring reset");
    expect_error_value(32'h0, "ERROR with the frame start held off and ENABLE at 0");
    expect_register(CONTROL_REGISTER, '1, 32'h0, "CONTROL after the ring reset");
    ring_write(CONTROL_REGISTER, 32'h1);
    wait_frames_completed(completed + 7);
    wait_drained();
    expect_errors(32'h0, "ERROR after ENABLE was written again");
    if (stalls_counted != counted)
      fail($sformatf("%0d held-off beats counted before the enable after the ring reset", stalls_counted - counted));

    // ring reset long after the last held-off beat
    after_ring_fall();
    ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    after_ring_fall();
    ring_rst_n = 1'b1;
    wait_ring_cycles(RING_HELD_EDGES + 1);
    expect_error_value(32'h0, "first ERROR read after a quiet ring reset");
    ring_write(CONTROL_REGISTER, 32'h1);

    // both resets while beats are held off
    queue_frame(3);
    queue_frame(4);
    queue_frame(0);
    wait_frames_completed(completed + 9);
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_error_value(STALLED, "STALLED before both resets");
    inside_clk_cycle(random_below(90) + 5);
    if (seed % 2 == 0) begin
      rst_n = 1'b0;
      wait_clk_cycles(random_below(20));
      after_ring_fall();
      ring_rst_n = 1'b0;
    end else begin
      ring_rst_n = 1'b0;
      wait_clk_cycles(random_below(20));
      after_clk_fall();
      rst_n = 1'b0;
    end
    wait_ring_cycles(4);
    after_ring_fall();
    ring_rst_n = 1'b1;
    after_clk_fall();
    rst_n = 1'b1;
    wait_ring_cycles(RING_HELD_EDGES + 1);
    expect_error_free(32'h0, "first ERROR read after both resets", value);
    $display("stalled_resets: first ERROR read after both resets %h", value);
    while (ring_edge < last_stall_edge + STALLED_BOUND_RING_CYCLES + 4)
      @(negedge ring_clk);
    ring_write(ERROR_REGISTER, ALL_ERRORS);
    counted = stalls_counted;
    wait_ring_cycles(100);
    expect_error_value(32'h0, "ERROR after both resets, beats still held off");
    ring_write(CONTROL_REGISTER, 32'h1);
    wait_frames_completed(completed + 10);
    wait_drained();
    expect_errors(32'h0, "ERROR after the frame held through both resets");
    if (stalls_counted != counted)
      fail($sformatf("%0d held-off beats counted after both resets", stalls_counted - counted));
    expect_frame_count("FRAME_COUNT at the end");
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
      "saturation": test_saturation();
      "saturation_resets": test_saturation_resets();
      "stalled": test_stalled();
      "stalled_resets": test_stalled_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (beam_expect.size() != 0)
      fail($sformatf("%0d expected results never left the block", beam_expect.size()));
    $display("saturated: %0d ERROR words read with SATURATED held low, %0d held high, %0d free, %0d clipped results taken",
             error_words[SATURATED_LOW], error_words[SATURATED_HIGH], error_words[SATURATED_EITHER], saturated_taken);
    $display("stalled: %0d ERROR words read with STALLED held low, %0d held high, %0d free; held-off beats %0d counted, %0d free, %0d not counted",
             stalled_words[STALLED_LOW], stalled_words[STALLED_HIGH], stalled_words[STALLED_EITHER],
             stalls_counted, stalls_free, stalls_ignored);
    finish_bench();
  end

endmodule
