// Receive parser behind the slice's pin registers, for the equivalence check
module lre_rx_parser_env #(
  parameter logic PORT_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        cfg_hsr,
  input  logic [47:0] cfg_node_addr,
  input  logic [15:0] cfg_class_map,
  input  logic        rx_tvalid,
  output logic        rx_tready,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_keep,
  input  logic        rx_last,
  input  logic        rx_user,
  output logic        qw_valid,
  input  logic        qw_ready,
  input  logic        qw_lost,
  output logic [63:0] qw_data,
  output logic        qw_last,
  output logic [10:0] qw_length,
  output logic        qw_good,
  output logic [1:0]  qw_decision,
  output logic [1:0]  qw_class,
  output logic        qw_vlan,
  output logic        qw_tag,
  output logic        qw_trailer,
  output logic        lk_valid,
  output logic        lk_commit,
  output logic [7:0]  lk_bucket,
  output logic [39:0] lk_rem,
  output logic [15:0] lk_seq,
  output logic [1:0]  lk_class,
  output logic        end_valid,
  output logic        end_good,
  output logic        evt_good,
  output logic        evt_bad
);

  logic rx_valid;
  logic room;

  // A word reaches the parser two edges after rx_room, as in the slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_tready <= 1'b0;
    end else begin
      rx_valid <= rx_tvalid && rx_tready;
      rx_tready <= core_ready && room;
    end
  end

  lre_rx_parser #(
    .PORT_B (PORT_B)
  ) u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_hsr       (cfg_hsr),
    .cfg_node_addr (cfg_node_addr),
    .cfg_class_map (cfg_class_map),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_keep       (rx_keep),
    .rx_last       (rx_last),
    .rx_user       (rx_user),
    .rx_room       (room),
    .qw_valid      (qw_valid),
    .qw_ready      (qw_ready),
    .qw_lost       (qw_lost),
    .qw_data       (qw_data),
    .qw_last       (qw_last),
    .qw_length     (qw_length),
    .qw_good       (qw_good),
    .qw_decision   (qw_decision),
    .qw_class      (qw_class),
    .qw_vlan       (qw_vlan),
    .qw_tag        (qw_tag),
    .qw_trailer    (qw_trailer),
    .lk_valid      (lk_valid),
    .lk_commit     (lk_commit),
    .lk_bucket     (lk_bucket),
    .lk_rem        (lk_rem),
    .lk_seq        (lk_seq),
    .lk_class      (lk_class),
    .end_valid     (end_valid),
    .end_good      (end_good),
    .evt_good      (evt_good),
    .evt_bad       (evt_bad)
  );

endmodule
