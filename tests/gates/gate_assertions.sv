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

module lane_gate_check #(
  parameter WORD_BITS = 9,
  parameter WEIGHT_BITS = 32
) (
  input clk,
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
  input input_valid,
  input finish,
  input shift,
  input signed [25:0] total_i,
  input signed [25:0] total_q,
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

  // values of the ungated registers
  always_ff @(posedge clk) begin
    expected_address <= write_request ? weight_write_address : weight_address;
    expected_write_data <= weight_write_data;
    expected_weight <= memory_read_data;
    if (finish) begin
      expected_result <= {total_q, total_i};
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
    else gate_check::failed($sformatf("%m: weight %h, read data of the cycle before %h", $sampled(weight),
                                      $sampled(expected_weight)));

  // result wherever it is valid
  assert property (@(posedge clk) result_valid |-> result === expected_result)
    else gate_check::failed($sformatf("%m: result %h, expected %h", $sampled(result), $sampled(expected_result)));

  always_ff @(posedge clk) begin
    address_checks <= address_checks + int'(memory_read || memory_write);
    write_data_checks <= write_data_checks + int'(memory_write);
    weight_checks <= weight_checks + int'(input_valid);
    result_checks <= result_checks + int'(result_valid);
  end

  final begin
    $display("GATE CHECKS %m: address %0d, write data %0d, weight %0d, result %0d", address_checks,
             write_data_checks, weight_checks, result_checks);
  end

endmodule

module reader_gate_check (
  input clk,
  input [3:0][47:0] memory_read_data,
  input stage2_valid,
  input [1:0] stage2_macro,
  input [47:0] selected_word
);

  logic [47:0] expected_word [4];
  int word_checks = 0;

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
  end

  final begin
    $display("GATE CHECKS %m: word %0d", word_checks);
  end

endmodule

module output_gate_check (
  input clk,
  input reset_n,
  input north_valid,
  input [51:0] north_result,
  input south_valid,
  input [51:0] south_result,
  input merge_valid,
  input signed [25:0] merge_i,
  input signed [25:0] merge_q,
  input signed [25:0] rounding,
  input rounded_valid,
  input signed [25:0] rounded_i,
  input signed [25:0] rounded_q,
  input pop,
  input [31:0] fifo_head,
  input beam_valid,
  input [31:0] beam_data
);

  logic [51:0] expected_merge;
  logic [51:0] expected_rounded;
  logic [31:0] expected_beam;
  int merge_checks = 0;
  int rounded_checks = 0;
  int beam_checks = 0;

  always_ff @(posedge clk) begin
    expected_merge <= north_valid ? north_result : south_result;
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

  assert property (@(posedge clk) rounded_valid |-> {rounded_q, rounded_i} === expected_rounded)
    else gate_check::failed($sformatf("%m: rounded %h, expected %h", $sampled({rounded_q, rounded_i}),
                                      $sampled(expected_rounded)));

  assert property (@(posedge clk) beam_valid |-> beam_data === expected_beam)
    else gate_check::failed($sformatf("%m: beam_data %h, expected %h", $sampled(beam_data), $sampled(expected_beam)));

  always_ff @(posedge clk) begin
    merge_checks <= merge_checks + int'(merge_valid);
    rounded_checks <= rounded_checks + int'(rounded_valid);
    beam_checks <= beam_checks + int'(beam_valid);
  end

  final begin
    $display("GATE CHECKS %m: merge %0d, rounded %0d, beam %0d", merge_checks, rounded_checks, beam_checks);
  end

endmodule

module writer_gate_check (
  input clk,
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
  input core_sync_reset_n,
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
