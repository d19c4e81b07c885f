module berea_bf #(
  parameter LANES = 6,
  parameter [7:0] RING_ADDRESS = 8'h2A
) (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,

  input snap_valid,
  output snap_ready,
  input [47:0] snap_data,
  input snap_frame,
  input [5:0] snap_bin,

  output beam_valid,
  input beam_ready,
  output [31:0] beam_data,
  output [5:0] beam_index,
  output [5:0] beam_bin,

  input ring_in_valid,
  input [7:0] ring_in_data,
  output ring_out_valid,
  output [7:0] ring_out_data,

  input test_mode,
  input scan_en,
  input [8:0] scan_in,
  output [8:0] scan_out
);

  localparam WORD_BITS = (LANES == 6) ? 9 : 10;
  localparam SELECT_BITS = (LANES == 6) ? 1 : 2;
  localparam WEIGHT_BITS = 16 << SELECT_BITS;
  localparam CHANNEL_LANES = LANES / 2;

  logic core_async_reset_n;
  logic core_sync_reset_n;
  logic ring_async_reset_n;
  logic unused_ring_sync_reset_n;
  logic [8:0] unused_scan_in;

  logic [1:0] settle_window;
  logic core_settled;
  logic [1:0] run_window;
  logic core_running;
  logic core_enable_request;
  logic [3:0] ring_shift;
  logic core_enable;
  logic [3:0] core_shift;
  logic core_work;
  logic core_busy;

  logic writer_busy;
  logic snap_taking;
  logic [1:0] full;
  logic release_valid;
  logic release_half;
  logic frame_error;
  logic bin_error;
  logic saturated;
  logic stalled;

  logic [3:0] snapshot_write;
  logic [8:0] snapshot_write_address;
  logic [47:0] snapshot_write_data;
  logic [3:0] snapshot_read;
  logic [8:0] snapshot_read_address;
  logic [3:0][8:0] snapshot_address;
  logic [3:0][47:0] snapshot_read_data;

  logic group_start;
  logic credit_available;
  logic results_pending;
  logic frame_done;

  logic weight_read;
  logic [WORD_BITS-1:0] weight_address;
  logic sample_valid;
  logic [23:0] sample;
  logic sample_first;
  logic sample_last;

  logic weight_write_valid;
  logic [2:0] weight_write_lane;
  logic [WORD_BITS-1:0] weight_write_address;
  logic [31:0] weight_write_data;

  logic [LANES-1:0] lane_result_valid;
  logic [LANES-1:0][51:0] lane_result;

  // resets
  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .async_reset_n(core_async_reset_n),
    .sync_reset_n(core_sync_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .async_reset_n(ring_async_reset_n),
    .sync_reset_n(unused_ring_sync_reset_n)
  );

  // the settle window. core_settled clears at once with the asynchronous branch of the reset and
  // goes only to the ring node's synchronizer (CORE_RESET). core_running ends the window at the same
  // edge but is cleared by the synchronized reset, so the logic that acts on the macros, the clock
  // gates and the handshakes takes it, and no signal of theirs changes between clock edges when
  // rst_n falls
  always_ff @(posedge clk or negedge core_async_reset_n) begin
    if (!core_async_reset_n) begin
      settle_window <= 2'b00;
      core_settled <= 1'b0;
    end else begin
      settle_window <= {settle_window[0], 1'b1};
      core_settled <= settle_window[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_sync_reset_n) begin
      run_window <= 2'b00;
      core_running <= 1'b0;
    end else begin
      run_window <= {run_window[0], 1'b1};
      core_running <= run_window[1];
    end
  end

  // core enable and shift copy
  assign core_work = writer_busy || |full || results_pending;

  always_ff @(posedge clk) begin
    if (!core_sync_reset_n) begin
      core_enable <= 1'b0;
      core_shift <= 4'd0;
      core_busy <= 1'b0;
    end else begin
      if (!core_enable_request) begin
        core_enable <= 1'b0;
      end else if (core_running && !core_enable && !core_work) begin
        core_enable <= 1'b1;
        core_shift <= ring_shift;
      end
      core_busy <= core_enable || core_work;
    end
  end

  // a beat offered and held off while the engine runs. the core's enable rises only while the core
  // has no work, so core_busy is high at an edge where the enable is high only if the enable was
  // already high at the edge before: beats held off before snap_ready first rises after an enable
  // are not counted. the writer's internal ready equals snap_ready at every edge but those after
  // rst_n falls and before the synchronized reset acts
  assign stalled = snap_valid && !snap_taking && core_enable && core_busy;

  // corner turn
  corner_turn_writer u_writer (
    .clk(clk),
    .reset_n(core_sync_reset_n),
    .scan_en(scan_en),
    .async_reset_n(core_async_reset_n),
    .settled(core_running),
    .enable(core_enable),
    .snap_valid(snap_valid),
    .snap_ready(snap_ready),
    .ready_internal(snap_taking),
    .snap_data(snap_data),
    .snap_frame(snap_frame),
    .snap_bin(snap_bin),
    .release_valid(release_valid),
    .release_half(release_half),
    .full(full),
    .busy(writer_busy),
    .memory_write(snapshot_write),
    .memory_address(snapshot_write_address),
    .memory_write_data(snapshot_write_data),
    .frame_error(frame_error),
    .bin_error(bin_error)
  );

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      snapshot_address[m] = snapshot_read[m] ? snapshot_read_address : snapshot_write_address;
    end
  end

  snapshot_memory u_snapshot_memory [3:0] (
    .clk(clk),
    .scan_en(scan_en),
    .read(snapshot_read),
    .write(snapshot_write),
    .address(snapshot_address),
    .write_data(snapshot_write_data),
    .read_data(snapshot_read_data)
  );

  snapshot_reader #(
    .LANES(LANES)
  ) u_reader (
    .clk(clk),
    .reset_n(core_sync_reset_n),
    .scan_en(scan_en),
    .full(full),
    .credit_available(credit_available),
    .group_start(group_start),
    .release_valid(release_valid),
    .release_half(release_half),
    .memory_read(snapshot_read),
    .memory_address(snapshot_read_address),
    .memory_read_data(snapshot_read_data),
    .weight_read(weight_read),
    .weight_address(weight_address),
    .sample_valid(sample_valid),
    .sample(sample),
    .sample_first(sample_first),
    .sample_last(sample_last)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic memory_clk;
    logic memory_read;
    logic memory_write;
    logic [WORD_BITS-1:0] memory_address;
    logic [31:0] memory_write_data;
    logic [WEIGHT_BITS-1:0] memory_read_data;
    logic upstream_valid;
    logic [51:0] upstream_result;

    // the last lane of a channel shifts in an empty slot
    if (lane % CHANNEL_LANES == CHANNEL_LANES - 1) begin : g_chain_end
      assign upstream_valid = 1'b0;
      assign upstream_result = lane_result[lane];
    end else begin : g_chain
      assign upstream_valid = lane_result_valid[lane + 1];
      assign upstream_result = lane_result[lane + 1];
    end

    mac_lane #(
      .LANES(LANES),
      .INDEX(lane)
    ) u_mac_lane (
      .clk(clk),
      .reset_n(core_sync_reset_n),
      .scan_en(scan_en),
      .weight_read(weight_read),
      .weight_address(weight_address),
      .sample_valid(sample_valid),
      .sample(sample),
      .sample_first(sample_first),
      .sample_last(sample_last),
      .weight_write_valid(weight_write_valid),
      .weight_write_lane(weight_write_lane),
      .weight_write_address(weight_write_address),
      .weight_write_data(weight_write_data),
      .memory_clk(memory_clk),
      .memory_read(memory_read),
      .memory_write(memory_write),
      .memory_address(memory_address),
      .memory_write_data(memory_write_data),
      .memory_read_data(memory_read_data),
      .upstream_valid(upstream_valid),
      .upstream_result(upstream_result),
      .result_valid(lane_result_valid[lane]),
      .result(lane_result[lane])
    );

    weight_memory #(
      .LANES(LANES)
    ) u_weight_memory (
      .clk(memory_clk),
      .scan_en(scan_en),
      .read(memory_read),
      .write(memory_write),
      .address(memory_address),
      .write_data(memory_write_data),
      .read_data(memory_read_data)
    );
  end

  // beam output
  output_stage #(
    .LANES(LANES)
  ) u_output (
    .clk(clk),
    .reset_n(core_sync_reset_n),
    .async_reset_n(core_async_reset_n),
    .scan_en(scan_en),
    .shift(core_shift),
    .north_valid(lane_result_valid[0]),
    .north_result(lane_result[0]),
    .south_valid(lane_result_valid[CHANNEL_LANES]),
    .south_result(lane_result[CHANNEL_LANES]),
    .group_start(group_start),
    .credit_available(credit_available),
    .pending(results_pending),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .beam_index(beam_index),
    .beam_bin(beam_bin),
    .frame_done(frame_done),
    .saturated(saturated)
  );

  // register ring
  ring_node #(
    .LANES(LANES),
    .RING_ADDRESS(RING_ADDRESS)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_async_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .scan_en(scan_en),
    .core_sync_reset_n(core_sync_reset_n),
    .core_settled(core_settled),
    .core_enable_request(core_enable_request),
    .core_shift(ring_shift),
    .weight_write_valid(weight_write_valid),
    .weight_write_lane(weight_write_lane),
    .weight_write_address(weight_write_address),
    .weight_write_data(weight_write_data),
    .core_busy(core_busy),
    .event_frame_done(frame_done),
    .event_frame_error(frame_error),
    .event_bin_error(bin_error),
    .event_saturated(saturated),
    .event_stalled(stalled)
  );

  // scan chains are stitched in the layout
  assign unused_scan_in = scan_in;
  assign scan_out = 9'd0;

endmodule
