// Kilnor-LRE core: four pair slices, the uplink and the register file
module lre_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Ring ports of pair 0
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

  // Ring ports of pair 1
  input  logic [31:0]  p1_a_rx_tdata,
  input  logic [3:0]   p1_a_rx_tkeep,
  input  logic         p1_a_rx_tlast,
  input  logic         p1_a_rx_tuser,
  input  logic         p1_a_rx_tvalid,
  output logic         p1_a_rx_tready,
  output logic [31:0]  p1_a_tx_tdata,
  output logic [3:0]   p1_a_tx_tkeep,
  output logic         p1_a_tx_tlast,
  output logic         p1_a_tx_tuser,
  output logic         p1_a_tx_tvalid,
  input  logic         p1_a_tx_tready,
  input  logic [31:0]  p1_b_rx_tdata,
  input  logic [3:0]   p1_b_rx_tkeep,
  input  logic         p1_b_rx_tlast,
  input  logic         p1_b_rx_tuser,
  input  logic         p1_b_rx_tvalid,
  output logic         p1_b_rx_tready,
  output logic [31:0]  p1_b_tx_tdata,
  output logic [3:0]   p1_b_tx_tkeep,
  output logic         p1_b_tx_tlast,
  output logic         p1_b_tx_tuser,
  output logic         p1_b_tx_tvalid,
  input  logic         p1_b_tx_tready,

  // Ring ports of pair 2
  input  logic [31:0]  p2_a_rx_tdata,
  input  logic [3:0]   p2_a_rx_tkeep,
  input  logic         p2_a_rx_tlast,
  input  logic         p2_a_rx_tuser,
  input  logic         p2_a_rx_tvalid,
  output logic         p2_a_rx_tready,
  output logic [31:0]  p2_a_tx_tdata,
  output logic [3:0]   p2_a_tx_tkeep,
  output logic         p2_a_tx_tlast,
  output logic         p2_a_tx_tuser,
  output logic         p2_a_tx_tvalid,
  input  logic         p2_a_tx_tready,
  input  logic [31:0]  p2_b_rx_tdata,
  input  logic [3:0]   p2_b_rx_tkeep,
  input  logic         p2_b_rx_tlast,
  input  logic         p2_b_rx_tuser,
  input  logic         p2_b_rx_tvalid,
  output logic         p2_b_rx_tready,
  output logic [31:0]  p2_b_tx_tdata,
  output logic [3:0]   p2_b_tx_tkeep,
  output logic         p2_b_tx_tlast,
  output logic         p2_b_tx_tuser,
  output logic         p2_b_tx_tvalid,
  input  logic         p2_b_tx_tready,

  // Ring ports of pair 3
  input  logic [31:0]  p3_a_rx_tdata,
  input  logic [3:0]   p3_a_rx_tkeep,
  input  logic         p3_a_rx_tlast,
  input  logic         p3_a_rx_tuser,
  input  logic         p3_a_rx_tvalid,
  output logic         p3_a_rx_tready,
  output logic [31:0]  p3_a_tx_tdata,
  output logic [3:0]   p3_a_tx_tkeep,
  output logic         p3_a_tx_tlast,
  output logic         p3_a_tx_tuser,
  output logic         p3_a_tx_tvalid,
  input  logic         p3_a_tx_tready,
  input  logic [31:0]  p3_b_rx_tdata,
  input  logic [3:0]   p3_b_rx_tkeep,
  input  logic         p3_b_rx_tlast,
  input  logic         p3_b_rx_tuser,
  input  logic         p3_b_rx_tvalid,
  output logic         p3_b_rx_tready,
  output logic [31:0]  p3_b_tx_tdata,
  output logic [3:0]   p3_b_tx_tkeep,
  output logic         p3_b_tx_tlast,
  output logic         p3_b_tx_tuser,
  output logic         p3_b_tx_tvalid,
  input  logic         p3_b_tx_tready,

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

  // Scan, chains 3:0 of the top and 4 + 8p + c of slice p. The top chains
  // are stitched at layout, so scan_in[3:0] has no load in the RTL.
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  logic core_rst_n;

  // Slice side of the top
  logic [3:0][31:0] il_up_tdata;
  logic [3:0][3:0]  il_up_tkeep;
  logic [3:0]       il_up_tlast;
  logic [3:0][1:0]  il_up_tuser;
  logic [3:0]       il_up_tvalid;
  logic [3:0]       il_up_tready;
  logic [3:0][31:0] il_dn_tdata;
  logic [3:0][3:0]  il_dn_tkeep;
  logic [3:0]       il_dn_tlast;
  logic [3:0][1:0]  il_dn_tuser;
  logic [3:0]       il_dn_tvalid;
  logic [3:0]       il_dn_tready;
  logic [3:0]       seq_take;
  logic [3:0][15:0] seq_value;
  logic             cfg_loaded;
  logic [3:0]       cfg_hsr;
  logic [3:0][47:0] cfg_node_addr;
  logic [3:0][15:0] cfg_class_map;
  logic [3:0][15:0] cfg_age_period;
  logic [3:0][4:0]  cfg_forget_age;
  logic [3:0][15:0] cfg_reboot_time;
  logic [3:0][7:0]  event_pulse;

  // Between the core units and the register file
  logic [3:0]            seq_load;
  logic [15:0]           seq_load_value;
  logic [3:0][7:0][31:0] count;
  logic [3:0]            reg_hsr;
  logic [3:0][47:0]      reg_node_addr;
  logic [3:0][15:0]      reg_class_map;
  logic [3:0][15:0]      reg_age_period;
  logic [3:0][4:0]       reg_forget_age;
  logic [3:0][15:0]      reg_reboot_time;
  logic [3:0]            reg_seq_armed;
  logic [3:0][15:0]      reg_seq_value;
  logic [3:0]            seq_disarm;
  logic [3:0]            commit;
  logic [3:0]            snapshot;
  logic [3:0]            commit_busy;
  logic [3:0]            snapshot_busy;
  logic                  core_configured;
  logic [3:0][7:0][31:0] snap_count;
  logic [3:0][15:0]      snap_seq;

  // Core reset of the top units. Each slice synchronizes rst_n itself, and
  // the SRAM copy of the reset has no use here. hresetn is released on an
  // hclk edge by the system and is used directly.
  /* verilator lint_off PINCONNECTEMPTY */
  lre_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .srst_n_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Pair slices
  lre_slice u_slice0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_rx_tdata      (p0_a_rx_tdata),
    .a_rx_tkeep      (p0_a_rx_tkeep),
    .a_rx_tlast      (p0_a_rx_tlast),
    .a_rx_tuser      (p0_a_rx_tuser),
    .a_rx_tvalid     (p0_a_rx_tvalid),
    .a_rx_tready     (p0_a_rx_tready),
    .a_tx_tdata      (p0_a_tx_tdata),
    .a_tx_tkeep      (p0_a_tx_tkeep),
    .a_tx_tlast      (p0_a_tx_tlast),
    .a_tx_tuser      (p0_a_tx_tuser),
    .a_tx_tvalid     (p0_a_tx_tvalid),
    .a_tx_tready     (p0_a_tx_tready),
    .b_rx_tdata      (p0_b_rx_tdata),
    .b_rx_tkeep      (p0_b_rx_tkeep),
    .b_rx_tlast      (p0_b_rx_tlast),
    .b_rx_tuser      (p0_b_rx_tuser),
    .b_rx_tvalid     (p0_b_rx_tvalid),
    .b_rx_tready     (p0_b_rx_tready),
    .b_tx_tdata      (p0_b_tx_tdata),
    .b_tx_tkeep      (p0_b_tx_tkeep),
    .b_tx_tlast      (p0_b_tx_tlast),
    .b_tx_tuser      (p0_b_tx_tuser),
    .b_tx_tvalid     (p0_b_tx_tvalid),
    .b_tx_tready     (p0_b_tx_tready),
    .il_up_tdata     (il_up_tdata[0]),
    .il_up_tkeep     (il_up_tkeep[0]),
    .il_up_tlast     (il_up_tlast[0]),
    .il_up_tuser     (il_up_tuser[0]),
    .il_up_tvalid    (il_up_tvalid[0]),
    .il_up_tready    (il_up_tready[0]),
    .il_dn_tdata     (il_dn_tdata[0]),
    .il_dn_tkeep     (il_dn_tkeep[0]),
    .il_dn_tlast     (il_dn_tlast[0]),
    .il_dn_tuser     (il_dn_tuser[0]),
    .il_dn_tvalid    (il_dn_tvalid[0]),
    .il_dn_tready    (il_dn_tready[0]),
    .seq_take        (seq_take[0]),
    .seq_value       (seq_value[0]),
    .cfg_loaded      (cfg_loaded),
    .cfg_hsr         (cfg_hsr[0]),
    .cfg_node_addr   (cfg_node_addr[0]),
    .cfg_class_map   (cfg_class_map[0]),
    .cfg_age_period  (cfg_age_period[0]),
    .cfg_forget_age  (cfg_forget_age[0]),
    .cfg_reboot_time (cfg_reboot_time[0]),
    .evt_rx_a        (event_pulse[0][0]),
    .evt_rx_b        (event_pulse[0][1]),
    .evt_err_a       (event_pulse[0][2]),
    .evt_err_b       (event_pulse[0][3]),
    .evt_dup         (event_pulse[0][4]),
    .evt_drop        (event_pulse[0][5]),
    .evt_up          (event_pulse[0][6]),
    .evt_dn          (event_pulse[0][7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:4]),
    .scan_out        (scan_out[11:4])
  );

  lre_slice u_slice1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_rx_tdata      (p1_a_rx_tdata),
    .a_rx_tkeep      (p1_a_rx_tkeep),
    .a_rx_tlast      (p1_a_rx_tlast),
    .a_rx_tuser      (p1_a_rx_tuser),
    .a_rx_tvalid     (p1_a_rx_tvalid),
    .a_rx_tready     (p1_a_rx_tready),
    .a_tx_tdata      (p1_a_tx_tdata),
    .a_tx_tkeep      (p1_a_tx_tkeep),
    .a_tx_tlast      (p1_a_tx_tlast),
    .a_tx_tuser      (p1_a_tx_tuser),
    .a_tx_tvalid     (p1_a_tx_tvalid),
    .a_tx_tready     (p1_a_tx_tready),
    .b_rx_tdata      (p1_b_rx_tdata),
    .b_rx_tkeep      (p1_b_rx_tkeep),
    .b_rx_tlast      (p1_b_rx_tlast),
    .b_rx_tuser      (p1_b_rx_tuser),
    .b_rx_tvalid     (p1_b_rx_tvalid),
    .b_rx_tready     (p1_b_rx_tready),
    .b_tx_tdata      (p1_b_tx_tdata),
    .b_tx_tkeep      (p1_b_tx_tkeep),
    .b_tx_tlast      (p1_b_tx_tlast),
    .b_tx_tuser      (p1_b_tx_tuser),
    .b_tx_tvalid     (p1_b_tx_tvalid),
    .b_tx_tready     (p1_b_tx_tready),
    .il_up_tdata     (il_up_tdata[1]),
    .il_up_tkeep     (il_up_tkeep[1]),
    .il_up_tlast     (il_up_tlast[1]),
    .il_up_tuser     (il_up_tuser[1]),
    .il_up_tvalid    (il_up_tvalid[1]),
    .il_up_tready    (il_up_tready[1]),
    .il_dn_tdata     (il_dn_tdata[1]),
    .il_dn_tkeep     (il_dn_tkeep[1]),
    .il_dn_tlast     (il_dn_tlast[1]),
    .il_dn_tuser     (il_dn_tuser[1]),
    .il_dn_tvalid    (il_dn_tvalid[1]),
    .il_dn_tready    (il_dn_tready[1]),
    .seq_take        (seq_take[1]),
    .seq_value       (seq_value[1]),
    .cfg_loaded      (cfg_loaded),
    .cfg_hsr         (cfg_hsr[1]),
    .cfg_node_addr   (cfg_node_addr[1]),
    .cfg_class_map   (cfg_class_map[1]),
    .cfg_age_period  (cfg_age_period[1]),
    .cfg_forget_age  (cfg_forget_age[1]),
    .cfg_reboot_time (cfg_reboot_time[1]),
    .evt_rx_a        (event_pulse[1][0]),
    .evt_rx_b        (event_pulse[1][1]),
    .evt_err_a       (event_pulse[1][2]),
    .evt_err_b       (event_pulse[1][3]),
    .evt_dup         (event_pulse[1][4]),
    .evt_drop        (event_pulse[1][5]),
    .evt_up          (event_pulse[1][6]),
    .evt_dn          (event_pulse[1][7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:12]),
    .scan_out        (scan_out[19:12])
  );

  lre_slice u_slice2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_rx_tdata      (p2_a_rx_tdata),
    .a_rx_tkeep      (p2_a_rx_tkeep),
    .a_rx_tlast      (p2_a_rx_tlast),
    .a_rx_tuser      (p2_a_rx_tuser),
    .a_rx_tvalid     (p2_a_rx_tvalid),
    .a_rx_tready     (p2_a_rx_tready),
    .a_tx_tdata      (p2_a_tx_tdata),
    .a_tx_tkeep      (p2_a_tx_tkeep),
    .a_tx_tlast      (p2_a_tx_tlast),
    .a_tx_tuser      (p2_a_tx_tuser),
    .a_tx_tvalid     (p2_a_tx_tvalid),
    .a_tx_tready     (p2_a_tx_tready),
    .b_rx_tdata      (p2_b_rx_tdata),
    .b_rx_tkeep      (p2_b_rx_tkeep),
    .b_rx_tlast      (p2_b_rx_tlast),
    .b_rx_tuser      (p2_b_rx_tuser),
    .b_rx_tvalid     (p2_b_rx_tvalid),
    .b_rx_tready     (p2_b_rx_tready),
    .b_tx_tdata      (p2_b_tx_tdata),
    .b_tx_tkeep      (p2_b_tx_tkeep),
    .b_tx_tlast      (p2_b_tx_tlast),
    .b_tx_tuser      (p2_b_tx_tuser),
    .b_tx_tvalid     (p2_b_tx_tvalid),
    .b_tx_tready     (p2_b_tx_tready),
    .il_up_tdata     (il_up_tdata[2]),
    .il_up_tkeep     (il_up_tkeep[2]),
    .il_up_tlast     (il_up_tlast[2]),
    .il_up_tuser     (il_up_tuser[2]),
    .il_up_tvalid    (il_up_tvalid[2]),
    .il_up_tready    (il_up_tready[2]),
    .il_dn_tdata     (il_dn_tdata[2]),
    .il_dn_tkeep     (il_dn_tkeep[2]),
    .il_dn_tlast     (il_dn_tlast[2]),
    .il_dn_tuser     (il_dn_tuser[2]),
    .il_dn_tvalid    (il_dn_tvalid[2]),
    .il_dn_tready    (il_dn_tready[2]),
    .seq_take        (seq_take[2]),
    .seq_value       (seq_value[2]),
    .cfg_loaded      (cfg_loaded),
    .cfg_hsr         (cfg_hsr[2]),
    .cfg_node_addr   (cfg_node_addr[2]),
    .cfg_class_map   (cfg_class_map[2]),
    .cfg_age_period  (cfg_age_period[2]),
    .cfg_forget_age  (cfg_forget_age[2]),
    .cfg_reboot_time (cfg_reboot_time[2]),
    .evt_rx_a        (event_pulse[2][0]),
    .evt_rx_b        (event_pulse[2][1]),
    .evt_err_a       (event_pulse[2][2]),
    .evt_err_b       (event_pulse[2][3]),
    .evt_dup         (event_pulse[2][4]),
    .evt_drop        (event_pulse[2][5]),
    .evt_up          (event_pulse[2][6]),
    .evt_dn          (event_pulse[2][7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:20]),
    .scan_out        (scan_out[27:20])
  );

  lre_slice u_slice3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_rx_tdata      (p3_a_rx_tdata),
    .a_rx_tkeep      (p3_a_rx_tkeep),
    .a_rx_tlast      (p3_a_rx_tlast),
    .a_rx_tuser      (p3_a_rx_tuser),
    .a_rx_tvalid     (p3_a_rx_tvalid),
    .a_rx_tready     (p3_a_rx_tready),
    .a_tx_tdata      (p3_a_tx_tdata),
    .a_tx_tkeep      (p3_a_tx_tkeep),
    .a_tx_tlast      (p3_a_tx_tlast),
    .a_tx_tuser      (p3_a_tx_tuser),
    .a_tx_tvalid     (p3_a_tx_tvalid),
    .a_tx_tready     (p3_a_tx_tready),
    .b_rx_tdata      (p3_b_rx_tdata),
    .b_rx_tkeep      (p3_b_rx_tkeep),
    .b_rx_tlast      (p3_b_rx_tlast),
    .b_rx_tuser      (p3_b_rx_tuser),
    .b_rx_tvalid     (p3_b_rx_tvalid),
    .b_rx_tready     (p3_b_rx_tready),
    .b_tx_tdata      (p3_b_tx_tdata),
    .b_tx_tkeep      (p3_b_tx_tkeep),
    .b_tx_tlast      (p3_b_tx_tlast),
    .b_tx_tuser      (p3_b_tx_tuser),
    .b_tx_tvalid     (p3_b_tx_tvalid),
    .b_tx_tready     (p3_b_tx_tready),
    .il_up_tdata     (il_up_tdata[3]),
    .il_up_tkeep     (il_up_tkeep[3]),
    .il_up_tlast     (il_up_tlast[3]),
    .il_up_tuser     (il_up_tuser[3]),
    .il_up_tvalid    (il_up_tvalid[3]),
    .il_up_tready    (il_up_tready[3]),
    .il_dn_tdata     (il_dn_tdata[3]),
    .il_dn_tkeep     (il_dn_tkeep[3]),
    .il_dn_tlast     (il_dn_tlast[3]),
    .il_dn_tuser     (il_dn_tuser[3]),
    .il_dn_tvalid    (il_dn_tvalid[3]),
    .il_dn_tready    (il_dn_tready[3]),
    .seq_take        (seq_take[3]),
    .seq_value       (seq_value[3]),
    .cfg_loaded      (cfg_loaded),
    .cfg_hsr         (cfg_hsr[3]),
    .cfg_node_addr   (cfg_node_addr[3]),
    .cfg_class_map   (cfg_class_map[3]),
    .cfg_age_period  (cfg_age_period[3]),
    .cfg_forget_age  (cfg_forget_age[3]),
    .cfg_reboot_time (cfg_reboot_time[3]),
    .evt_rx_a        (event_pulse[3][0]),
    .evt_rx_b        (event_pulse[3][1]),
    .evt_err_a       (event_pulse[3][2]),
    .evt_err_b       (event_pulse[3][3]),
    .evt_dup         (event_pulse[3][4]),
    .evt_drop        (event_pulse[3][5]),
    .evt_up          (event_pulse[3][6]),
    .evt_dn          (event_pulse[3][7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[35:28]),
    .scan_out        (scan_out[35:28])
  );

  // Top chains, stitched at layout
  assign scan_out[3:0] = 4'd0;

  // Uplink
  lre_uplink_arb u_uplink_arb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .il_up_tdata  (il_up_tdata),
    .il_up_tkeep  (il_up_tkeep),
    .il_up_tlast  (il_up_tlast),
    .il_up_tuser  (il_up_tuser),
    .il_up_tvalid (il_up_tvalid),
    .il_up_tready (il_up_tready),
    .il_dn_tdata  (il_dn_tdata),
    .il_dn_tkeep  (il_dn_tkeep),
    .il_dn_tlast  (il_dn_tlast),
    .il_dn_tuser  (il_dn_tuser),
    .il_dn_tvalid (il_dn_tvalid),
    .il_dn_tready (il_dn_tready),
    .up_rx_tdata  (up_rx_tdata),
    .up_rx_tkeep  (up_rx_tkeep),
    .up_rx_tlast  (up_rx_tlast),
    .up_rx_tdest  (up_rx_tdest),
    .up_rx_tuser  (up_rx_tuser),
    .up_rx_tvalid (up_rx_tvalid),
    .up_rx_tready (up_rx_tready),
    .up_tx_tdata  (up_tx_tdata),
    .up_tx_tkeep  (up_tx_tkeep),
    .up_tx_tlast  (up_tx_tlast),
    .up_tx_tid    (up_tx_tid),
    .up_tx_tuser  (up_tx_tuser),
    .up_tx_tvalid (up_tx_tvalid),
    .up_tx_tready (up_tx_tready)
  );

  // Sequence counters and statistics
  lre_seq_counters u_seq_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .seq_take       (seq_take),
    .seq_value      (seq_value),
    .seq_load       (seq_load),
    .seq_load_value (seq_load_value)
  );

  lre_stats u_stats (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .event_pulse (event_pulse),
    .count       (count)
  );

  // Register file
  lre_regfile u_regfile (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .reg_hsr         (reg_hsr),
    .reg_node_addr   (reg_node_addr),
    .reg_class_map   (reg_class_map),
    .reg_age_period  (reg_age_period),
    .reg_forget_age  (reg_forget_age),
    .reg_reboot_time (reg_reboot_time),
    .reg_seq_armed   (reg_seq_armed),
    .reg_seq_value   (reg_seq_value),
    .seq_disarm      (seq_disarm),
    .commit          (commit),
    .snapshot        (snapshot),
    .commit_busy     (commit_busy),
    .snapshot_busy   (snapshot_busy),
    .core_configured (core_configured),
    .snap_count      (snap_count),
    .snap_seq        (snap_seq)
  );

  // Crossings
  lre_cdc_config u_cdc_config (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .commit          (commit),
    .reg_hsr         (reg_hsr),
    .reg_node_addr   (reg_node_addr),
    .reg_class_map   (reg_class_map),
    .reg_age_period  (reg_age_period),
    .reg_forget_age  (reg_forget_age),
    .reg_reboot_time (reg_reboot_time),
    .reg_seq_armed   (reg_seq_armed),
    .reg_seq_value   (reg_seq_value),
    .seq_disarm      (seq_disarm),
    .commit_busy     (commit_busy),
    .core_configured (core_configured),
    .cfg_loaded      (cfg_loaded),
    .cfg_hsr         (cfg_hsr),
    .cfg_node_addr   (cfg_node_addr),
    .cfg_class_map   (cfg_class_map),
    .cfg_age_period  (cfg_age_period),
    .cfg_forget_age  (cfg_forget_age),
    .cfg_reboot_time (cfg_reboot_time),
    .seq_load        (seq_load),
    .seq_load_value  (seq_load_value)
  );

  lre_cdc_stats u_cdc_stats (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .snapshot      (snapshot),
    .snapshot_busy (snapshot_busy),
    .snap_count    (snap_count),
    .snap_seq      (snap_seq),
    .count         (count),
    .seq_value     (seq_value)
  );

endmodule
