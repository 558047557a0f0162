// A register, four blocks in a row and a register
module flat_case_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_top;
  wire reset_off;
  wire to_block0;
  wire block0_to_block1;
  wire block1_to_block2;
  wire block2_to_block3;
  wire from_block3;

  sg13g2_tiehi tie (.L_HI(reset_off));
  sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_top));
  sg13g2_dfrbpq_1 in_reg (.CLK(clk_top), .D(d), .RESET_B(reset_off), .Q(to_block0));
  flat_case_block u_block0 (.clk(clk_top), .d(to_block0), .q(block0_to_block1));
  flat_case_block u_block1 (.clk(clk_top), .d(block0_to_block1), .q(block1_to_block2));
  flat_case_block u_block2 (.clk(clk_top), .d(block1_to_block2), .q(block2_to_block3));
  flat_case_block u_block3 (.clk(clk_top), .d(block2_to_block3), .q(from_block3));
  sg13g2_dfrbpq_1 out_reg (.CLK(clk_top), .D(from_block3), .RESET_B(reset_off), .Q(q));
endmodule
