package lane_results;

  // results that each lane has loaded and the beam port has not taken yet
  logic [51:0] loaded [8][$];

endpackage

module lane_result_check #(
  parameter INDEX = 0
) (
  input clk,
  input reset_n,
  input sample_valid,
  input sample_first,
  input input_valid,
  input sum_valid,
  input finished,
  input shift,
  input result_valid,
  input signed [25:0] accumulator_i,
  input signed [25:0] accumulator_q
);

  logic cut = 1'b0;
  int quiet_checks = 0;
  int loads = 0;

  // a core reset cuts off the lane's group, and nothing of it may follow until a new group's first sample
  always @(posedge clk) begin
    if (!reset_n) begin
      cut <= 1'b1;
      lane_results::loaded[INDEX].delete();
    end else begin
      if (sample_valid && sample_first) begin
        cut <= 1'b0;
      end
      if (finished) begin
        lane_results::loaded[INDEX].push_back({accumulator_q, accumulator_i});
        loads <= loads + 1;
      end
    end
    quiet_checks <= quiet_checks + int'(cut);
  end

  assert property (@(posedge clk) cut |-> !(input_valid || sum_valid || finished || shift || result_valid))
    else gate_check::failed($sformatf("%m: lane active after a core reset before a new group: input %b, sum %b, %s",
                                      $sampled(input_valid), $sampled(sum_valid),
                                      $sformatf("finished %b, shift %b, result valid %b", $sampled(finished),
                                                $sampled(shift), $sampled(result_valid))));

  final begin
    $display("GATE CHECKS %m: quiet after a core reset %0d, result loads %0d", quiet_checks, loads);
  end

endmodule

module output_result_check #(
  parameter LANES = 6
) (
  input clk,
  input core_sync_reset_n,
  input core_async_reset_n,
  input [3:0] core_shift,
  input sample_valid,
  input sample_first,
  input sample_last,
  input [LANES-1:0] lane_result_valid,
  input last_sum,
  input finished,
  input merge_valid,
  input stored,
  input beam_valid,
  input beam_ready,
  input [31:0] beam_data,
  input [5:0] beam_index,
  input [5:0] beam_bin
);

  localparam DEPTH = 16;
  localparam CHANNEL_LANES = LANES / 2;
  localparam FRAME_GROUPS = 64 * 48 / LANES;

  function automatic logic [15:0] scaled(input logic signed [25:0] sum, input logic [3:0] shift);
    longint value = sum;
    if (shift != 4'd0) begin
      value = (value + (longint'(1) <<< (shift - 4'd1))) >>> shift;
    end
    if (value > 32767) begin
      return 16'h7fff;
    end else if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  wire running = core_sync_reset_n && core_async_reset_n;
  wire taken = beam_valid && beam_ready;

  logic reset_seen = 1'b0;
  int room_checks = 0;
  int fifo_checks = 0;
  int order_checks = 0;
  int quiet_checks = 0;
  int fifo_most = 0;

  // results promised to the FIFO (six for each group broadcast), stored in it and taken at the port
  // since the core reset. While the asynchronous reset holds beam_valid low the FIFO still empties
  // unseen, so the counts start again only when both resets have ended.
  int groups = 0;
  int stored_count = 0;
  int taken_count = 0;
  int moved;

  assign moved = taken_count + int'(beam_valid);

  always_ff @(posedge clk) begin
    if (!core_sync_reset_n) begin
      reset_seen <= 1'b1;
    end
    if (!running) begin
      groups <= 0;
      stored_count <= 0;
      taken_count <= 0;
    end else begin
      groups <= groups + int'(sample_valid && sample_first);
      stored_count <= stored_count + int'(stored);
      taken_count <= taken_count + int'(taken);
      if (reset_seen && stored_count - moved > fifo_most) begin
        fifo_most <= stored_count - moved;
      end
    end
    if (reset_seen && running) begin
      room_checks <= room_checks + 1;
      fifo_checks <= fifo_checks + 1;
    end
  end

  // a group starts only with room for it and for every result still in the pipeline
  assert property (@(posedge clk) disable iff (!(reset_seen && running)) LANES * groups - moved <= DEPTH)
    else gate_check::failed($sformatf("%m: %0d results of %0d groups not yet in the output register, room for %0d",
                                      $sampled(LANES * groups - moved), $sampled(groups), DEPTH));

  assert property (@(posedge clk) disable iff (!(reset_seen && running)) stored_count - moved inside {[0:DEPTH]})
    else gate_check::failed($sformatf("%m: FIFO holds %0d results after %0d stored and %0d moved to the output",
                                      $sampled(stored_count - moved), $sampled(stored_count), $sampled(moved)));

  // each beam taken is the next lane result in group and lane order, rounded, shifted and saturated
  int next_lane = 0;
  logic [51:0] result;
  logic [31:0] expected;

  always @(posedge clk) begin
    if (!core_sync_reset_n) begin
      next_lane = 0;
    end else if (taken) begin
      if (lane_results::loaded[next_lane].size() == 0) begin
        gate_check::failed($sformatf("%m: beam %0d of bin %0d taken with no result of lane %0d left for it",
                                     beam_index, beam_bin, next_lane));
      end else begin
        result = lane_results::loaded[next_lane].pop_front();
        expected = {scaled(result[51:26], core_shift), scaled(result[25:0], core_shift)};
        if (beam_data !== expected) begin
          gate_check::failed($sformatf("%m: beam %0d of bin %0d is %h, the next result of lane %0d gives %h",
                                       beam_index, beam_bin, beam_data, next_lane, expected));
        end
      end
      next_lane = (next_lane + 1) % LANES;
      order_checks++;
    end
  end

  // nothing of a group cut off by a core reset reaches the merge, the FIFO or the port
  logic cut = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_sync_reset_n) begin
      cut <= 1'b1;
    end else if (lane_result_valid[0] || lane_result_valid[CHANNEL_LANES]) begin
      cut <= 1'b0;
    end
    quiet_checks <= quiet_checks + int'(cut);
  end

  assert property (@(posedge clk) cut |-> !(merge_valid || stored || beam_valid))
    else gate_check::failed($sformatf("%m: output active after a core reset before a new result: merge %b, %s",
                                      $sampled(merge_valid), $sformatf("store %b, beam_valid %b", $sampled(stored),
                                                                       $sampled(beam_valid))));

  // late result loads of a frame's last group with the output held, and the FIFO until the output moves again
  logic frame_end = 1'b0;
  logic held = 1'b0;
  int frame_end_loads = 0;
  int held_loads = 0;
  int held_fifo_most = 0;

  always_ff @(posedge clk) begin
    if (sample_valid && sample_last) begin
      frame_end <= groups % FRAME_GROUPS == 0;
    end
    if (running && finished && frame_end) begin
      frame_end_loads <= frame_end_loads + 1;
      held_loads <= held_loads + int'(beam_valid && !beam_ready);
    end
    if (!running || taken) begin
      held <= 1'b0;
    end else if (finished && frame_end && beam_valid) begin
      held <= 1'b1;
    end
    if (held && stored_count - moved > held_fifo_most) begin
      held_fifo_most <= stored_count - moved;
    end
  end

  // core resets that reach the lanes with the last sum or the late result load set, and the frame after each
  logic reset_before = 1'b1;
  logic frame_awaited = 1'b0;
  int resets = 0;
  int resets_at_last_sum = 0;
  int resets_at_finished = 0;
  int frames_after = 0;
  int frames_cut = 0;

  always_ff @(posedge clk) begin
    reset_before <= core_sync_reset_n;
    if (!core_sync_reset_n && reset_before && reset_seen) begin
      frames_cut <= frames_cut + int'(frame_awaited);
      resets <= resets + 1;
      resets_at_last_sum <= resets_at_last_sum + int'(last_sum);
      resets_at_finished <= resets_at_finished + int'(finished);
      frame_awaited <= last_sum || finished;
    end else if (taken && beam_index == 6'd47 && beam_bin == 6'd63 && frame_awaited) begin
      frames_after <= frames_after + 1;
      frame_awaited <= 1'b0;
    end
  end

  final begin
    $display("GATE CHECKS %m: room %0d, fifo %0d (at most %0d), order %0d, quiet after a core reset %0d",
             room_checks, fifo_checks, fifo_most, order_checks, quiet_checks);
    $display("GATE CASE W5: %0d of %0d late result loads at the last group of a frame %s", held_loads, frame_end_loads,
             $sformatf("found beam_valid high and beam_ready low, FIFO up to %0d of %0d while held", held_fifo_most, DEPTH));
    $display("GATE CASE W6: %0d of %0d core resets reached the lanes with the last sum or finished set, %s",
             resets_at_last_sum + resets_at_finished, resets,
             $sformatf("%0d at the last sum and %0d at finished, the next frame ran to its last beam after %0d %s",
                       resets_at_last_sum, resets_at_finished, frames_after,
                       $sformatf("and was cut by another reset after %0d", frames_cut)));
  end

endmodule

bind mac_lane lane_result_check #(
  .INDEX(INDEX)
) u_result_check (.*);

bind berea_bf output_result_check #(
  .LANES(LANES)
) u_result_check (
  .last_sum(u_lane[0].u_mac_lane.finish),
  .finished(u_lane[0].u_mac_lane.finished),
  .merge_valid(u_output.merge_valid),
  .stored(u_output.rounded_valid),
  .*
);
