`ifndef EVENT_RESET_LANES
`define EVENT_RESET_LANES 6
`endif

module event_reset_tb;

  // ring edges sit 0.3 ps off the grid of clk edges and reset changes, so none of them share a time step
  timeunit 1ns;
  timeprecision 100fs;

  localparam int LANES = `EVENT_RESET_LANES;
  localparam real CLK_HALF_NS = 4.3475;
  localparam real RING_HALF_NS = 20.0;
  localparam real OFF_RING_GRID_NS = 0.0003;
  localparam int TRIALS = 31;
  localparam int FIRST_FALL_NS = 30;
  localparam int READ_AFTER_RING_CYCLES = 300;
  localparam int HELD_EDGES = 5;
  localparam int TAKE_LIMIT_EDGES = 200;
  localparam int READY_LIMIT_EDGES = 400;
  localparam real WATCHDOG_NS = 2.0e6;

  localparam logic [7:0] NODE_ADDRESS = 8'h2A;
  localparam logic [31:0] ID_VALUE = 32'h4246_0100 | LANES;
  localparam logic [5:0] ID_REGISTER = 6'h00;
  localparam logic [5:0] CONTROL_REGISTER = 6'h01;
  localparam logic [5:0] SHIFT_REGISTER = 6'h02;
  localparam logic [5:0] STATUS_REGISTER = 6'h03;
  localparam logic [5:0] ERROR_REGISTER = 6'h04;
  localparam logic [5:0] WEIGHT_ADDRESS_REGISTER = 6'h06;
  localparam logic [5:0] WEIGHT_DATA_REGISTER = 6'h07;

  localparam logic [31:0] WEIGHT_PENDING = 32'h4;
  localparam logic [31:0] FRAME_ERROR = 32'h2;
  localparam logic [31:0] BIN_ERROR = 32'h4;
  localparam logic [31:0] ALL_ERRORS = 32'h1F;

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
  wire [31:0] beam_data;
  wire [5:0] beam_index;
  wire [5:0] beam_bin;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;

  berea_bf #(.LANES(LANES)) dut (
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
    .beam_ready(1'b1),
    .beam_data(beam_data),
    .beam_index(beam_index),
    .beam_bin(beam_bin),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // random numbers from the seed, the same in every simulator
  int unsigned seed = 1;
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_ns(input real low, input real high);
    int unsigned steps = int'((high - low) * 1000.0);
    return low + real'(random_word() % steps) / 1000.0;
  endfunction

  // failures
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  real ring_start_ns;

  initial begin
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    // each build draws its own phases, so the two builds together cover more of them
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B1) ^ (LANES << 20);
    if (random_state == 0) begin
      random_state = 1;
    end
    ring_start_ns = random_ns(1.0, 41.0) + OFF_RING_GRID_NS;
    #(ring_start_ns);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  realtime last_ring_rise = 0.0;

  always @(posedge ring_clk) begin
    last_ring_rise = $realtime;
  end

  // beats taken, and the clk edges since the last core reset release
  int beats_taken = 0;
  realtime taken_time = 0.0;
  int edges_since_release = 0;
  int taken_edge = 0;
  real taken_ring_phase = 0.0;
  int edges_in_reset = 0;
  int ready_in_reset = 0;

  always @(posedge clk) begin
    edges_since_release++;
    if (rst_n === 1'b0) begin
      edges_in_reset++;
      if (snap_ready !== 1'b0) begin
        ready_in_reset++;
      end
    end
    if (snap_valid === 1'b1 && snap_ready === 1'b1) begin
      beats_taken++;
      taken_time = $realtime;
      taken_edge = edges_since_release;
      taken_ring_phase = $realtime - last_ring_rise;
    end
  end

  // ring driver: one byte a cycle from the queue, changed at the falling edge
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

  task automatic ring_packet(input logic write, input logic [5:0] address, input logic [31:0] words [$]);
    ring_seen.delete();
    ring_queue.push_back(NODE_ADDRESS);
    ring_queue.push_back({write, 1'b0, address});
    ring_queue.push_back(8'(words.size()));
    foreach (words[i]) begin
      for (int part = 0; part < 4; part++) begin
        ring_queue.push_back(words[i][8*part +: 8]);
      end
    end
    do
      @(negedge ring_clk);
    while (ring_queue.size() != 0 || ring_in_valid === 1'b1);
    repeat (4) @(negedge ring_clk);
    if (ring_seen.size() != 3 + 4 * words.size() || ring_seen[0] !== NODE_ADDRESS
        || ring_seen[1] !== {write, 1'b1, address} || ring_seen[2] !== 8'(words.size())) begin
      fail($sformatf("packet to register %h: %0d bytes forwarded, %p", address, ring_seen.size(), ring_seen));
    end
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    ring_packet(1'b1, address, words);
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(32'hA5C3_3CA5);
    ring_packet(1'b0, address, words);
    value = ring_seen.size() == 7 ? {ring_seen[6], ring_seen[5], ring_seen[4], ring_seen[3]} : 'x;
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== wanted) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
    end
  endtask

  task automatic clear_errors(input string what);
    write_register(ERROR_REGISTER, ALL_ERRORS);
    expect_register(ERROR_REGISTER, 32'h0, {what, ": ERROR after the clear"});
  endtask

  // start-up: both resets, a few weight words, SHIFT 9, ENABLE 1
  task automatic start_up();
    logic [31:0] words [$];
    logic [31:0] status;
    int polls;

    #(1.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    #(1.2);
    rst_n = 1'b1;
    @(negedge ring_clk);
    #(3.1);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    expect_register(ID_REGISTER, ID_VALUE, "ID");

    write_register(WEIGHT_ADDRESS_REGISTER, 32'h0);
    for (int i = 0; i < 4; i++) begin
      words.push_back(random_word());
    end
    ring_packet(1'b1, WEIGHT_DATA_REGISTER, words);
    polls = 0;
    do begin
      read_register(STATUS_REGISTER, status);
      polls++;
    end while ((status & WEIGHT_PENDING) !== 32'h0 && polls < 20);
    if ((status & WEIGHT_PENDING) !== 32'h0) begin
      fail($sformatf("WEIGHT_PENDING still set after %0d reads of STATUS (%h)", polls, status));
    end
    expect_register(WEIGHT_ADDRESS_REGISTER, 32'h4, "WEIGHT_ADDRESS after four words");

    write_register(SHIFT_REGISTER, 32'd9);
    expect_register(SHIFT_REGISTER, 32'd9, "SHIFT");
    write_register(CONTROL_REGISTER, 32'h1);
    expect_register(CONTROL_REGISTER, 32'h1, "CONTROL");
    clear_errors("start-up");
  endtask

  // trials
  int lost [$];
  int frame_counted = 0;
  int valid_trials = 0;

  task automatic trial(input int number);
    int fall_ns = FIRST_FALL_NS + number;
    string what = $sformatf("trial %0d (fall %0d ns after edge A+1)", number, fall_ns);
    int taken_before;
    int edges;
    realtime edge_a;
    realtime edge_a1;
    real ring_phase_ns;
    real release_ns;
    logic [5:0] bin;
    logic [31:0] error;

    // a random wait moves edge A to a random ring_clk phase
    #(random_ns(0.0, 40.0));
    edges = 0;
    do begin
      @(negedge clk);
      edges++;
    end while (snap_ready !== 1'b1 && edges < READY_LIMIT_EDGES);
    if (snap_ready !== 1'b1) begin
      fail({what, ": snap_ready never rose for the frame start"});
      return;
    end

    // edges A and A+1 take a frame start each
    taken_before = beats_taken;
    snap_valid = 1'b1;
    snap_frame = 1'b1;
    snap_bin = 6'd0;
    snap_data = {random_word(), random_word()};
    @(negedge clk);
    edge_a = taken_time;
    edges = beats_taken - taken_before;
    snap_data = {random_word(), random_word()};
    @(negedge clk);
    edge_a1 = taken_time;
    snap_valid = 1'b0;
    snap_frame = 1'b0;
    if (edges != 1 || beats_taken != taken_before + 2 || edge_a1 - edge_a > 2.0 * CLK_HALF_NS + 0.01) begin
      fail($sformatf("%s: the frame starts were not taken at two consecutive edges", what));
      return;
    end
    ring_phase_ns = taken_ring_phase;

    // rst_n low across exactly two rising edges, released at least 1 ns from a clk edge
    #(edge_a1 + fall_ns - $realtime);
    edges_in_reset = 0;
    ready_in_reset = 0;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    if (random_word() % 2 != 0) begin
      @(negedge clk);
    end
    #(random_ns(1.0, CLK_HALF_NS - 1.0));
    release_ns = $realtime - edge_a1;
    rst_n = 1'b1;
    edges_since_release = 0;

    // one beat with a nonzero bin, held until taken
    bin = 6'(1 + random_word() % 63);
    taken_before = beats_taken;
    snap_valid = 1'b1;
    snap_frame = 1'b1;
    snap_bin = bin;
    snap_data = {random_word(), random_word()};
    edges = 0;
    while (beats_taken == taken_before && edges < TAKE_LIMIT_EDGES) begin
      @(negedge clk);
      edges++;
    end
    snap_valid = 1'b0;
    snap_frame = 1'b0;
    if (edges_in_reset != 2) begin
      fail($sformatf("%s: rst_n was low across %0d rising edges", what, edges_in_reset));
    end
    if (ready_in_reset != 0) begin
      fail($sformatf("%s: snap_ready was not low at %0d edges with rst_n low", what, ready_in_reset));
    end
    if (beats_taken != taken_before + 1) begin
      fail($sformatf("%s: the bin %0d beat was not taken within %0d edges of the release, so the trial is void",
                     what, bin, TAKE_LIMIT_EDGES));
      return;
    end
    if (taken_edge <= HELD_EDGES) begin
      fail($sformatf("%s: the bin %0d beat was taken at edge %0d after the release", what, bin, taken_edge));
    end

    // ERROR after the events have long reached the ring node
    repeat (READ_AFTER_RING_CYCLES) @(negedge ring_clk);
    read_register(ERROR_REGISTER, error);
    valid_trials++;
    if ((error & FRAME_ERROR) != 0) begin
      frame_counted++;
    end
    if ((error & BIN_ERROR) == 0) begin
      lost.push_back(fall_ns);
    end
    if ($isunknown(error) || (error & ~(FRAME_ERROR | BIN_ERROR)) != 0) begin
      fail($sformatf("%s: ERROR reads %h, where only FRAME_ERROR and BIN_ERROR can be set", what, error));
    end
    $display("%s: ring phase %6.3f ns, release at %6.3f ns, bin %2d taken at edge %0d, %s", what, ring_phase_ns,
             release_ns, bin, taken_edge, $sformatf("ERROR %h, FRAME_ERROR %0d, BIN_ERROR %0d%s", error,
             (error & FRAME_ERROR) != 0, (error & BIN_ERROR) != 0, (error & BIN_ERROR) != 0 ? "" : ", lost"));
    clear_errors(what);
  endtask

  initial begin
    string fall_list;

    start_up();
    $display("LANES %0d, seed %0d, ring_clk starts at %0.4f ns", LANES, seed, ring_start_ns);
    for (int number = 0; number < TRIALS; number++) begin
      trial(number);
    end

    foreach (lost[i]) begin
      fall_list = {fall_list, $sformatf(" %0d", lost[i])};
    end
    $display("LANES %0d: %0d of %0d trials valid, FRAME_ERROR counted in %0d, BIN_ERROR lost in %0d%s", LANES,
             valid_trials, TRIALS, frame_counted, lost.size(),
             lost.size() == 0 ? "" : {" (fall at", fall_list, " ns after edge A+1)"});
    if (lost.size() != 0) begin
      fail($sformatf("the bin error raised after the core reset was lost in %0d trials", lost.size()));
    end
    if (valid_trials != TRIALS) begin
      fail($sformatf("%0d of %0d trials were void", TRIALS - valid_trials, TRIALS));
    end
    if (failures == 0) begin
      $display("RESET EVENTS PASS");
    end else begin
      $error("%0d checks failed", failures);
      $display("RESET EVENTS FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog at %0.1f ns", $realtime);
    $display("RESET EVENTS FAIL");
    $finish;
  end

endmodule
