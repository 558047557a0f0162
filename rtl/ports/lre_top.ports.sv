module lre_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Ring ports of pair 0 (pairs 1 to 3 alike, prefixes p1_ to p3_)
  input  logic [31:0]  p0_a_rx_tdata,
  input  logic [3:0]   p0_a_rx_tkeep,
  input  logic         p0_a_rx_tlast,
  input  logic         p0_a_rx_tuser,
  input  logic         p0_a_rx_tvalid,
  output logic         p0_a_rx_tready,
  output logic [31:0]  p0_a_tx_tdata,
  output logic [3:0]   p0_a_tx_tkeep,
  output logic         p0_a_tx_tlast,
  output logic         p0_a_tx_tuser,
  output logic         p0_a_tx_tvalid,
  input  logic         p0_a_tx_tready,
  input  logic [31:0]  p0_b_rx_tdata,
  input  logic [3:0]   p0_b_rx_tkeep,
  input  logic         p0_b_rx_tlast,
  input  logic         p0_b_rx_tuser,
  input  logic         p0_b_rx_tvalid,
  output logic         p0_b_rx_tready,
  output logic [31:0]  p0_b_tx_tdata,
  output logic [3:0]   p0_b_tx_tkeep,
  output logic         p0_b_tx_tlast,
  output logic         p0_b_tx_tuser,
  output logic         p0_b_tx_tvalid,
  input  logic         p0_b_tx_tready,
  // ... p1_, p2_, p3_ the same

  // Uplink into the core
  input  logic [31:0]  up_rx_tdata,
  input  logic [3:0]   up_rx_tkeep,
  input  logic         up_rx_tlast,
  input  logic [1:0]   up_rx_tdest,
  input  logic [1:0]   up_rx_tuser,
  input  logic         up_rx_tvalid,
  output logic         up_rx_tready,

  // Core to the uplink
  output logic [31:0]  up_tx_tdata,
  output logic [3:0]   up_tx_tkeep,
  output logic         up_tx_tlast,
  output logic [1:0]   up_tx_tid,
  output logic [1:0]   up_tx_tuser,
  output logic         up_tx_tvalid,
  input  logic         up_tx_tready,

  // AHB-Lite slave on hclk
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Scan: chains 3:0 are the top's (3 on hclk), chain 4+8p+c is chain c of slice p
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);
