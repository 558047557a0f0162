// Approved cells with buffers and inverters below drive 4 on clock paths, for the cell list check
module cell_list_clock_leaf (clk, d, q);
  input clk, d;
  output q;
  wire leaf_clk;

  sg13g2_buf_1 u_weak_buffer (.A(clk), .X(leaf_clk));
  sg13g2_dfrbpq_1 u_flop (.CLK(leaf_clk), .RESET_B(d), .D(d), .Q(q));
endmodule

module cell_list_clock_bad (clk, enable, a, y, z);
  input clk, enable, a;
  output y, z;
  wire n1, gated_clk, gated_leaf;
  wire [1:0] root_clk;

  sg13g2_buf_16 u_clock_root (.A(clk), .X(root_clk[0]));
  assign root_clk[1] = root_clk[0];
  cell_list_clock_leaf u_leaf (.clk(root_clk[1]), .d(n1), .q(y));
  sg13g2_slgcp_1 u_clock_gate (.GATE(enable), .SCE(1'b0), .CLK(root_clk[0]), .GCLK(gated_clk));
  sg13g2_inv_2 u_weak_inverter (.A(gated_clk), .Y(gated_leaf));
  sg13g2_buf_1 u_data_buffer (.A(a), .X(n1));
  sg13g2_dfrbpq_1 u_gated_flop (.CLK(gated_leaf), .RESET_B(a), .D(n1), .Q(z));
endmodule
