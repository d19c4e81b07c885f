`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 3.1;
  localparam int CHECK_FROM_RING_CYCLES = 4;
  localparam int RESET_RING_CYCLES = 40;
  localparam int SETTLE_RING_CYCLES = 10;
  localparam int RUN_CYCLES = 800;
  localparam int REPORTED = 8;
  localparam logic [7:0] RING_ADDRESS = 8'h2A;
  localparam logic [7:0] WRITE_CONTROL = 8'h81;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;

  wire snap_ready;
  wire beam_valid;
  wire [31:0] beam_data;
  wire [5:0] beam_index;
  wire [5:0] beam_bin;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;

  logic checking = 1'b0;
  logic in_reset = 1'b1;
  realtime release_time = 0;
  realtime rise_time = -1;
  int checks = 0;
  int unknown = 0;
  int reset_errors = 0;

  // the receiver is not ready, so an output register left at X holds its X
  berea_bf dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // control outputs
  task automatic check_controls(string when);
    checks++;
    if ($isunknown({snap_ready, beam_valid, ring_out_valid, scan_out})) begin
      if (unknown < REPORTED) begin
        $display("%0.3f ns %s: snap_ready %b beam_valid %b ring_out_valid %b scan_out %b",
                 $realtime, when, snap_ready, beam_valid, ring_out_valid, scan_out);
      end
      unknown++;
    end
  endtask

  // a value is judged 1 ps after it changes, so zero-delay glitches within a time step are not counted
  always @(snap_ready or beam_valid or ring_out_valid or scan_out) begin
    #1ps;
    if (checking) begin
      check_controls("change");
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      check_controls("clk");
    end
    if (checking && in_reset && (snap_ready !== 1'b0 || beam_valid !== 1'b0)) begin
      if (reset_errors < REPORTED) begin
        $display("%0.3f ns: in reset, snap_ready %b beam_valid %b", $realtime, snap_ready, beam_valid);
      end
      reset_errors++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_controls("ring_clk");
    end
    if (checking && in_reset && ring_out_valid !== 1'b0) begin
      if (reset_errors < REPORTED) begin
        $display("%0.3f ns: in reset, ring_out_valid %b", $realtime, ring_out_valid);
      end
      reset_errors++;
    end
  end

  always @(posedge snap_ready) begin
    if (!in_reset && rise_time < 0) begin
      rise_time = $realtime;
    end
  end

  task automatic send_ring_byte(logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  initial begin
    bit passed;

    // both resets from time zero, with every register and memory at X
    repeat (CHECK_FROM_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    check_controls("start");
    repeat (RESET_RING_CYCLES - CHECK_FROM_RING_CYCLES) @(posedge ring_clk);

    // release away from both clock edges
    #(CLK_PERIOD / 3);
    in_reset = 1'b0;
    release_time = $realtime;
    rst_n = 1'b1;
    #(RING_PERIOD / 3);
    ring_rst_n = 1'b1;

    // ENABLE on, which lets snap_ready rise once the core has settled
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    send_ring_byte(RING_ADDRESS);
    send_ring_byte(WRITE_CONTROL);
    send_ring_byte(8'd1);
    send_ring_byte(8'h01);
    send_ring_byte(8'h00);
    send_ring_byte(8'h00);
    send_ring_byte(8'h00);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    while ($realtime < release_time + RUN_CYCLES * CLK_PERIOD) begin
      @(posedge clk);
    end
    check_controls("end");

    passed = unknown == 0 && reset_errors == 0 && rise_time >= 0 && snap_ready === 1'b1;
    $display("checks %0d, unknown %0d, wrong in reset %0d", checks, unknown, reset_errors);
    $display("at the end: snap_ready %b beam_valid %b ring_out_valid %b scan_out %b",
             snap_ready, beam_valid, ring_out_valid, scan_out);
    if (rise_time >= 0) begin
      $display("snap_ready rose %0.1f clk cycles after rst_n was released, and is %b at the end",
               (rise_time - release_time) / CLK_PERIOD, snap_ready);
    end else begin
      $display("snap_ready did not rise within %0d clk cycles of the release", RUN_CYCLES);
    end
    if (passed) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL");
    end
    $finish;
  end

endmodule
