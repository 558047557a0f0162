// Netlist of approved cells in two levels of hierarchy, for the cell list check
module cell_list_leaf (a, b, y);
  input a, b;
  output y;

  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(y));
endmodule

module cell_list_good (clk, rst_n, a, b, y);
  input clk, rst_n, a, b;
  output y;
  wire n1, n2;

  cell_list_leaf u_leaf0 (.a(a), .b(b), .y(n1));
  cell_list_leaf u_leaf1 (.a(n1), .b(b), .y(n2));
  sg13g2_dfrbpq_1 \u_flop[0] (.CLK(clk), .RESET_B(rst_n), .D(n2), .Q(y));
endmodule
