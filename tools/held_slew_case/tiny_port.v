module tiny (clk, d_in, en_in, b_in, q);
  input clk;
  input d_in;
  input en_in;
  input b_in;
  output q;
  wire d_buffered, low, high, joined_n, far;

  sg13g2_buf_1 u_input (.A(d_in), .X(d_buffered));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_a21oi_1 u_join (.A1(en_in), .A2(d_buffered), .B1(b_in), .Y(joined_n));
  sg13g2_buf_4 u_drive (.A(joined_n), .X(far));
  sg13g2_dfrbpq_1 u_reg (.CLK(clk), .D(far), .RESET_B(high), .Q(q));
endmodule
