module snapshot_memory (
  input clk,
  input scan_en,
  input read,
  input write,
  input [8:0] address,
  input [47:0] write_data,
  output [47:0] read_data
);

  logic [15:0] unused_read_data;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN((read | write) & ~scan_en),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN({16'h0000, write_data}),
    .A_DLY(1'b1),
    .A_DOUT({unused_read_data, read_data}),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
