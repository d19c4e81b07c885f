bind mac_lane lane_gate_check #(
  .LANES(LANES),
  .INDEX(INDEX),
  .WORD_BITS(WORD_BITS),
  .WEIGHT_BITS(16 << SELECT_BITS)
) u_gate_check (.*);

bind snapshot_reader reader_gate_check #(
  .SELECT_BITS(SELECT_BITS)
) u_gate_check (.*);

bind output_stage output_gate_check u_gate_check (
  .fifo_head(fifo[read_pointer[3:0]]),
  .*
);

bind corner_turn_writer writer_gate_check u_gate_check (.*);

bind ring_node ring_gate_check #(
  .ENTRY_BITS(ENTRY_BITS)
) u_gate_check (
  .staged_tag({weight_lane, weight_word}),
  .*
);
