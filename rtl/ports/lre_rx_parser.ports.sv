// Port list of the receive parser, one per ring port. PORT_B picks the LAN
// identifier that a PRP trailer must carry (0xA on A, 0xB on B).
module lre_rx_parser #(
  parameter logic PORT_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration shadow, registered at the slice pins. cfg_hsr is sampled
  // with the first word of each frame and held for the frame.
  input  logic        cfg_hsr,
  input  logic [47:0] cfg_node_addr,
  input  logic [15:0] cfg_class_map,

  // Receive stream from the slice's pin registers. rx_valid marks a word
  // that the pin accepted in the previous cycle; it cannot be held back. The
  // slice registers rx_room, ANDed with the core's ready, into rx_tready, so
  // rx_room may be high only while the parser can still take two words.
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_keep,
  input  logic        rx_last,
  input  logic        rx_user,
  output logic        rx_room,

  // Frame into the queue through a register buffer of at most two queue
  // words. Queue word k holds frame bytes 8k to 8k+7, byte 8k in bits 7:0;
  // the last word holds 1 to 8 bytes and the rest is don't care. The end
  // record (qw_length to qw_trailer) is valid with qw_last. qw_lost is valid
  // with qw_ready: the queue had no page for the word, so the frame is lost
  // from that word on and ends as bad.
  output logic        qw_valid,
  input  logic        qw_ready,
  input  logic        qw_lost,
  output logic [63:0] qw_data,
  output logic        qw_last,
  output logic [10:0] qw_length,    // bytes including the FCS, saturating
  output logic        qw_good,      // length, FCS and tuser all fine
  output logic [1:0]  qw_decision,  // uplink: 0 drop, 1 deliver, 2 HSR engine, 3 PRP engine
  output logic [1:0]  qw_class,
  output logic        qw_vlan,      // VLAN tag at bytes 12 to 15
  output logic        qw_tag,       // HSR tag after the addresses or the VLAN tag
  output logic        qw_trailer,   // PRP trailer before the FCS

  // Requests to the engine (and the queue). HSR: lk_valid is high in the
  // cycle after the pin accepted the word that completes the tag, driven
  // from registers only, so the request counts as registered at that edge.
  // PRP: lk_valid with lk_commit in the cycle after the last queue word of a
  // good frame with trailer was taken without qw_lost. end_valid comes after
  // the last queue word of a frame with an HSR lookup was taken; end_good is
  // low when the frame was bad or lost. The lk_* values are valid with
  // lk_valid only.
  output logic        lk_valid,
  output logic        lk_commit,
  output logic [7:0]  lk_bucket,
  output logic [39:0] lk_rem,
  output logic [15:0] lk_seq,
  output logic [1:0]  lk_class,
  output logic        end_valid,
  output logic        end_good,

  // Frame ends for the statistics, one-cycle pulses
  output logic        evt_good,
  output logic        evt_bad
);
