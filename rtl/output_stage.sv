module output_stage #(
  parameter LANES = 6
) (
  input clk,
  input reset_n,
  input async_reset_n,
  input scan_en,
  input [3:0] shift,

  input north_valid,
  input [51:0] north_result,
  input south_valid,
  input [51:0] south_result,

  input group_start,
  output credit_available,
  output pending,

  output logic beam_valid,
  input beam_ready,
  output logic [31:0] beam_data,
  output logic [5:0] beam_index,
  output logic [5:0] beam_bin,
  output logic frame_done,
  output logic saturated
);

  localparam [4:0] DEPTH = 5'd16;

  logic merge_valid;
  logic signed [25:0] merge_i;
  logic signed [25:0] merge_q;

  logic [14:0] rounding;
  logic rounded_valid;
  logic signed [25:0] rounded_i;
  logic signed [25:0] rounded_q;
  logic signed [25:0] scaled_i;
  logic signed [25:0] scaled_q;

  logic merge_clk;
  logic rounded_clk;
  logic fifo_clk;
  logic output_clk;
  logic [31:0] fifo [16];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic fifo_empty;
  logic pop;
  logic taken;
  logic valid_internal;
  logic next_valid;
  logic [4:0] credits;

  function automatic logic [15:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'h7fff;
    end else if (value < -26'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic clips(input logic signed [25:0] value);
    return value > 26'sd32767 || value < -26'sd32768;
  endfunction

  // merge in lane order
  // north always drains its lanes before the south chain starts to shift
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= north_valid || south_valid;
    end
  end

  clock_gate u_merge_clock_gate (
    .clk(clk),
    .enable(north_valid || south_valid),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  // the rounding step is decoded from the shift as each result is merged, so the decode is off
  // the rounding add; the shift changes only while the core is idle
  always_ff @(posedge merge_clk) begin
    {merge_q, merge_i} <= north_valid ? north_result : south_result;
    rounding <= 15'((16'd1 << shift) >> 1);
  end

  // round half up

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= merge_valid;
    end
  end

  clock_gate u_rounded_clock_gate (
    .clk(clk),
    .enable(merge_valid),
    .test_enable(scan_en),
    .gated_clk(rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_i <= merge_i + $signed({11'd0, rounding});
    rounded_q <= merge_q + $signed({11'd0, rounding});
  end

  // shift, saturate and store
  assign scaled_i = rounded_i >>> shift;
  assign scaled_q = rounded_q >>> shift;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(rounded_valid),
    .test_enable(scan_en),
    .gated_clk(fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (rounded_valid) begin
      fifo[write_pointer[3:0]] <= {saturate(scaled_q), saturate(scaled_i)};
    end
  end

  // one cycle for each result stored with I or Q saturated
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= rounded_valid && (clips(scaled_i) || clips(scaled_q));
    end
  end

  // fifo pointers and credits
  assign fifo_empty = write_pointer == read_pointer;
  assign pop = !fifo_empty && (!valid_internal || beam_ready);
  assign credit_available = credits >= 5'(LANES);
  assign pending = credits != DEPTH || valid_internal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      credits <= DEPTH;
    end else begin
      write_pointer <= write_pointer + 5'(rounded_valid);
      read_pointer <= read_pointer + 5'(pop);
      credits <= credits + 5'(pop) - (group_start ? 5'(LANES) : 5'd0);
    end
  end

  // output register. beam_valid falls at once when rst_n falls; the logic behind it uses
  // valid_internal, which takes the same next value and is cleared by the synchronized reset, so
  // nothing that the port's asynchronous clear changes between clock edges reaches a clock gate,
  // a pointer or the frame event
  assign next_valid = (!valid_internal || beam_ready) ? !fifo_empty : valid_internal;
  assign taken = valid_internal && beam_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_internal <= 1'b0;
    end else begin
      valid_internal <= next_valid;
    end
  end

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= next_valid;
    end
  end

  clock_gate u_output_clock_gate (
    .clk(clk),
    .enable(!reset_n || pop),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n) begin
      beam_data <= 32'd0;
    end else begin
      beam_data <= fifo[read_pointer[3:0]];
    end
  end

  // tags are counted, because results leave in order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beam_index <= 6'd0;
      beam_bin <= 6'd0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= taken && beam_index == 6'd47 && beam_bin == 6'd63;
      if (taken && beam_index == 6'd47) begin
        beam_index <= 6'd0;
        beam_bin <= beam_bin + 1'b1;
      end else if (taken) begin
        beam_index <= beam_index + 1'b1;
      end
    end
  end

endmodule
