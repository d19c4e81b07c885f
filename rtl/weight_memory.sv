module weight_memory #(
  parameter LANES = 6,
  parameter WORD_BITS = (LANES == 6) ? 9 : 10,
  parameter DATA_BITS = (LANES == 6) ? 32 : 64
) (
  input clk,
  input scan_en,
  input read,
  input write,
  input [WORD_BITS-1:0] address,
  input [31:0] write_data,
  output [DATA_BITS-1:0] read_data
);

  if (LANES == 6) begin : g_word32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN((read | write) & ~scan_en),
      .A_WEN(write),
      .A_REN(read),
      .A_ADDR(address),
      .A_DIN(write_data),
      .A_DLY(1'b1),
      .A_DOUT(read_data),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'd0),
      .A_BIST_DIN(32'd0),
      .A_BIST_BM(32'd0)
    );
  end else begin : g_word64
    // the mask writes only the addressed half, because a ring word is half a macro word
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN((read | write) & ~scan_en),
      .A_WEN(write),
      .A_REN(read),
      .A_ADDR(address[WORD_BITS-1:1]),
      .A_DIN({write_data, write_data}),
      .A_DLY(1'b1),
      .A_DOUT(read_data),
      .A_BM({{32{address[0]}}, {32{~address[0]}}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'd0),
      .A_BIST_DIN(64'd0),
      .A_BIST_BM(64'd0)
    );
  end

endmodule
