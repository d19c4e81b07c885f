module beam_hold_driver (
  input clk,
  input group_start,
  input release_valid,
  input last_group,
  input [5:0] bin,
  input last_sum,
  input beam_valid,
  input beam_ready,
  input [5:0] beam_index,
  input [5:0] beam_bin
);

  localparam AFTER_LOAD = 256;
  localparam LONGEST_HOLD = 2048;
  localparam SLOW_PERIOD = 8;

  int frame_ends = 0;
  int after_load = 0;
  int hold_cycles = 0;
  int phase = 0;
  logic stopped = 1'b0;
  logic slow = 1'b0;
  logic armed = 1'b0;
  logic load_next = 1'b0;
  logic forced = 1'b0;

  // frame ends take turns. The receiver stops after beam 30 of bin 63, which leaves four results in the
  // FIFO and one group in the pipeline when the last group starts, so the FIFO fills; or it takes one
  // result in eight from bin 62 on; or it stops as the last group starts. It never takes a result at the
  // late result load, and hands beam_ready back to the bench 256 cycles after it.
  always @(posedge clk) begin
    phase = (phase + 1) % SLOW_PERIOD;
    load_next = 1'b0;

    case (frame_ends % 3)
      0: if (beam_valid && beam_ready && beam_bin == 6'd63 && beam_index == 6'd30) stopped = 1'b1;
      1: if (group_start && bin == 6'd62) slow = 1'b1;
      default: if (group_start && last_group && bin == 6'd63) stopped = 1'b1;
    endcase

    // the half is released at cycle 30 of the last group, so the next last sum is that group's
    if (release_valid) begin
      armed = 1'b1;
    end else if (armed && last_sum) begin
      armed = 1'b0;
      load_next = 1'b1;
      frame_ends++;
      after_load = AFTER_LOAD;
    end else if (after_load > 0) begin
      after_load--;
      if (after_load == 0) begin
        stopped = 1'b0;
        slow = 1'b0;
      end
    end

    // a stop that keeps the last group from starting must end too
    hold_cycles = stopped ? hold_cycles + 1 : 0;
    if (hold_cycles > LONGEST_HOLD) begin
      stopped = 1'b0;
    end
  end

  // beam_ready is driven by the bench at the rising edge, so it is overridden between edges
  always @(negedge clk) begin
    if (load_next || stopped || (slow && phase != 0)) begin
      force berea_bf_tb.beam_ready = 1'b0;
      forced = 1'b1;
    end else if (slow) begin
      force berea_bf_tb.beam_ready = 1'b1;
      forced = 1'b1;
    end else if (forced) begin
      release berea_bf_tb.beam_ready;
      forced = 1'b0;
    end
  end

  final begin
    $display("HOLD DRIVER %m: the receiver stopped or slowed at %0d frame ends", frame_ends);
  end

endmodule

bind berea_bf beam_hold_driver u_hold_driver (
  .clk(clk),
  .group_start(group_start),
  .release_valid(release_valid),
  .last_group(u_reader.last_group),
  .bin(u_reader.bin),
  .last_sum(u_lane[0].u_mac_lane.finish),
  .beam_valid(beam_valid),
  .beam_ready(beam_ready),
  .beam_index(beam_index),
  .beam_bin(beam_bin)
);
