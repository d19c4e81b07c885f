module corner_turn_writer (
  input clk,
  input reset_n,
  input scan_en,
  input async_reset_n,
  input settled,
  input enable,

  input snap_valid,
  output logic snap_ready,
  output logic ready_internal,
  input [47:0] snap_data,
  input snap_frame,
  input [5:0] snap_bin,

  input release_valid,
  input release_half,
  output logic [1:0] full,
  output busy,

  output logic [3:0] memory_write,
  output logic [8:0] memory_address,
  output logic [47:0] memory_write_data,

  output logic frame_error,
  output logic bin_error
);

  logic beat_clk;
  logic store_clk;
  logic beat_valid;
  logic [47:0] beat_data;
  logic beat_frame;
  logic [5:0] beat_bin;

  logic in_frame;
  logic silent;
  logic half;
  logic [9:0] count;

  logic start_beat;
  logic in_order;
  logic store;
  logic complete;

  logic next_in_frame;
  logic next_silent;
  logic next_half;
  logic [9:0] next_count;
  logic [1:0] next_full;

  logic closing;
  logic waiting_half;
  logic next_ready;

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= snap_valid && ready_internal;
    end
  end

  always_ff @(posedge clk) begin
    beat_frame <= snap_frame;
    beat_bin <= snap_bin;
  end

  // beat data is clocked only for a beat taken
  clock_gate u_beat_clock_gate (
    .clk(clk),
    .enable(snap_valid && ready_internal),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= snap_data;
  end

  // beat outcome
  // ready runs a cycle behind the markers, so a frame start can still be taken just after a
  // marker error ends a frame; it starts nothing while the engine is disabled
  assign start_beat = beat_frame && beat_bin == 6'd0 && enable;
  assign in_order = in_frame && !beat_frame && beat_bin == count[5:0];
  assign store = beat_valid && (start_beat || in_order);
  assign complete = beat_valid && in_order && count == 10'd1023;

  always_comb begin
    next_in_frame = in_frame;
    next_count = count;
    next_silent = silent;
    if (beat_valid) begin
      next_in_frame = start_beat || (in_order && !complete);
      next_count = 10'd0;
      if (start_beat) begin
        next_count = 10'd1;
      end else if (in_order) begin
        next_count = count + 1'b1;
      end
      if (complete) begin
        next_silent = 1'b0;
      end else if (!store) begin
        next_silent = 1'b1;
      end
    end
  end

  assign next_half = complete ? ~half : half;

  always_comb begin
    next_full = full;
    if (release_valid) begin
      next_full[release_half] = 1'b0;
    end
    if (complete) begin
      next_full[half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      silent <= 1'b0;
      half <= 1'b0;
      count <= 10'd0;
      full <= 2'b00;
      frame_error <= 1'b0;
      bin_error <= 1'b0;
    end else begin
      in_frame <= next_in_frame;
      silent <= next_silent;
      half <= next_half;
      count <= next_count;
      full <= next_full;
      frame_error <= beat_valid && (in_frame ? beat_frame : beat_frame ? !enable : !silent);
      bin_error <= beat_valid && (beat_frame ? beat_bin != 6'd0 : in_frame && beat_bin != count[5:0]);
    end
  end

  assign busy = in_frame || beat_valid;

  // macro write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_write <= 4'b0000;
    end else begin
      memory_write <= store ? 4'b0001 << {half, beat_bin[5]} : 4'b0000;
    end
  end

  clock_gate u_store_clock_gate (
    .clk(clk),
    .enable(store),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    memory_address <= {beat_bin[4:0], start_beat ? 4'd0 : count[9:6]};
    memory_write_data <= beat_data;
  end

  // ready
  // assume the beat taken at this edge continues the frame, because its markers
  // are only seen a cycle later
  assign closing = snap_valid && ready_internal && next_in_frame && next_count == 10'd1023;
  assign waiting_half = closing ? ~next_half : next_half;
  assign next_ready = settled && ((next_in_frame && !closing) || (enable && !next_full[waiting_half]));

  // snap_ready falls at once when rst_n falls. the writer takes beats by ready_internal, which
  // takes the same next value and is cleared by the synchronized reset, so the port's asynchronous
  // clear never reaches the beat register, its clock gate or the macro write between clock edges
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_internal <= 1'b0;
    end else begin
      ready_internal <= next_ready;
    end
  end

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      snap_ready <= 1'b0;
    end else begin
      snap_ready <= next_ready;
    end
  end

endmodule
