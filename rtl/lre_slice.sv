// Pair slice: two receive parsers, the duplicate-discard engine, the frame
// queue, two transmit units and the interlink units of one A/B pair. Every
// port goes through a register next to its pin; the transmit and
// interlink-out units own their output registers. The stream inputs stay
// not ready until the table is cleared and the configuration is loaded.
module lre_slice #(
  parameter int WAYS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        seq_take,
  input  logic [15:0] seq_value,

  input  logic        cfg_loaded,
  input  logic        cfg_hsr,
  input  logic [47:0] cfg_node_addr,
  input  logic [15:0] cfg_class_map,
  input  logic [15:0] cfg_age_period,
  input  logic [4:0]  cfg_forget_age,
  input  logic [15:0] cfg_reboot_time,

  output logic        evt_rx_a,
  output logic        evt_rx_b,
  output logic        evt_err_a,
  output logic        evt_err_b,
  output logic        evt_dup,
  output logic        evt_drop,
  output logic        evt_up,
  output logic        evt_dn,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic        core_rst_n;
  logic        sram_rst_n;

  // Pin registers
  logic        a_rx_valid;
  logic [31:0] a_rx_data;
  logic [3:0]  a_rx_keep;
  logic        a_rx_last;
  logic        a_rx_user;
  logic        b_rx_valid;
  logic [31:0] b_rx_data;
  logic [3:0]  b_rx_keep;
  logic        b_rx_last;
  logic        b_rx_user;
  logic        dn_valid;
  logic [31:0] dn_data;
  logic [3:0]  dn_keep;
  logic        dn_last;
  logic [1:0]  dn_user;
  logic [15:0] seq_value_q;
  logic        loaded;
  logic        hsr;
  logic [47:0] node_addr;
  logic [15:0] class_map;
  logic [15:0] age_period;
  logic [4:0]  forget_age;
  logic [15:0] reboot_time;

  // Units
  logic        engine_ready;
  logic        core_ready;
  logic        a_room;
  logic        b_room;
  logic        dn_room;

  logic        a_qw_valid;
  logic        a_qw_ready;
  logic        a_qw_lost;
  logic [63:0] a_qw_data;
  logic        a_qw_last;
  logic [10:0] a_qw_length;
  logic        a_qw_good;
  logic [1:0]  a_qw_decision;
  logic [1:0]  a_qw_class;
  logic        a_qw_vlan;
  logic        a_qw_tag;
  logic        a_qw_trailer;
  logic        a_qw_hsr;
  logic        a_lk_valid;
  logic        a_lk_commit;
  logic [7:0]  a_lk_bucket;
  logic [39:0] a_lk_rem;
  logic [15:0] a_lk_seq;
  logic [1:0]  a_lk_class;
  logic        a_end_valid;
  logic        a_end_good;
  logic        a_evt_good;
  logic        a_evt_bad;

  logic        b_qw_valid;
  logic        b_qw_ready;
  logic        b_qw_lost;
  logic [63:0] b_qw_data;
  logic        b_qw_last;
  logic [10:0] b_qw_length;
  logic        b_qw_good;
  logic [1:0]  b_qw_decision;
  logic [1:0]  b_qw_class;
  logic        b_qw_vlan;
  logic        b_qw_tag;
  logic        b_qw_trailer;
  logic        b_qw_hsr;
  logic        b_lk_valid;
  logic        b_lk_commit;
  logic [7:0]  b_lk_bucket;
  logic [39:0] b_lk_rem;
  logic [15:0] b_lk_seq;
  logic [1:0]  b_lk_class;
  logic        b_end_valid;
  logic        b_end_good;
  logic        b_evt_good;
  logic        b_evt_bad;

  logic        dn_qw_valid;
  logic        dn_qw_ready;
  logic [63:0] dn_qw_data;
  logic        dn_qw_last;
  logic [1:0]  dn_qw_class;
  logic [10:0] dn_qw_length;
  logic        dn_qw_good;
  logic        dn_evt;

  logic        ins_valid;
  logic        ins_ready;
  logic [7:0]  ins_bucket;
  logic [39:0] ins_rem;
  logic [15:0] ins_seq;
  logic        ins_written;
  logic        vd_valid;
  logic        vd_port;
  logic [1:0]  vd_code;
  logic        dl_valid;
  logic        dl_port;
  logic        dl_deliver;
  logic        take;

  logic [63:0] rd_data;
  logic        rd_first;
  logic        rd_last;
  logic        rd_abort;
  logic [10:0] rd_length;
  logic        rd_length_known;
  logic        rd_good;
  logic        rd_interlink;
  logic        rd_hsr;
  logic [15:0] rd_seq;
  logic [1:0]  rd_class;
  logic        rd_vlan;
  logic        rd_tag;
  logic        rd_trailer;
  logic        txa_rd_valid;
  logic        txa_rd_head;
  logic        txa_rd_take;
  logic        txa_fast_start;
  logic        txa_idle;
  logic        txb_rd_valid;
  logic        txb_rd_head;
  logic        txb_rd_take;
  logic        txb_fast_start;
  logic        txb_idle;
  logic        up_rd_valid;
  logic        up_rd_take;
  logic        queue_dup;
  logic        queue_drop;
  logic        up_evt;

  lre_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .srst_n_out (sram_rst_n)
  );

  // ----------------------------------------------------------- pin registers

  // Stream words are captured every cycle; the valid bit marks an accepted one
  always_ff @(posedge clk) begin
    a_rx_data <= a_rx_tdata;
    a_rx_keep <= a_rx_tkeep;
    a_rx_last <= a_rx_tlast;
    a_rx_user <= a_rx_tuser;
    b_rx_data <= b_rx_tdata;
    b_rx_keep <= b_rx_tkeep;
    b_rx_last <= b_rx_tlast;
    b_rx_user <= b_rx_tuser;
    dn_data <= il_dn_tdata;
    dn_keep <= il_dn_tkeep;
    dn_last <= il_dn_tlast;
    dn_user <= il_dn_tuser;
    seq_value_q <= seq_value;
    hsr <= cfg_hsr;
    node_addr <= cfg_node_addr;
    class_map <= cfg_class_map;
    age_period <= cfg_age_period;
    forget_age <= cfg_forget_age;
    reboot_time <= cfg_reboot_time;
  end

  assign core_ready = engine_ready && loaded;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loaded <= 1'b0;
      a_rx_valid <= 1'b0;
      b_rx_valid <= 1'b0;
      dn_valid <= 1'b0;
      a_rx_tready <= 1'b0;
      b_rx_tready <= 1'b0;
      il_dn_tready <= 1'b0;
      seq_take <= 1'b0;
      evt_rx_a <= 1'b0;
      evt_rx_b <= 1'b0;
      evt_err_a <= 1'b0;
      evt_err_b <= 1'b0;
      evt_dup <= 1'b0;
      evt_drop <= 1'b0;
      evt_up <= 1'b0;
      evt_dn <= 1'b0;
    end else begin
      loaded <= cfg_loaded;
      a_rx_valid <= a_rx_tvalid && a_rx_tready;
      b_rx_valid <= b_rx_tvalid && b_rx_tready;
      dn_valid <= il_dn_tvalid && il_dn_tready;
      a_rx_tready <= core_ready && a_room;
      b_rx_tready <= core_ready && b_room;
      il_dn_tready <= core_ready && dn_room;
      seq_take <= take;
      evt_rx_a <= a_evt_good;
      evt_rx_b <= b_evt_good;
      evt_err_a <= a_evt_bad;
      evt_err_b <= b_evt_bad;
      evt_dup <= queue_dup;
      evt_drop <= queue_drop;
      evt_up <= up_evt;
      evt_dn <= dn_evt;
    end
  end

  // Scan chains are stitched in at layout
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------- receive

  lre_rx_parser #(
    .PORT_B (1'b0)
  ) u_rx_a (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_hsr       (hsr),
    .cfg_node_addr (node_addr),
    .cfg_class_map (class_map),
    .rx_valid      (a_rx_valid),
    .rx_data       (a_rx_data),
    .rx_keep       (a_rx_keep),
    .rx_last       (a_rx_last),
    .rx_user       (a_rx_user),
    .rx_room       (a_room),
    .qw_valid      (a_qw_valid),
    .qw_ready      (a_qw_ready),
    .qw_lost       (a_qw_lost),
    .qw_data       (a_qw_data),
    .qw_last       (a_qw_last),
    .qw_length     (a_qw_length),
    .qw_good       (a_qw_good),
    .qw_decision   (a_qw_decision),
    .qw_class      (a_qw_class),
    .qw_vlan       (a_qw_vlan),
    .qw_tag        (a_qw_tag),
    .qw_trailer    (a_qw_trailer),
    .qw_hsr        (a_qw_hsr),
    .lk_valid      (a_lk_valid),
    .lk_commit     (a_lk_commit),
    .lk_bucket     (a_lk_bucket),
    .lk_rem        (a_lk_rem),
    .lk_seq        (a_lk_seq),
    .lk_class      (a_lk_class),
    .end_valid     (a_end_valid),
    .end_good      (a_end_good),
    .evt_good      (a_evt_good),
    .evt_bad       (a_evt_bad)
  );

  lre_rx_parser #(
    .PORT_B (1'b1)
  ) u_rx_b (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_hsr       (hsr),
    .cfg_node_addr (node_addr),
    .cfg_class_map (class_map),
    .rx_valid      (b_rx_valid),
    .rx_data       (b_rx_data),
    .rx_keep       (b_rx_keep),
    .rx_last       (b_rx_last),
    .rx_user       (b_rx_user),
    .rx_room       (b_room),
    .qw_valid      (b_qw_valid),
    .qw_ready      (b_qw_ready),
    .qw_lost       (b_qw_lost),
    .qw_data       (b_qw_data),
    .qw_last       (b_qw_last),
    .qw_length     (b_qw_length),
    .qw_good       (b_qw_good),
    .qw_decision   (b_qw_decision),
    .qw_class      (b_qw_class),
    .qw_vlan       (b_qw_vlan),
    .qw_tag        (b_qw_tag),
    .qw_trailer    (b_qw_trailer),
    .qw_hsr        (b_qw_hsr),
    .lk_valid      (b_lk_valid),
    .lk_commit     (b_lk_commit),
    .lk_bucket     (b_lk_bucket),
    .lk_rem        (b_lk_rem),
    .lk_seq        (b_lk_seq),
    .lk_class      (b_lk_class),
    .end_valid     (b_end_valid),
    .end_good      (b_end_good),
    .evt_good      (b_evt_good),
    .evt_bad       (b_evt_bad)
  );

  lre_dd_engine #(
    .WAYS (WAYS)
  ) u_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .srst_n         (sram_rst_n),
    .test_mode      (test_mode),
    .cfg_age_period (age_period),
    .cfg_forget_age (forget_age),
    .a_lk_valid     (a_lk_valid),
    .a_lk_commit    (a_lk_commit),
    .a_lk_bucket    (a_lk_bucket),
    .a_lk_rem       (a_lk_rem),
    .a_lk_seq       (a_lk_seq),
    .a_end_valid    (a_end_valid),
    .a_end_good     (a_end_good),
    .b_lk_valid     (b_lk_valid),
    .b_lk_commit    (b_lk_commit),
    .b_lk_bucket    (b_lk_bucket),
    .b_lk_rem       (b_lk_rem),
    .b_lk_seq       (b_lk_seq),
    .b_end_valid    (b_end_valid),
    .b_end_good     (b_end_good),
    .ins_valid      (ins_valid),
    .ins_ready      (ins_ready),
    .ins_bucket     (ins_bucket),
    .ins_rem        (ins_rem),
    .ins_seq        (ins_seq),
    .ins_written    (ins_written),
    .vd_valid       (vd_valid),
    .vd_port        (vd_port),
    .vd_code        (vd_code),
    .dl_valid       (dl_valid),
    .dl_port        (dl_port),
    .dl_deliver     (dl_deliver),
    .ready          (engine_ready)
  );

  // ------------------------------------------------------------ interlink in

  lre_il_dn u_il_dn (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_ready      (core_ready),
    .cfg_reboot_time (reboot_time),
    .dn_valid        (dn_valid),
    .dn_data         (dn_data),
    .dn_keep         (dn_keep),
    .dn_last         (dn_last),
    .dn_user         (dn_user),
    .dn_room         (dn_room),
    .qw_valid        (dn_qw_valid),
    .qw_ready        (dn_qw_ready),
    .qw_data         (dn_qw_data),
    .qw_last         (dn_qw_last),
    .qw_class        (dn_qw_class),
    .qw_length       (dn_qw_length),
    .qw_good         (dn_qw_good),
    .evt_dn          (dn_evt)
  );

  // ------------------------------------------------------------------ queue

  lre_queue u_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .srst_n          (sram_rst_n),
    .cfg_hsr         (hsr),
    .a_qw_valid      (a_qw_valid),
    .a_qw_ready      (a_qw_ready),
    .a_qw_lost       (a_qw_lost),
    .a_qw_data       (a_qw_data),
    .a_qw_last       (a_qw_last),
    .a_qw_length     (a_qw_length),
    .a_qw_good       (a_qw_good),
    .a_qw_decision   (a_qw_decision),
    .a_qw_class      (a_qw_class),
    .a_qw_vlan       (a_qw_vlan),
    .a_qw_tag        (a_qw_tag),
    .a_qw_trailer    (a_qw_trailer),
    .a_qw_hsr        (a_qw_hsr),
    .a_lk_valid      (a_lk_valid),
    .a_lk_commit     (a_lk_commit),
    .a_lk_class      (a_lk_class),
    .b_qw_valid      (b_qw_valid),
    .b_qw_ready      (b_qw_ready),
    .b_qw_lost       (b_qw_lost),
    .b_qw_data       (b_qw_data),
    .b_qw_last       (b_qw_last),
    .b_qw_length     (b_qw_length),
    .b_qw_good       (b_qw_good),
    .b_qw_decision   (b_qw_decision),
    .b_qw_class      (b_qw_class),
    .b_qw_vlan       (b_qw_vlan),
    .b_qw_tag        (b_qw_tag),
    .b_qw_trailer    (b_qw_trailer),
    .b_qw_hsr        (b_qw_hsr),
    .b_lk_valid      (b_lk_valid),
    .b_lk_commit     (b_lk_commit),
    .b_lk_class      (b_lk_class),
    .dn_qw_valid     (dn_qw_valid),
    .dn_qw_ready     (dn_qw_ready),
    .dn_qw_data      (dn_qw_data),
    .dn_qw_last      (dn_qw_last),
    .dn_qw_class     (dn_qw_class),
    .dn_qw_length    (dn_qw_length),
    .dn_qw_good      (dn_qw_good),
    .vd_valid        (vd_valid),
    .vd_port         (vd_port),
    .vd_code         (vd_code),
    .dl_valid        (dl_valid),
    .dl_port         (dl_port),
    .dl_deliver      (dl_deliver),
    .ins_valid       (ins_valid),
    .ins_ready       (ins_ready),
    .ins_bucket      (ins_bucket),
    .ins_rem         (ins_rem),
    .ins_seq         (ins_seq),
    .ins_written     (ins_written),
    .seq_take        (take),
    .seq_value       (seq_value_q),
    .rd_data         (rd_data),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_abort        (rd_abort),
    .rd_length       (rd_length),
    .rd_length_known (rd_length_known),
    .rd_good         (rd_good),
    .rd_interlink    (rd_interlink),
    .rd_hsr          (rd_hsr),
    .rd_seq          (rd_seq),
    .rd_class        (rd_class),
    .rd_vlan         (rd_vlan),
    .rd_tag          (rd_tag),
    .rd_trailer      (rd_trailer),
    .txa_rd_valid    (txa_rd_valid),
    .txa_rd_head     (txa_rd_head),
    .txa_rd_take     (txa_rd_take),
    .txa_fast_start  (txa_fast_start),
    .txa_idle        (txa_idle),
    .txb_rd_valid    (txb_rd_valid),
    .txb_rd_head     (txb_rd_head),
    .txb_rd_take     (txb_rd_take),
    .txb_fast_start  (txb_fast_start),
    .txb_idle        (txb_idle),
    .up_rd_valid     (up_rd_valid),
    .up_rd_take      (up_rd_take),
    .evt_dup         (queue_dup),
    .evt_drop        (queue_drop)
  );

  // --------------------------------------------------------------- transmit

  lre_tx #(
    .PORT_B (1'b0)
  ) u_tx_a (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rd_valid        (txa_rd_valid),
    .rd_head         (txa_rd_head),
    .rd_data         (rd_data),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_abort        (rd_abort),
    .rd_length       (rd_length),
    .rd_length_known (rd_length_known),
    .rd_good         (rd_good),
    .rd_interlink    (rd_interlink),
    .rd_hsr          (rd_hsr),
    .rd_seq          (rd_seq),
    .rd_take         (txa_rd_take),
    .fast_start      (txa_fast_start),
    .idle            (txa_idle),
    .tx_tdata        (a_tx_tdata),
    .tx_tkeep        (a_tx_tkeep),
    .tx_tlast        (a_tx_tlast),
    .tx_tuser        (a_tx_tuser),
    .tx_tvalid       (a_tx_tvalid),
    .tx_tready       (a_tx_tready)
  );

  lre_tx #(
    .PORT_B (1'b1)
  ) u_tx_b (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rd_valid        (txb_rd_valid),
    .rd_head         (txb_rd_head),
    .rd_data         (rd_data),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_abort        (rd_abort),
    .rd_length       (rd_length),
    .rd_length_known (rd_length_known),
    .rd_good         (rd_good),
    .rd_interlink    (rd_interlink),
    .rd_hsr          (rd_hsr),
    .rd_seq          (rd_seq),
    .rd_take         (txb_rd_take),
    .fast_start      (txb_fast_start),
    .idle            (txb_idle),
    .tx_tdata        (b_tx_tdata),
    .tx_tkeep        (b_tx_tkeep),
    .tx_tlast        (b_tx_tlast),
    .tx_tuser        (b_tx_tuser),
    .tx_tvalid       (b_tx_tvalid),
    .tx_tready       (b_tx_tready)
  );

  // ----------------------------------------------------------- interlink out

  lre_il_up u_il_up (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rd_valid     (up_rd_valid),
    .rd_data      (rd_data),
    .rd_first     (rd_first),
    .rd_last      (rd_last),
    .rd_length    (rd_length),
    .rd_class     (rd_class),
    .rd_vlan      (rd_vlan),
    .rd_tag       (rd_tag),
    .rd_trailer   (rd_trailer),
    .rd_take      (up_rd_take),
    .il_up_tdata  (il_up_tdata),
    .il_up_tkeep  (il_up_tkeep),
    .il_up_tlast  (il_up_tlast),
    .il_up_tuser  (il_up_tuser),
    .il_up_tvalid (il_up_tvalid),
    .il_up_tready (il_up_tready),
    .evt_up       (up_evt)
  );

endmodule
