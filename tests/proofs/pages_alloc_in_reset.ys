# While the core reset is low, no page is allocated, in any state and for any
# input. Run from the repository root: yosys tests/proofs/pages_alloc_in_reset.ys
# The macros and the clock gate cell as empty boxes
read_verilog -sv -lib <<EOT
module RM_IHPSG13_1P_512x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
endmodule
module RM_IHPSG13_1P_256x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
endmodule
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
endmodule
EOT
read_slang --top lre_slice --single-unit --ignore-timing --ignore-assertions -Irtl rtl/lre_pkg.sv rtl/lre_sram_256x64.sv rtl/lre_sram_512x64.sv rtl/lre_clock_gate.sv rtl/lre_sync.sv rtl/lre_reset_sync.sv rtl/lre_dd_way.sv rtl/lre_dd_port.sv rtl/lre_dd_engine.sv rtl/lre_rx_parser.sv rtl/lre_q_pages.sv rtl/lre_q_class.sv rtl/lre_q_list.sv rtl/lre_q_pick.sv rtl/lre_q_reader.sv rtl/lre_q_writer.sv rtl/lre_queue.sv rtl/lre_tx.sv rtl/lre_il_up.sv rtl/lre_il_dn.sv rtl/lre_slice.sv
proc
flatten
opt_clean
memory
opt -fast

# SRAM read data and gated clocks become free inputs
delete t:RM_IHPSG13_1P_512x64_c2_bm_bist t:RM_IHPSG13_1P_256x64_c2_bm_bist t:sg13g2_slgcp_1

# Registers with an asynchronous reset show their reset value while it is low
async2sync
dffunmap
sat -seq 1 -prove u_queue.u_pages.alloc 0 -set core_rst_n 0 -set test_mode 0 -verify
