`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real SHIFT_PERIOD = 50.0;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_1000;
  localparam int INDEX_BITS = 4;
  localparam int PATTERN_BITS = MARKER_BITS + INDEX_BITS + 64;
  localparam int MAX_LENGTH = 4096;
  localparam int REPORTED_MISMATCHES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  wire snap_ready;
  wire beam_valid;
  wire [31:0] beam_data;
  wire [5:0] beam_index;
  wire [5:0] beam_bin;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  logic [31:0] chain_length [CHAINS];
  logic observed [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int longest;
  int cycles;

  berea_bf dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .snap_valid(1'b0),
    .snap_ready(snap_ready),
    .snap_data(48'd0),
    .snap_frame(1'b0),
    .snap_bin(6'd0),
    .beam_valid(beam_valid),
    .beam_ready(1'b0),
    .beam_data(beam_data),
    .beam_index(beam_index),
    .beam_bin(beam_bin),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both domains shift on one tester clock
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;

  // the marker, the chain number so that crossed chains show, then 0011 for as long as the shift runs
  function automatic logic stream_bit(int chain, int n);
    logic [INDEX_BITS-1:0] index;
    index = chain;
    if (n < MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - n];
    end
    if (n < MARKER_BITS + INDEX_BITS) begin
      return index[MARKER_BITS + INDEX_BITS - 1 - n];
    end
    return ((n - MARKER_BITS - INDEX_BITS) % 4) >= 2;
  endfunction

  // the pass in which the marker came out, which shows how far off a failing chain is
  function automatic int marker_offset(int chain);
    for (int m = 0; m + MARKER_BITS <= cycles; m++) begin
      logic found;
      found = 1'b1;
      for (int k = 0; k < MARKER_BITS; k++) begin
        if (observed[chain][m + k] !== MARKER[MARKER_BITS - 1 - k]) begin
          found = 1'b0;
        end
      end
      if (found) begin
        return m;
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    int failures;

    // chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
    end
    if (!$value$plusargs("chain_lengths=%s", path)) begin
      $fatal(1, "no +chain_lengths file given");
    end
    $readmemh(path, chain_length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0 || chain_length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has no usable length in %s (%0d)", chain, path, chain_length[chain]);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    cycles = longest + PATTERN_BITS;

    // scan_in is driven and scan_out read at the falling edge, so a bit driven in pass n of this loop is
    // read from a chain of length L in pass n + L
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
        scan_in[chain] = stream_bit(chain, n);
      end
    end

    // compare
    failures = 0;
    $display("chain  length  compared  mismatches  unknown  marker at");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      int mismatches;
      int unknown;
      length = chain_length[chain];
      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (int m = length; m < cycles; m++) begin
        logic expected;
        expected = stream_bit(chain, m - length);
        compared++;
        if ($isunknown(observed[chain][m])) begin
          unknown++;
        end
        if (observed[chain][m] !== expected) begin
          if (mismatches < REPORTED_MISMATCHES) begin
            $display("  chain %0d shift %0d: scan_out %b, expected %b", chain, m, observed[chain][m], expected);
          end
          mismatches++;
        end
      end
      $display("%5d  %6d  %8d  %10d  %7d  %9d", chain, length, compared, mismatches, unknown, marker_offset(chain));
      if (mismatches != 0) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, cycles);
    end
    $finish;
  end

endmodule
