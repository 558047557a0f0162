// Netlist of approved cells in two levels of hierarchy, with a clock tree of drive 4 and up, for the cell list check
module cell_list_leaf (clk, a, b, y);
  input clk, a, b;
  output y;
  wire n1, leaf_clk;

  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_inv_4 u_clock_inverter (.A(clk), .Y(leaf_clk));
  sg13g2_dfrbpq_1 u_flop (.CLK(leaf_clk), .RESET_B(b), .D(n1), .Q(y));
endmodule

module cell_list_good (clk, rst_n, enable, a, b, y);
  input clk, rst_n, enable, a, b;
  output y;
  wire n1, n2, n3, root_clk, gated_clk, gated_leaf;
  wire [1:0] leaf_clk;

  sg13g2_buf_16 u_clock_root (.A(clk), .X(root_clk));
  sg13g2_buf_4 u_clock_branch (.A(root_clk), .X(leaf_clk[1]));
  sg13g2_buf_8 u_clock_leaf (.A(root_clk), .X(leaf_clk[0]));
  cell_list_leaf u_leaf0 (.clk(leaf_clk[0]), .a(a), .b(b), .y(n1));
  cell_list_leaf u_leaf1 (.clk(leaf_clk[1]), .a(n1), .b(b), .y(n2));
  sg13g2_slgcp_1 u_clock_gate (.GATE(enable), .SCE(1'b0), .CLK(root_clk), .GCLK(gated_clk));
  sg13g2_buf_4 u_gated_buffer (.A(gated_clk), .X(gated_leaf));
  sg13g2_buf_1 u_data_buffer (.A(n2), .X(n3));
  sg13g2_dfrbpq_1 \u_flop[0] (.CLK(gated_leaf), .RESET_B(rst_n), .D(n3), .Q(y));
endmodule
