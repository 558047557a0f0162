// Stand-in slice for the reset check's self-test: il_up_tvalid is left undriven
module lre_slice #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring port A, receive and transmit
  input  logic [31:0] a_rx_tdata,
  input  logic [3:0]  a_rx_tkeep,
  input  logic        a_rx_tlast,
  input  logic        a_rx_tuser,
  input  logic        a_rx_tvalid,
  output logic        a_rx_tready,
  output logic [31:0] a_tx_tdata,
  output logic [3:0]  a_tx_tkeep,
  output logic        a_tx_tlast,
  output logic        a_tx_tuser,
  output logic        a_tx_tvalid,
  input  logic        a_tx_tready,

  // Ring port B, receive and transmit
  input  logic [31:0] b_rx_tdata,
  input  logic [3:0]  b_rx_tkeep,
  input  logic        b_rx_tlast,
  input  logic        b_rx_tuser,
  input  logic        b_rx_tvalid,
  output logic        b_rx_tready,
  output logic [31:0] b_tx_tdata,
  output logic [3:0]  b_tx_tkeep,
  output logic        b_tx_tlast,
  output logic        b_tx_tuser,
  output logic        b_tx_tvalid,
  input  logic        b_tx_tready,

  // Interlink to and from the top
  output logic [31:0] il_up_tdata,
  output logic [3:0]  il_up_tkeep,
  output logic        il_up_tlast,
  output logic [1:0]  il_up_tuser,
  output logic        il_up_tvalid,
  input  logic        il_up_tready,
  input  logic [31:0] il_dn_tdata,
  input  logic [3:0]  il_dn_tkeep,
  input  logic        il_dn_tlast,
  input  logic [1:0]  il_dn_tuser,
  input  logic        il_dn_tvalid,
  output logic        il_dn_tready,

  // Sequence number
  output logic        seq_take,
  input  logic [15:0] seq_value,

  // Configuration shadow of this pair
  input  logic        cfg_loaded,
  input  logic        cfg_hsr,
  input  logic [47:0] cfg_node_addr,
  input  logic [15:0] cfg_class_map,
  input  logic [15:0] cfg_age_period,
  input  logic [4:0]  cfg_forget_age,
  input  logic [15:0] cfg_reboot_time,

  // Event pulses
  output logic        evt_rx_a,
  output logic        evt_rx_b,
  output logic        evt_err_a,
  output logic        evt_err_b,
  output logic        evt_dup,
  output logic        evt_drop,
  output logic        evt_up,
  output logic        evt_dn,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  assign a_rx_tready = '0;
  assign a_tx_tdata = '0;
  assign a_tx_tkeep = '0;
  assign a_tx_tlast = '0;
  assign a_tx_tuser = '0;
  assign a_tx_tvalid = '0;
  assign b_rx_tready = '0;
  assign b_tx_tdata = '0;
  assign b_tx_tkeep = '0;
  assign b_tx_tlast = '0;
  assign b_tx_tuser = '0;
  assign b_tx_tvalid = '0;
  assign il_up_tdata = '0;
  assign il_up_tkeep = '0;
  assign il_up_tlast = '0;
  assign il_up_tuser = '0;
  assign il_dn_tready = '0;
  assign seq_take = '0;
  assign evt_rx_a = '0;
  assign evt_rx_b = '0;
  assign evt_err_a = '0;
  assign evt_err_b = '0;
  assign evt_dup = '0;
  assign evt_drop = '0;
  assign evt_up = '0;
  assign evt_dn = '0;
  assign scan_out = '0;

endmodule
