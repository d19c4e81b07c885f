`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 7.143;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 3.1;
  localparam int CHECK_FROM_RING_CYCLES = 4;
  localparam int RESET_RING_CYCLES = 40;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SYNCHRONIZER_STAGES = 2;
  localparam int SETTLE_RING_CYCLES = 10;
  localparam int RUN_CYCLES = 400;
  localparam int REPORTED = 8;
  localparam int PHASES = 3;
  localparam int BOTH = 0;
  localparam int CORE = 1;
  localparam int RING = 2;
  localparam logic [7:0] RING_ADDRESS = 8'h2A;
  localparam logic [7:0] WRITE_CONTROL = 8'h81;
  localparam logic [7:0] READ_ERROR = 8'h04;
  localparam logic [7:0] SERVED = 8'h40;
  localparam int READ_BYTES = 7;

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

  // an event bit without a probe stays at z and counts as unknown
  wire [4:0] events_pending_probe;
  wire [4:0] events_held_probe;
  wire [4:0] error_probe;

  int phase = BOTH;
  logic checking = 1'b0;
  logic capturing = 1'b0;
  logic [7:0] reply [$];
  int core_edges = 0;
  int ring_edges = 0;
  int reported = 0;

  string phase_names [PHASES] = '{"both resets", "core reset", "ring reset"};
  bit phase_ran [PHASES];
  realtime release_time [PHASES] = '{-1, -1, -1};
  realtime rise_time [PHASES] = '{-1, -1, -1};
  int control_checks [PHASES];
  int control_unknown [PHASES];
  int reset_errors [PHASES];
  int pending_checks [PHASES];
  int pending_unknown [PHASES];
  int error_checks [PHASES];
  int error_unknown [PHASES];
  bit read_passed [PHASES];
  string read_text [PHASES];
  logic [4:0] held_at_end [PHASES];
  logic snap_ready_at_end [PHASES];
  bit snap_ready_passed [PHASES];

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

  `include "reset_probes.svh"

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // end of the internal resets
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edges <= 0;
    end else if (core_edges < SYNCHRONIZER_STAGES) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_edges <= 0;
    end else if (ring_edges < SYNCHRONIZER_STAGES) begin
      ring_edges <= ring_edges + 1;
    end
  end

  wire core_reset_ended = core_edges == SYNCHRONIZER_STAGES;
  wire ring_reset_ended = ring_edges == SYNCHRONIZER_STAGES;

  // control outputs
  task automatic check_controls(string when);
    control_checks[phase]++;
    if ($isunknown({snap_ready, beam_valid, ring_out_valid, scan_out})) begin
      if (reported < REPORTED) begin
        $display("%0.3f ns %s: snap_ready %b beam_valid %b ring_out_valid %b scan_out %b",
                 $realtime, when, snap_ready, beam_valid, ring_out_valid, scan_out);
        reported++;
      end
      control_unknown[phase]++;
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
    if (checking && !rst_n && (snap_ready !== 1'b0 || beam_valid !== 1'b0)) begin
      if (reported < REPORTED) begin
        $display("%0.3f ns: in reset, snap_ready %b beam_valid %b", $realtime, snap_ready, beam_valid);
        reported++;
      end
      reset_errors[phase]++;
    end
    if (checking && core_reset_ended) begin
      pending_checks[phase]++;
      if ($isunknown(events_pending_probe)) begin
        if (reported < REPORTED) begin
          $display("%0.3f ns: events_pending %b", $realtime, events_pending_probe);
          reported++;
        end
        pending_unknown[phase]++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_controls("ring_clk");
    end
    if (checking && !ring_rst_n && ring_out_valid !== 1'b0) begin
      if (reported < REPORTED) begin
        $display("%0.3f ns: in reset, ring_out_valid %b", $realtime, ring_out_valid);
        reported++;
      end
      reset_errors[phase]++;
    end
    if (checking && ring_reset_ended) begin
      error_checks[phase]++;
      if ($isunknown(error_probe)) begin
        if (reported < REPORTED) begin
          $display("%0.3f ns: ERROR %b", $realtime, error_probe);
          reported++;
        end
        error_unknown[phase]++;
      end
    end
    if (capturing && ring_out_valid === 1'b1) begin
      reply.push_back(ring_out_data);
    end
  end

  always @(posedge snap_ready) begin
    if (rst_n && rise_time[phase] < 0 && release_time[phase] >= 0) begin
      rise_time[phase] = $realtime;
    end
  end

  task automatic send_packet(logic [7:0] packet [$]);
    foreach (packet[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // the bench raises no event, so ERROR reads 0 after every reset
  task automatic read_error();
    reply.delete();
    capturing = 1'b1;
    send_packet('{RING_ADDRESS, READ_ERROR, 8'd1, 8'h00, 8'h00, 8'h00, 8'h00});
    repeat (4) @(negedge ring_clk);
    capturing = 1'b0;

    read_passed[phase] = reply.size() == READ_BYTES && reply[0] === RING_ADDRESS
        && reply[1] === (READ_ERROR | SERVED) && reply[2] === 8'd1
        && {reply[6], reply[5], reply[4], reply[3]} === 32'd0;
    read_text[phase] = reply.size() == 0 ? "nothing" : "";
    foreach (reply[index]) begin
      read_text[phase] = {read_text[phase], $sformatf("%s%h", index == 0 ? "" : " ", reply[index])};
    end
  endtask

  task automatic wait_from_release();
    while ($realtime < release_time[phase] + RUN_CYCLES * CLK_PERIOD) begin
      @(posedge clk);
    end
    held_at_end[phase] = events_held_probe;
    snap_ready_at_end[phase] = snap_ready;
    phase_ran[phase] = 1'b1;
  endtask

  // releases and reset edges fall away from both clock edges
  initial begin
    bit passed;

    // both resets from time zero, with every register and memory at X
    repeat (CHECK_FROM_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    check_controls("start");
    repeat (RESET_RING_CYCLES - CHECK_FROM_RING_CYCLES) @(posedge ring_clk);
    #(CLK_PERIOD / 3);
    release_time[BOTH] = $realtime;
    rst_n = 1'b1;
    #(RING_PERIOD / 3);
    ring_rst_n = 1'b1;

    // ENABLE on, which lets snap_ready rise once the core has settled
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    read_error();
    send_packet('{RING_ADDRESS, WRITE_CONTROL, 8'd1, 8'h01, 8'h00, 8'h00, 8'h00});
    wait_from_release();
    snap_ready_passed[BOTH] = rise_time[BOTH] >= 0 && snap_ready_at_end[BOTH] === 1'b1;

    // core reset alone, with ENABLE at 1 and the ring running
    phase = CORE;
    @(posedge clk);
    #(CLK_PERIOD / 3);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 3);
    release_time[CORE] = $realtime;
    rst_n = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    read_error();
    wait_from_release();
    snap_ready_passed[CORE] = rise_time[CORE] >= 0 && snap_ready_at_end[CORE] === 1'b1;

    // ring reset alone, which clears ENABLE, so snap_ready ends low
    phase = RING;
    @(posedge ring_clk);
    #(RING_PERIOD / 3);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 3);
    release_time[RING] = $realtime;
    ring_rst_n = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    read_error();
    wait_from_release();
    snap_ready_passed[RING] = snap_ready_at_end[RING] === 1'b0;

    // results
    passed = 1'b1;
    for (int index = 0; index < PHASES; index++) begin
      string rise;
      rise = "";
      if (rise_time[index] >= 0) begin
        rise = $sformatf(", rose %0.1f clk cycles after the release",
                         (rise_time[index] - release_time[index]) / CLK_PERIOD);
      end
      $display("%s: controls %0d checks, %0d unknown, %0d wrong in reset; snap_ready %b at the end%s",
               phase_names[index], control_checks[index], control_unknown[index], reset_errors[index],
               snap_ready_at_end[index], rise);
      $display("%s: events_pending %0d checks, %0d unknown; ERROR %0d checks, %0d unknown; ERROR read %s%s",
               phase_names[index], pending_checks[index], pending_unknown[index], error_checks[index],
               error_unknown[index], read_text[index], read_passed[index] ? "" : " (wrong)");
      $display("%s: events_held %b, not checked", phase_names[index], held_at_end[index]);
      passed &= phase_ran[index] && control_checks[index] > 0 && control_unknown[index] == 0
          && reset_errors[index] == 0 && snap_ready_passed[index] && pending_checks[index] > 0
          && pending_unknown[index] == 0 && error_checks[index] > 0 && error_unknown[index] == 0
          && read_passed[index];
    end
    if (passed) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL");
    end
    $finish;
  end

endmodule
