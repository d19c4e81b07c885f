`timescale 1ns/1ps

module mode_bench;

  localparam real CLK_LOW_NS = 4.348;
  localparam real CLK_HIGH_NS = 4.347;
  localparam real RING_HALF_NS = 20.0;
  // clk edges fall on 0 and 3 ps of a 5 ps grid and ring_clk edges on 1 ps, so no ring edge
  // ever shares a time step with a clk edge; each seed moves the ring phase by whole grid steps
  localparam real RING_PHASE_NS = 13.101;
  localparam real RING_PHASE_STEP_NS = 7.315;

  localparam int FRAME_BEATS = 1024;
  localparam int BINS = 64;
  localparam int BEAMS = 48;
  localparam int FRAME_RESULTS = BINS * BEAMS;
  localparam int FRAMES = 4;
  localparam int WEIGHT_WORDS = 3072;
  localparam int PACKET_WORDS = 255;
  localparam int EVENT_SETTLE_RING_CYCLES = 24;
  localparam int REPORTED = 8;

  localparam logic [7:0] NODE_ADDRESS = 8'h2A;
  localparam logic [7:0] OTHER_NODE = 8'h15;
  localparam logic [31:0] ID_VALUE = 32'h4246_0106;

  localparam logic [5:0] ID_REGISTER = 6'h00;
  localparam logic [5:0] CONTROL_REGISTER = 6'h01;
  localparam logic [5:0] SHIFT_REGISTER = 6'h02;
  localparam logic [5:0] STATUS_REGISTER = 6'h03;
  localparam logic [5:0] ERROR_REGISTER = 6'h04;
  localparam logic [5:0] FRAME_COUNT_REGISTER = 6'h05;
  localparam logic [5:0] WEIGHT_ADDRESS_REGISTER = 6'h06;
  localparam logic [5:0] WEIGHT_DATA_REGISTER = 6'h07;

  localparam logic [31:0] WRITE_REJECTED = 32'h1;
  localparam logic [31:0] SATURATED = 32'h8;

  typedef struct packed {
    logic frame;
    logic [5:0] bin;
    logic [47:0] data;
  } beat_t;

  typedef struct packed {
    logic [1:0] frame;
    logic [5:0] bin;
    logic [5:0] index;
    logic [31:0] data;
  } beam_t;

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
  logic beam_ready = 1'b1;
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

  // failures
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 3 * REPORTED) begin
      $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // clocks
  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  int seed = 1;
  real ring_phase_ns;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = RING_PHASE_NS + RING_PHASE_STEP_NS * real'((seed - 1) % 4);
    #(ring_phase_ns);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  longint clk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // model vectors: weights, frames, expected beams {saturated, bin, index, data} and settings {shift, frames}
  logic [31:0] weights [0:WEIGHT_WORDS-1];
  logic [47:0] frame_beats [0:FRAMES*FRAME_BEATS-1];
  logic [44:0] expected_beams [0:FRAMES*FRAME_RESULTS-1];
  logic [7:0] settings [0:1];
  int shift_amount;

  initial begin
    $readmemh("tests/cases/workload_weights.hex", weights);
    $readmemh("tests/cases/workload_frames.hex", frame_beats);
    $readmemh("tests/cases/workload_beams.hex", expected_beams);
    $readmemh("tests/cases/workload_settings.hex", settings);
    shift_amount = int'(settings[0]);
    if (settings[1] !== 8'(FRAMES) || $isunknown(weights[WEIGHT_WORDS-1])
        || $isunknown(frame_beats[FRAMES*FRAME_BEATS-1]) || $isunknown(expected_beams[FRAMES*FRAME_RESULTS-1])) begin
      $fatal(1, "the workload vectors in tests/cases are missing or incomplete");
    end
  end

  function automatic bit frame_clips(input int frame);
    for (int result = 0; result < FRAME_RESULTS; result++) begin
      if (expected_beams[frame * FRAME_RESULTS + result][44]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ring driver: one byte a cycle from the queue, driven at the falling edge
  logic [7:0] ring_queue [$];
  logic [7:0] ring_seen [$];

  always @(negedge ring_clk) begin
    if (ring_queue.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_seen.push_back(ring_out_data);
    end
  end

  task automatic ring_packet(input logic [7:0] node, input logic write, input logic [5:0] address,
                             input logic [31:0] words [$]);
    ring_queue.push_back(node);
    ring_queue.push_back({write, 1'b0, address});
    ring_queue.push_back(8'(words.size()));
    foreach (words[i]) begin
      for (int part = 0; part < 4; part++) begin
        ring_queue.push_back(words[i][8*part +: 8]);
      end
    end
  endtask

  // until every queued byte is taken and forwarded
  task automatic ring_wait();
    do
      @(negedge ring_clk);
    while (ring_queue.size() != 0 || ring_in_valid === 1'b1);
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic ring_flush();
    ring_queue.delete();
    ring_in_valid <= 1'b0;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    ring_packet(NODE_ADDRESS, 1'b1, address, words);
    ring_wait();
  endtask

  // the node forwards the header with the served bit set and the register in place of the filler
  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(32'hA5C3_3CA5);
    ring_seen.delete();
    ring_packet(NODE_ADDRESS, 1'b0, address, words);
    ring_wait();
    value = 'x;
    if (ring_seen.size() != 7 || ring_seen[0] !== NODE_ADDRESS || ring_seen[1] !== {2'b01, address}
        || ring_seen[2] !== 8'd1) begin
      fail($sformatf("read of register %h: %0d bytes forwarded, header %p", address, ring_seen.size(), ring_seen));
    end else begin
      value = {ring_seen[6], ring_seen[5], ring_seen[4], ring_seen[3]};
    end
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] wanted,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, wanted, mask));
    end
  endtask

  // every weight word from address 0 in back-to-back packets at the ring rate
  task automatic load_weights(input string what);
    logic [31:0] words [$];
    write_register(WEIGHT_ADDRESS_REGISTER, 32'h0);
    for (int word = 0; word < WEIGHT_WORDS; word++) begin
      words.push_back(weights[word]);
      if (words.size() == PACKET_WORDS || word == WEIGHT_WORDS - 1) begin
        ring_packet(NODE_ADDRESS, 1'b1, WEIGHT_DATA_REGISTER, words);
        words.delete();
      end
    end
    ring_wait();
    expect_register(WEIGHT_ADDRESS_REGISTER, '1, 32'h0, {what, ": WEIGHT_ADDRESS after the load"});
    expect_register(ERROR_REGISTER, WRITE_REJECTED, 32'h0, {what, ": no weight word refused"});
  endtask

  task automatic load_settings(input string what);
    write_register(SHIFT_REGISTER, 32'(shift_amount));
    expect_register(SHIFT_REGISTER, '1, 32'(shift_amount), {what, ": SHIFT"});
    write_register(CONTROL_REGISTER, 32'h1);
    expect_register(CONTROL_REGISTER, '1, 32'h1, {what, ": CONTROL"});
  endtask

  // snapshot driver
  beat_t beat_queue [$];
  longint beats_taken = 0;

  always @(posedge clk) begin
    beat_t beat;
    if (snap_valid === 1'b1 && snap_ready === 1'b1) begin
      beats_taken++;
    end
    if (!(snap_valid === 1'b1 && snap_ready !== 1'b1)) begin
      if (beat_queue.size() != 0) begin
        beat = beat_queue.pop_front();
        snap_valid <= 1'b1;
        snap_frame <= beat.frame;
        snap_bin <= beat.bin;
        snap_data <= beat.data;
      end else begin
        snap_valid <= 1'b0;
      end
    end
  end

  task automatic stop_beats();
    beat_queue.delete();
    snap_valid <= 1'b0;
  endtask

  // beam checker: results taken while checking is on are compared in order with the queue
  beam_t beam_expect [$];
  bit beam_checking = 1'b0;
  int beams_matched = 0;
  int beams_wrong = 0;
  int beams_unchecked = 0;

  always @(posedge clk) begin
    beam_t wanted;
    if (beam_valid === 1'b1 && beam_ready === 1'b1) begin
      if (!beam_checking) begin
        beams_unchecked++;
      end else if (beam_expect.size() == 0) begin
        beams_wrong++;
        fail($sformatf("unexpected beam %0d of bin %0d, data %h", beam_index, beam_bin, beam_data));
      end else begin
        wanted = beam_expect.pop_front();
        if (beam_bin !== wanted.bin || beam_index !== wanted.index || beam_data !== wanted.data) begin
          beams_wrong++;
          if (beams_wrong <= REPORTED) begin
            fail($sformatf("frame %0d bin %0d beam %0d: expected %h, seen bin %0d beam %0d data %h", wanted.frame,
                           wanted.bin, wanted.index, wanted.data, beam_bin, beam_index, beam_data));
          end
        end else begin
          beams_matched++;
        end
      end
    end
  end

  task automatic queue_frame(input int frame);
    logic [44:0] line;
    for (int n = 0; n < FRAME_BEATS; n++) begin
      beat_queue.push_back('{frame: n == 0, bin: 6'(n % BINS), data: frame_beats[frame * FRAME_BEATS + n]});
    end
    for (int result = 0; result < FRAME_RESULTS; result++) begin
      line = expected_beams[frame * FRAME_RESULTS + result];
      beam_expect.push_back('{frame: 2'(frame), bin: line[43:38], index: line[37:32], data: line[31:0]});
    end
  endtask

  // a frame takes 16,384 cycles, so the bound leaves room for a second one queued behind it
  task automatic wait_beams_checked(input string what);
    longint deadline;
    deadline = clk_cycle + 40000;
    while (beam_expect.size() != 0 && clk_cycle < deadline) begin
      @(negedge clk);
    end
    if (beam_expect.size() != 0) begin
      fail($sformatf("%s: %0d expected beams never left", what, beam_expect.size()));
    end
  endtask

  task automatic wait_clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // change times: a whole number of 5 ps steps after an edge of one clock, so never on an edge of the other
  task automatic inside_clk_high(input real after_ns);
    @(posedge clk);
    #(after_ns);
  endtask

  task automatic inside_clk_low(input real after_ns);
    @(negedge clk);
    #(after_ns);
  endtask

  // a clk high phase that lies inside a ring_clk high phase
  task automatic inside_both_high(input real after_ns);
    @(posedge ring_clk);
    @(posedge clk);
    #(after_ns);
  endtask

  task automatic inside_both_low(input real after_ns);
    @(negedge ring_clk);
    @(negedge clk);
    #(after_ns);
  endtask

  task automatic inside_ring_high(input real after_ns);
    @(posedge ring_clk);
    #(after_ns);
  endtask

  task automatic inside_ring_low(input real after_ns);
    @(negedge ring_clk);
    #(after_ns);
  endtask

  // both resets from a clk low phase, released one by one away from the edges, then the settle windows
  task automatic reset_both();
    inside_clk_low(1.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    stop_beats();
    ring_flush();
    beam_expect.delete();
    wait_ring_cycles(4);
    inside_clk_low(1.2);
    rst_n = 1'b1;
    inside_ring_low(3.1);
    ring_rst_n = 1'b1;
    wait_ring_cycles(8);
  endtask

  // after both resets: every weight and setting again, then one whole frame against the model
  task automatic reload_and_check_frame(input int frame, input string what);
    int matched_before;
    logic [31:0] wanted_error;
    load_weights(what);
    load_settings(what);
    matched_before = beams_matched;
    beam_checking = 1'b1;
    queue_frame(frame);
    wait_beams_checked(what);
    wait_clk_cycles(200);
    if (beams_matched - matched_before != FRAME_RESULTS) begin
      fail($sformatf("%s: %0d of %0d beams of frame %0d matched the model", what, beams_matched - matched_before,
                     FRAME_RESULTS, frame));
    end
    wait_ring_cycles(EVENT_SETTLE_RING_CYCLES);
    expect_register(FRAME_COUNT_REGISTER, '1, 32'd1, {what, ": FRAME_COUNT"});
    wanted_error = frame_clips(frame) ? SATURATED : 32'h0;
    expect_register(ERROR_REGISTER, '1, wanted_error, {what, ": ERROR"});
    $display("%s: frame %0d, %0d beams matched the model", what, frame, beams_matched - matched_before);
  endtask

  task automatic start_up(input string what);
    #(1.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(4);
    inside_clk_low(1.2);
    rst_n = 1'b1;
    inside_ring_low(3.1);
    ring_rst_n = 1'b1;
    wait_ring_cycles(8);
    expect_register(ID_REGISTER, '1, ID_VALUE, {what, ": ID"});
  endtask

endmodule
