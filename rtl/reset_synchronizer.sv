module reset_synchronizer (
  input clk,
  input reset_n,
  input test_mode,
  output async_reset_n,
  output sync_reset_n
);

  // reset_n clears one pair and is sampled by the other, as the two outputs need
  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], reset_n};
  end

  assign async_reset_n = test_mode ? reset_n : async_stage[1];
  assign sync_reset_n = test_mode ? reset_n : sync_stage[1];

endmodule
