module tiny_top (clk, d_in, en_in, q);
  input clk;
  input d_in;
  input en_in;
  output q;
  tiny u_block (.clk(clk), .d_in(d_in), .en_in(en_in), .q(q));
endmodule
