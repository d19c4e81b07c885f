module mac_lane #(
  parameter LANES = 6,
  parameter INDEX = 0,
  parameter WORD_BITS = (LANES == 6) ? 9 : 10,
  parameter SELECT_BITS = (LANES == 6) ? 1 : 2
) (
  input clk,
  input reset_n,
  input scan_en,

  input weight_read,
  input [WORD_BITS-1:0] weight_address,
  input sample_valid,
  input [23:0] sample,
  input sample_first,
  input sample_last,

  input weight_write_valid,
  input [2:0] weight_write_lane,
  input [WORD_BITS-1:0] weight_write_address,
  input [31:0] weight_write_data,

  output memory_clk,
  output logic memory_read,
  output logic memory_write,
  output logic [WORD_BITS-1:0] memory_address,
  output logic [31:0] memory_write_data,
  input [(16 << SELECT_BITS)-1:0] memory_read_data,

  input upstream_valid,
  input [51:0] upstream_result,
  output logic result_valid,
  output logic [51:0] result
);

  localparam CHANNEL_LANES = LANES / 2;
  localparam SLOT_DELAY = (INDEX / CHANNEL_LANES) * CHANNEL_LANES;
  localparam DONE_DEPTH = SLOT_DELAY + CHANNEL_LANES;

  logic lane_clk;
  logic address_clk;
  logic write_data_clk;
  logic weight_clk;
  logic result_clk;
  logic clock_enable;
  logic write_request;
  logic weight_loading;

  logic [(16 << SELECT_BITS)-1:0] weight;
  logic [15:0] weight_pair;
  logic signed [7:0] weight_i;
  logic signed [7:0] weight_q;

  logic input_valid;
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;
  logic input_first;
  logic input_last;

  logic signed [19:0] product_ii;
  logic signed [19:0] product_qq;
  logic signed [19:0] product_iq;
  logic signed [19:0] product_qi;

  logic sum_valid;
  logic sum_first;
  logic sum_last;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  logic signed [25:0] accumulator_i;
  logic signed [25:0] accumulator_q;
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;

  logic finish;
  logic finished;
  logic shift;
  logic [DONE_DEPTH-1:0] done;

  // lane clock
  assign write_request = weight_write_valid && weight_write_lane == 3'(INDEX);

  assign clock_enable = !reset_n
                     || write_request
                     || memory_write
                     || weight_read
                     || memory_read
                     || weight_loading
                     || sample_valid
                     || input_valid
                     || sum_valid
                     || finished
                     || |done;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  assign memory_clk = lane_clk;

  // weight memory access
  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      memory_read <= 1'b0;
      memory_write <= 1'b0;
      weight_loading <= 1'b0;
    end else begin
      memory_read <= weight_read;
      memory_write <= write_request;
      weight_loading <= memory_read;
    end
  end

  // the address and write data are clocked only for an access, and the weight
  // only while the lane takes inputs. these gates hang behind the lane gate, so
  // that the tree delays them with the lane's registers while the weight macro
  // is clocked early from the lane gate.
  clock_gate u_address_clock_gate (
    .clk(lane_clk),
    .enable(write_request || weight_read),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    memory_address <= write_request ? weight_write_address : weight_address;
  end

  clock_gate u_write_data_clock_gate (
    .clk(lane_clk),
    .enable(write_request),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    memory_write_data <= weight_write_data;
  end

  // the weight register loads a word with the first element of its pairs, and moves the next
  // pair down for each element after it, so the multiplies take a fixed pair and the pair select
  // sits ahead of the register instead of on the multiply path
  clock_gate u_weight_clock_gate (
    .clk(lane_clk),
    .enable(weight_loading || input_valid),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (weight_loading) begin
      weight <= memory_read_data;
    end else begin
      weight <= weight >> 16;
    end
  end

  // lane input
  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    input_i <= sample[11:0];
    input_q <= sample[23:12];
    input_first <= sample_first;
    input_last <= sample_last;
  end

  // products and their sums in one stage
  assign weight_pair = weight[15:0];
  assign weight_i = weight_pair[7:0];
  assign weight_q = weight_pair[15:8];

  assign product_ii = input_i * weight_i;
  assign product_qq = input_q * weight_q;
  assign product_iq = input_i * weight_q;
  assign product_qi = input_q * weight_i;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= input_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    sum_i <= product_ii - product_qq;
    sum_q <= product_iq + product_qi;
    sum_first <= input_first;
    sum_last <= input_last;
  end

  // accumulators
  assign total_i = (sum_first ? 26'sd0 : accumulator_i) + 26'(sum_i);
  assign total_q = (sum_first ? 26'sd0 : accumulator_q) + 26'(sum_q);

  always_ff @(posedge lane_clk) begin
    accumulator_i <= total_i;
    accumulator_q <= total_q;
  end

  // result chain
  // the result loads from the accumulators one cycle after the last sum, so the accumulator add
  // and its clear select end at the accumulators alone
  assign finish = sum_valid && sum_last;
  assign shift = |done[SLOT_DELAY +: CHANNEL_LANES];

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      finished <= 1'b0;
      done <= '0;
      result_valid <= 1'b0;
    end else begin
      finished <= finish;
      done <= {done[DONE_DEPTH-2:0], finished};
      if (finished) begin
        result_valid <= 1'b1;
      end else if (shift) begin
        result_valid <= upstream_valid;
      end
    end
  end

  clock_gate u_result_clock_gate (
    .clk(lane_clk),
    .enable(finished || shift),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (finished) begin
      result <= {accumulator_q, accumulator_i};
    end else begin
      result <= upstream_result;
    end
  end

endmodule
