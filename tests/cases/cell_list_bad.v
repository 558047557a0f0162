// Netlist with cells that the approved list removes, for the cell list check
module cell_list_bad (clk, a, b, c, d, s, y, z, w);
  input clk, a, b, c, d;
  input [1:0] s;
  output y, z, w;
  wire n1, n2, n3, n4;

  sg13g2_nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sg13g2_mux4_1 u_mux (.A0(a), .A1(b), .A2(c), .A3(d), .S0(s[0]), .S1(s[1]), .X(n2));
  sg13g2_dlygate4sd3_1 u_delay (.A(n2), .X(n3));
  sg13g2_ebufn_2 u_tristate (.A(n3), .TE_B(a), .Z(w));
  sg13g2_nor2_1 u_nor (.A(n1), .B(n3), .Y(n4));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .RESET_B(d), .D(n4), .Q(y));
  sg13g2_buf_4 u_buffer (.A(n4), .X(z));
  lre_unknown_macro u_macro (.A(a));
endmodule
