package gate_check;

  localparam int REPORTED = 8;

  int failures = 0;

  // only the first few failures are printed, but every one counts for the exit status
  function automatic void failed(input string message);
    failures++;
    if (failures <= REPORTED) begin
      $error("gate check: %s", message);
    end
  endfunction

endpackage

// the enable is sampled at the rising edge and the gate is judged in the low phase after it, once every gated clock
// of that edge has risen
module gate_edge_check (
  input clk,
  input gated_clk,
  input armed,
  input expected
);

  logic opened = 1'b0;
  logic judged = 1'b0;
  logic should_open;
  int open_checks = 0;
  int closed_checks = 0;

  always @(posedge gated_clk) begin
    opened <= 1'b1;
  end

  always @(posedge clk) begin
    judged <= armed;
    should_open <= expected;
  end

  always @(negedge clk) begin
    if (judged) begin
      if (opened !== should_open) begin
        gate_check::failed($sformatf("%m: gate %s at an edge whose loads gave enable %b",
                                     opened ? "opened" : "stayed closed", should_open));
      end
      if (should_open) begin
        open_checks++;
      end else begin
        closed_checks++;
      end
    end
    opened <= 1'b0;
  end

  final begin
    $display("GATE CHECKS %m: open %0d, closed %0d", open_checks, closed_checks);
  end

endmodule

module lane_gate_check #(
  parameter LANES = 6,
  parameter INDEX = 0,
  parameter WORD_BITS = 9,
  parameter WEIGHT_BITS = 32
) (
  input clk,
  input reset_n,
  input scan_en,
  input lane_clk,
  input address_clk,
  input write_data_clk,
  input weight_clk,
  input result_clk,
  input weight_read,
  input sample_valid,
  input sample_first,
  input sample_last,
  input weight_write_valid,
  input [2:0] weight_write_lane,
  input write_request,
  input [WORD_BITS-1:0] weight_write_address,
  input [WORD_BITS-1:0] weight_address,
  input [31:0] weight_write_data,
  input memory_read,
  input memory_write,
  input [WORD_BITS-1:0] memory_address,
  input [31:0] memory_write_data,
  input [WEIGHT_BITS-1:0] memory_read_data,
  input [WEIGHT_BITS-1:0] weight,
  input signed [7:0] weight_i,
  input signed [7:0] weight_q,
  input input_valid,
  input finished,
  input shift,
  input signed [25:0] accumulator_i,
  input signed [25:0] accumulator_q,
  input [51:0] upstream_result,
  input result_valid,
  input [51:0] result
);

  logic [WORD_BITS-1:0] expected_address;
  logic [31:0] expected_write_data;
  logic [WEIGHT_BITS-1:0] expected_weight;
  logic [51:0] expected_result;
  int address_checks = 0;
  int write_data_checks = 0;
  int weight_checks = 0;
  int result_checks = 0;

  // lane state as the lane's inputs build it on the free clock
  localparam CHANNEL_LANES = LANES / 2;
  localparam SLOT_DELAY = (INDEX / CHANNEL_LANES) * CHANNEL_LANES;
  localparam DONE_DEPTH = SLOT_DELAY + CHANNEL_LANES;

  logic reset_seen = 1'b0;
  logic reference_read;
  logic reference_write;
  logic reference_loading;
  logic reference_input_valid;
  logic reference_sum_valid;
  logic reference_input_last;
  logic reference_sum_last;
  logic reference_finished;
  logic [DONE_DEPTH-1:0] reference_done;
  logic loading_after_read;

  wire reference_request = weight_write_valid && weight_write_lane == 3'(INDEX);
  wire reference_finish = reference_sum_valid && reference_sum_last;
  wire reference_shift = |reference_done[SLOT_DELAY +: CHANNEL_LANES];
  wire lane_work = !reset_n || reference_request || reference_write || weight_read || reference_read
                || reference_loading || sample_valid || reference_input_valid || reference_sum_valid
                || reference_finished || |reference_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
      reference_read <= 1'b0;
      reference_write <= 1'b0;
      reference_loading <= 1'b0;
      reference_input_valid <= 1'b0;
      reference_sum_valid <= 1'b0;
      reference_finished <= 1'b0;
      reference_done <= '0;
      loading_after_read <= 1'b0;
    end else begin
      reference_read <= weight_read;
      reference_write <= reference_request;
      reference_loading <= reference_read;
      reference_input_valid <= sample_valid;
      reference_sum_valid <= reference_input_valid;
      reference_finished <= reference_finish;
      reference_done <= {reference_done[DONE_DEPTH-2:0], reference_finished};
      loading_after_read <= memory_read;
    end
    reference_input_last <= sample_last;
    reference_sum_last <= reference_input_last;
  end

  // every gate of the lane against the loads that need it
  gate_edge_check u_lane_gate (
    .clk(clk),
    .gated_clk(lane_clk),
    .armed(reset_seen),
    .expected(lane_work || scan_en)
  );

  gate_edge_check u_address_gate (
    .clk(clk),
    .gated_clk(address_clk),
    .armed(reset_seen),
    .expected(reference_request || weight_read || scan_en)
  );

  gate_edge_check u_write_data_gate (
    .clk(clk),
    .gated_clk(write_data_clk),
    .armed(reset_seen),
    .expected(reference_request || scan_en)
  );

  gate_edge_check u_weight_gate (
    .clk(clk),
    .gated_clk(weight_clk),
    .armed(reset_seen),
    .expected(loading_after_read || reference_input_valid || scan_en)
  );

  gate_edge_check u_result_gate (
    .clk(clk),
    .gated_clk(result_clk),
    .armed(reset_seen),
    .expected(reference_finished || reference_shift || scan_en)
  );

  // values of the ungated registers
  always_ff @(posedge clk) begin
    expected_address <= write_request ? weight_write_address : weight_address;
    expected_write_data <= weight_write_data;
    if (loading_after_read) begin
      expected_weight <= memory_read_data;
    end else if (reference_input_valid) begin
      expected_weight <= expected_weight >> 16;
    end
    if (finished) begin
      expected_result <= {accumulator_q, accumulator_i};
    end else if (shift) begin
      expected_result <= upstream_result;
    end
  end

  // macro address and write data at each access
  assert property (@(posedge clk) (memory_read || memory_write) |-> memory_address === expected_address)
    else gate_check::failed($sformatf("%m: macro address %h, request cycle gave %h", $sampled(memory_address),
                                      $sampled(expected_address)));

  assert property (@(posedge clk) memory_write |-> memory_write_data === expected_write_data)
    else gate_check::failed($sformatf("%m: macro write data %h, request cycle gave %h", $sampled(memory_write_data),
                                      $sampled(expected_write_data)));

  // weight at each input that the sum stage takes
  assert property (@(posedge clk) input_valid |-> weight === expected_weight)
    else gate_check::failed($sformatf("%m: weight %h, loaded and shifted on the free clock %h", $sampled(weight),
                                      $sampled(expected_weight)));

  // result wherever it is valid
  assert property (@(posedge clk) result_valid |-> result === expected_result)
    else gate_check::failed($sformatf("%m: result %h, expected %h", $sampled(result), $sampled(expected_result)));

  // weight pair of each element, from the word read for it
  localparam PAIRS = WEIGHT_BITS / 16;
  localparam GROUPS = 48 / LANES;
  localparam GROUP_BITS = $clog2(GROUPS);

  typedef struct packed {
    logic [WORD_BITS-1:0] address;
    logic [WEIGHT_BITS-1:0] data;
  } word_t;

  word_t words_read [$];
  word_t word;
  logic read_pending;
  logic [WORD_BITS-1:0] read_address;
  logic [WORD_BITS-1:0] word_address;
  string place;
  logic started;
  logic traffic_seen = 1'b0;
  logic frame_after_reset = 1'b0;
  int element;
  int group;
  int bin;

  logic [15:0] expected_pair;
  logic pair_bin_start;
  logic pair_frame_start;
  logic pair_after_reset;
  int pair_checks = 0;
  int bin_start_checks = 0;
  int frame_start_checks = 0;
  int after_reset_checks = 0;

  // elements, groups and bins in broadcast order, from bin 0 of a whole frame after every core reset.
  // a reset counts for the first bin after it only once the lane has seen traffic, so that the
  // power-up reset is left out
  always @(posedge clk) begin
    if (!reset_n) begin
      words_read.delete();
      read_pending <= 1'b0;
      started <= 1'b0;
      frame_after_reset <= traffic_seen;
    end else begin
      if (read_pending) begin
        words_read.push_back({read_address, memory_read_data});
      end
      read_pending <= memory_read;
      read_address <= memory_address;

      if (sample_valid) begin
        traffic_seen <= 1'b1;
        element = sample_first ? 0 : element + 1;
        if (sample_first && started) begin
          group = (group + 1) % GROUPS;
          if (group == 0) begin
            bin = (bin + 1) % 64;
            frame_after_reset <= 1'b0;
          end
        end else if (sample_first) begin
          group = 0;
          bin = 0;
          started <= 1'b1;
        end

        if (element % PAIRS == 0) begin
          word_address = WORD_BITS'({2'(bin >> 4), GROUP_BITS'(group), 4'(element / 2)});
          place = $sformatf("%m: element %0d of group %0d, bin %0d", element, group, bin);
          if (words_read.size() == 0) begin
            gate_check::failed({place, " reached the lane before its weight word was read"});
            word = 'x;
          end else begin
            word = words_read.pop_front();
            if (word.address !== word_address) begin
              gate_check::failed({place, $sformatf(" takes the word read at %h, not at %h", word.address,
                                                   word_address)});
            end
          end
        end

        expected_pair <= word.data[(element % PAIRS) * 16 +: 16];
        pair_bin_start <= element == 0 && group == 0;
        pair_frame_start <= bin == 0;
        pair_after_reset <= bin == 0 && frame_after_reset;
      end
    end
  end

  assert property (@(posedge clk) reference_input_valid |-> {weight_q, weight_i} === expected_pair)
    else gate_check::failed($sformatf("%m: multiplies take pair %h, the word read for the element holds %h",
                                      $sampled({weight_q, weight_i}), $sampled(expected_pair)));

  always_ff @(posedge clk) begin
    address_checks <= address_checks + int'(memory_read || memory_write);
    write_data_checks <= write_data_checks + int'(memory_write);
    weight_checks <= weight_checks + int'(input_valid);
    result_checks <= result_checks + int'(result_valid);
    if (reference_input_valid) begin
      pair_checks <= pair_checks + 1;
      bin_start_checks <= bin_start_checks + int'(pair_bin_start);
      frame_start_checks <= frame_start_checks + int'(pair_frame_start);
      after_reset_checks <= after_reset_checks + int'(pair_after_reset);
    end
  end

  final begin
    $display("GATE CHECKS %m: address %0d, write data %0d, weight %0d, result %0d, pair %0d %s", address_checks,
             write_data_checks, weight_checks, result_checks, pair_checks,
             $sformatf("(first element of a bin %0d, first bin of a frame %0d, first bin after a core reset %0d)",
                       bin_start_checks, frame_start_checks, after_reset_checks));
  end

endmodule

module reader_gate_check #(
  parameter SELECT_BITS = 1
) (
  input clk,
  input reset_n,
  input scan_en,
  input reader_clk,
  input [3:0] word_clk,
  input active,
  input [4:0] cycle,
  input half,
  input [1:0] full,
  input credit_available,
  input [3:0] memory_read,
  input weight_read,
  input [3:0][47:0] memory_read_data,
  input stage2_valid,
  input [1:0] stage2_macro,
  input [47:0] selected_word
);

  logic [47:0] expected_word [4];
  int word_checks = 0;

  // pipeline valids as the sequencer's registers build them on the free clock
  logic reset_seen = 1'b0;
  logic reference_stage1;
  logic reference_stage2;
  logic [3:0] reference_read_done;
  logic reference_sample_valid;
  logic expected_weight_read;
  int weight_read_checks = 0;
  int weight_reads = 0;

  wire reader_work = !reset_n || active || (full[half] && credit_available) || reference_stage1 || reference_stage2
                  || |reference_read_done || reference_sample_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
      reference_stage1 <= 1'b0;
      reference_stage2 <= 1'b0;
      reference_read_done <= 4'b0000;
      reference_sample_valid <= 1'b0;
    end else begin
      reference_stage1 <= active;
      reference_stage2 <= reference_stage1;
      reference_read_done <= memory_read;
      reference_sample_valid <= reference_stage2;
    end
    expected_weight_read <= reset_n && active && cycle[SELECT_BITS-1:0] == '0;
  end

  gate_edge_check u_reader_gate (
    .clk(clk),
    .gated_clk(reader_clk),
    .armed(reset_seen),
    .expected(reader_work || scan_en)
  );

  for (genvar macro = 0; macro < 4; macro++) begin : g_word
    gate_edge_check u_word_gate (
      .clk(clk),
      .gated_clk(word_clk[macro]),
      .armed(reset_seen),
      .expected(reference_read_done[macro] || scan_en)
    );
  end

  // weight reads only on the even elements of an active group
  assert property (@(posedge clk) reset_seen |-> weight_read === expected_weight_read)
    else gate_check::failed($sformatf("%m: weight read %b, sequencer state of the cycle before gave %b",
                                      $sampled(weight_read), $sampled(expected_weight_read)));

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      expected_word[macro] <= memory_read_data[macro];
    end
  end

  // each sample takes the read data of the cycle before, as an ungated register would
  assert property (@(posedge clk) stage2_valid |-> selected_word === expected_word[stage2_macro])
    else gate_check::failed($sformatf("%m: word of macro %0d is %h, read data %h", $sampled(stage2_macro),
                                      $sampled(selected_word), $sampled(expected_word[stage2_macro])));

  always_ff @(posedge clk) begin
    word_checks <= word_checks + int'(stage2_valid);
    weight_read_checks <= weight_read_checks + int'(reset_seen);
    weight_reads <= weight_reads + int'(reset_seen && weight_read);
  end

  final begin
    $display("GATE CHECKS %m: word %0d, weight read %0d (%0d high)", word_checks, weight_read_checks, weight_reads);
  end

endmodule

module output_gate_check (
  input clk,
  input reset_n,
  input scan_en,
  input merge_clk,
  input rounded_clk,
  input fifo_clk,
  input output_clk,
  input north_valid,
  input [51:0] north_result,
  input south_valid,
  input [51:0] south_result,
  input merge_valid,
  input signed [25:0] merge_i,
  input signed [25:0] merge_q,
  input [3:0] shift,
  input [14:0] rounding,
  input rounded_valid,
  input signed [25:0] rounded_i,
  input signed [25:0] rounded_q,
  input pop,
  input [31:0] fifo_head,
  input beam_valid,
  input [31:0] beam_data
);

  logic [51:0] expected_merge;
  logic [14:0] expected_rounding;
  logic [51:0] expected_rounded;
  logic [31:0] expected_beam;
  int merge_checks = 0;
  int rounding_checks = 0;
  int rounded_checks = 0;
  int beam_checks = 0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  gate_edge_check u_merge_gate (
    .clk(clk),
    .gated_clk(merge_clk),
    .armed(reset_seen),
    .expected(north_valid || south_valid || scan_en)
  );

  gate_edge_check u_rounded_gate (
    .clk(clk),
    .gated_clk(rounded_clk),
    .armed(reset_seen),
    .expected(merge_valid || scan_en)
  );

  gate_edge_check u_fifo_gate (
    .clk(clk),
    .gated_clk(fifo_clk),
    .armed(reset_seen),
    .expected(rounded_valid || scan_en)
  );

  gate_edge_check u_output_gate (
    .clk(clk),
    .gated_clk(output_clk),
    .armed(reset_seen),
    .expected(!reset_n || pop || scan_en)
  );

  always_ff @(posedge clk) begin
    expected_merge <= north_valid ? north_result : south_result;
    expected_rounding <= shift == 4'd0 ? 15'd0 : 15'd1 << (shift - 4'd1);
    expected_rounded <= {26'(merge_q + rounding), 26'(merge_i + rounding)};
    if (!reset_n) begin
      expected_beam <= 32'd0;
    end else if (pop) begin
      expected_beam <= fifo_head;
    end
  end

  assert property (@(posedge clk) merge_valid |-> {merge_q, merge_i} === expected_merge)
    else gate_check::failed($sformatf("%m: merge %h, expected %h", $sampled({merge_q, merge_i}),
                                      $sampled(expected_merge)));

  // half of the step that the shift drops, taken with each merged result
  assert property (@(posedge clk) merge_valid |-> rounding === expected_rounding)
    else gate_check::failed($sformatf("%m: rounding %h with merged result, shift %0d gave %h", $sampled(rounding),
                                      $sampled(shift), $sampled(expected_rounding)));

  assert property (@(posedge clk) rounded_valid |-> {rounded_q, rounded_i} === expected_rounded)
    else gate_check::failed($sformatf("%m: rounded %h, expected %h", $sampled({rounded_q, rounded_i}),
                                      $sampled(expected_rounded)));

  assert property (@(posedge clk) beam_valid |-> beam_data === expected_beam)
    else gate_check::failed($sformatf("%m: beam_data %h, expected %h", $sampled(beam_data), $sampled(expected_beam)));

  always_ff @(posedge clk) begin
    merge_checks <= merge_checks + int'(merge_valid);
    rounding_checks <= rounding_checks + int'(merge_valid);
    rounded_checks <= rounded_checks + int'(rounded_valid);
    beam_checks <= beam_checks + int'(beam_valid);
  end

  final begin
    $display("GATE CHECKS %m: merge %0d, rounding %0d, rounded %0d, beam %0d", merge_checks, rounding_checks,
             rounded_checks, beam_checks);
  end

endmodule

module writer_gate_check (
  input clk,
  input reset_n,
  input scan_en,
  input beat_clk,
  input store_clk,
  input snap_valid,
  input ready_internal,
  input [47:0] snap_data,
  input store,
  input start_beat,
  input [5:0] beat_bin,
  input [9:0] count,
  input [47:0] beat_data,
  input [3:0] memory_write,
  input [8:0] memory_address,
  input [47:0] memory_write_data
);

  logic [47:0] expected_beat;
  logic [8:0] expected_address;
  logic [47:0] expected_write_data;
  int beat_checks = 0;
  int store_checks = 0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  gate_edge_check u_beat_gate (
    .clk(clk),
    .gated_clk(beat_clk),
    .armed(reset_seen),
    .expected((snap_valid && ready_internal) || scan_en)
  );

  gate_edge_check u_store_gate (
    .clk(clk),
    .gated_clk(store_clk),
    .armed(reset_seen),
    .expected(store || scan_en)
  );

  always_ff @(posedge clk) begin
    expected_beat <= snap_data;
    expected_address <= {beat_bin[4:0], start_beat ? 4'd0 : count[9:6]};
    expected_write_data <= beat_data;
  end

  assert property (@(posedge clk) store |-> beat_data === expected_beat)
    else gate_check::failed($sformatf("%m: beat data %h at a store, the beat taken was %h", $sampled(beat_data),
                                      $sampled(expected_beat)));

  assert property (@(posedge clk) |memory_write |-> {memory_address, memory_write_data} ===
                   {expected_address, expected_write_data})
    else gate_check::failed($sformatf("%m: macro write at %h of %h, store cycle gave %h of %h",
                                      $sampled(memory_address), $sampled(memory_write_data),
                                      $sampled(expected_address), $sampled(expected_write_data)));

  always_ff @(posedge clk) begin
    beat_checks <= beat_checks + int'(store);
    store_checks <= store_checks + int'(|memory_write);
  end

  final begin
    $display("GATE CHECKS %m: beat %0d, store %0d", beat_checks, store_checks);
  end

endmodule

module ring_gate_check #(
  parameter ENTRY_BITS = 44
) (
  input clk,
  input ring_clk,
  input ring_reset_n,
  input core_sync_reset_n,
  input scan_en,
  input staging_clk,
  input entry_clk,
  input handover_start,
  input handover_done,
  input weight_accepted,
  input [2:0] staged_count,
  input [2:0] kept,
  input [ENTRY_BITS-33:0] staged_tag,
  input [31:0] written_word,
  input [ENTRY_BITS-1:0] staged [0:3],
  input handover_two,
  input weight_copy,
  input second_pending,
  input write_valid,
  input [ENTRY_BITS-1:0] write_entry
);

  logic [ENTRY_BITS-1:0] expected_staged [0:3];
  logic expected_two;
  logic [ENTRY_BITS-1:0] expected_entry;
  logic [ENTRY_BITS-1:0] expected_second;
  int staged_checks = 0;
  int entry_checks = 0;
  logic ring_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_sync_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  gate_edge_check u_staging_gate (
    .clk(ring_clk),
    .gated_clk(staging_clk),
    .armed(ring_reset_seen),
    .expected(handover_start || handover_done || weight_accepted || scan_en)
  );

  gate_edge_check u_entry_gate (
    .clk(clk),
    .gated_clk(entry_clk),
    .armed(core_reset_seen),
    .expected(!core_sync_reset_n || weight_copy || second_pending || scan_en)
  );

  // ring side buffers
  always_ff @(posedge ring_clk) begin
    if (handover_start) begin
      expected_two <= staged_count >= 3'd2;
    end
    if (handover_done && expected_two) begin
      expected_staged[0] <= expected_staged[2];
      expected_staged[1] <= expected_staged[3];
    end else if (handover_done) begin
      expected_staged[0] <= expected_staged[1];
      expected_staged[1] <= expected_staged[2];
      expected_staged[2] <= expected_staged[3];
    end
    if (weight_accepted) begin
      expected_staged[kept[1:0]] <= {staged_tag, written_word};
    end
  end

  // core side entries
  always_ff @(posedge clk) begin
    if (!core_sync_reset_n) begin
      expected_entry <= '0;
      expected_second <= '0;
    end else begin
      if (weight_copy) begin
        expected_entry <= staged[0];
      end else if (second_pending) begin
        expected_entry <= expected_second;
      end
      if (weight_copy && handover_two) begin
        expected_second <= staged[1];
      end
    end
  end

  // the head entries as the core copies them
  assert property (@(posedge clk) weight_copy |-> handover_two === expected_two && staged[0] === expected_staged[0]
                   && (!handover_two || staged[1] === expected_staged[1]))
    else gate_check::failed($sformatf("%m: copied %0d entries %h %h, expected %0d entries %h %h",
                                      $sampled(handover_two) + 1, $sampled(staged[0]), $sampled(staged[1]),
                                      $sampled(expected_two) + 1, $sampled(expected_staged[0]),
                                      $sampled(expected_staged[1])));

  assert property (@(posedge clk) write_valid |-> write_entry === expected_entry)
    else gate_check::failed($sformatf("%m: write entry %h, expected %h", $sampled(write_entry),
                                      $sampled(expected_entry)));

  always_ff @(posedge clk) begin
    staged_checks <= staged_checks + int'(weight_copy);
    entry_checks <= entry_checks + int'(write_valid);
  end

  final begin
    $display("GATE CHECKS %m: staged %0d, entry %0d", staged_checks, entry_checks);
  end

endmodule
