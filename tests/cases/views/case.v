module view_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire clock_leaf;
  wire d_buffered;
  wire q_register;
  wire reset_off;

  sg13g2_buf_4 u_clock (.A(clk), .X(clock_leaf));
  sg13g2_buf_1 u_in (.A(d), .X(d_buffered));
  sg13g2_tiehi u_tie (.L_HI(reset_off));
  sg13g2_dfrbpq_1 u_register (.CLK(clock_leaf), .D(d_buffered), .RESET_B(reset_off), .Q(q_register));
  sg13g2_buf_2 u_out (.A(q_register), .X(q));
endmodule
