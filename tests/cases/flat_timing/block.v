// Two registers behind a clock buffer, placed four times by top.v
module flat_case_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_local;
  wire middle;
  wire reset_off;

  sg13g2_tiehi tie (.L_HI(reset_off));
  sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_local));
  sg13g2_dfrbpq_1 first_reg (.CLK(clk_local), .D(d), .RESET_B(reset_off), .Q(middle));
  sg13g2_dfrbpq_1 second_reg (.CLK(clk_local), .D(middle), .RESET_B(reset_off), .Q(q));
endmodule
