module snapshot_reader #(
  parameter LANES = 6,
  parameter WORD_BITS = (LANES == 6) ? 9 : 10,
  parameter SELECT_BITS = (LANES == 6) ? 1 : 2,
  parameter GROUP_BITS = (LANES == 6) ? 3 : 4
) (
  input clk,
  input reset_n,
  input scan_en,

  input [1:0] full,
  input credit_available,
  output group_start,
  output release_valid,
  output release_half,

  output logic [3:0] memory_read,
  output [8:0] memory_address,
  input [3:0][47:0] memory_read_data,

  output logic weight_read,
  output logic [WORD_BITS-1:0] weight_address,
  output logic sample_valid,
  output logic [23:0] sample,
  output logic sample_first,
  output logic sample_last
);

  localparam [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(48 / LANES - 1);

  logic reader_clk;
  logic clock_enable;

  logic active;
  logic [4:0] cycle;
  logic [GROUP_BITS-1:0] group;
  logic [5:0] bin;
  logic half;

  logic last_group;
  logic group_end;
  logic start;
  logic next_active;
  logic [4:0] next_cycle;
  logic [GROUP_BITS-1:0] next_group;
  logic [5:0] next_bin;
  logic next_half;

  logic stage1_valid;
  logic [4:0] stage1_element;
  logic [1:0] stage1_macro;
  logic stage2_valid;
  logic [4:0] stage2_element;
  logic [1:0] stage2_macro;
  logic [3:0] read_done;
  logic [3:0] word_clk;
  logic [47:0] read_word [4];
  logic [47:0] selected_word;

  // reader clock
  assign clock_enable = !reset_n
                     || active
                     || (full[half] && credit_available)
                     || stage1_valid
                     || stage2_valid
                     || |read_done
                     || sample_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(reader_clk)
  );

  // group sequencer
  assign last_group = group == LAST_GROUP;
  assign group_end = active && cycle == 5'd31;

  always_comb begin
    next_group = group;
    next_bin = bin;
    next_half = half;
    if (group_end) begin
      next_group = last_group ? '0 : group + 1'b1;
      if (last_group) begin
        next_bin = bin + 1'b1;
      end
      if (last_group && bin == 6'd63) begin
        next_half = ~half;
      end
    end
  end

  assign start = (!active || group_end) && full[next_half] && credit_available;
  assign next_active = (active && !group_end) || start;
  assign next_cycle = active ? cycle + 1'b1 : 5'd0;

  always_ff @(posedge reader_clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      cycle <= 5'd0;
      group <= '0;
      bin <= 6'd0;
      half <= 1'b0;
      memory_read <= 4'b0000;
    end else begin
      active <= next_active;
      cycle <= next_cycle;
      group <= next_group;
      bin <= next_bin;
      half <= next_half;
      memory_read <= (next_active && !next_cycle[0]) ? 4'b0001 << {next_half, next_bin[5]} : 4'b0000;
    end
  end

  assign memory_address = {bin[4:0], cycle[4:1]};
  assign group_start = active && cycle == 5'd0;
  assign release_valid = active && cycle == 5'd30 && last_group && bin == 6'd63;
  assign release_half = half;

  // weight read command
  always_ff @(posedge reader_clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      weight_read <= 1'b0;
    end else begin
      stage1_valid <= active;
      weight_read <= active && cycle[SELECT_BITS-1:0] == '0;
    end
  end

  always_ff @(posedge reader_clk) begin
    stage1_element <= cycle;
    stage1_macro <= {half, bin[5]};
    weight_address <= {bin[5:4], group, cycle[4:1]};
  end

  // read data at the macro pins
  always_ff @(posedge reader_clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      read_done <= 4'b0000;
    end else begin
      stage2_valid <= stage1_valid;
      read_done <= memory_read;
    end
  end

  always_ff @(posedge reader_clk) begin
    stage2_element <= stage1_element;
    stage2_macro <= stage1_macro;
  end

  // each macro's word is clocked only in the cycle after its read
  for (genvar index = 0; index < 4; index++) begin : g_word
    clock_gate u_clock_gate (
      .clk(clk),
      .enable(read_done[index]),
      .test_enable(scan_en),
      .gated_clk(word_clk[index])
    );

    logic [47:0] word;

    always_ff @(posedge word_clk[index]) begin
      word <= memory_read_data[index];
    end

    assign read_word[index] = word;
  end

  // sample broadcast
  assign selected_word = read_word[stage2_macro];

  always_ff @(posedge reader_clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= stage2_valid;
    end
  end

  always_ff @(posedge reader_clk) begin
    sample <= stage2_element[0] ? selected_word[47:24] : selected_word[23:0];
    sample_first <= stage2_element == 5'd0;
    sample_last <= stage2_element == 5'd31;
  end

endmodule
