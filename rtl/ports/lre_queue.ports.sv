// Port list of the frame queue. Its three writers are receive A, receive B
// and interlink-in; its three readers are transmit A, transmit B and
// interlink-out.
module lre_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,       // gates the SRAM enable
  input  logic        cfg_hsr,

  // Receive A writer, the parser's qw_* ports
  input  logic        a_qw_valid,
  output logic        a_qw_ready,
  output logic        a_qw_lost,
  input  logic [63:0] a_qw_data,
  input  logic        a_qw_last,
  input  logic [10:0] a_qw_length,
  input  logic        a_qw_good,
  input  logic [1:0]  a_qw_decision,
  input  logic [1:0]  a_qw_class,
  input  logic        a_qw_vlan,
  input  logic        a_qw_tag,
  input  logic        a_qw_trailer,

  // Lookups of port A, as the engine sees them
  input  logic        a_lk_valid,
  input  logic        a_lk_commit,
  input  logic [1:0]  a_lk_class,

  // Receive B writer and lookups, as A
  input  logic        b_qw_valid,
  output logic        b_qw_ready,
  output logic        b_qw_lost,
  input  logic [63:0] b_qw_data,
  input  logic        b_qw_last,
  input  logic [10:0] b_qw_length,
  input  logic        b_qw_good,
  input  logic [1:0]  b_qw_decision,
  input  logic [1:0]  b_qw_class,
  input  logic        b_qw_vlan,
  input  logic        b_qw_tag,
  input  logic        b_qw_trailer,
  input  logic        b_lk_valid,
  input  logic        b_lk_commit,
  input  logic [1:0]  b_lk_class,

  // Interlink-in writer
  input  logic        dn_qw_valid,
  output logic        dn_qw_ready,
  input  logic [63:0] dn_qw_data,
  input  logic        dn_qw_last,
  input  logic [1:0]  dn_qw_class,
  input  logic [10:0] dn_qw_length,
  input  logic        dn_qw_good,

  // Verdicts and delivery decisions of the engine
  input  logic        vd_valid,
  input  logic        vd_port,
  input  logic [1:0]  vd_code,
  input  logic        dl_valid,
  input  logic        dl_port,
  input  logic        dl_deliver,

  // Interlink scheduler: table insert (HSR) and sequence number. seq_take
  // feeds the pin register; seq_value comes from the pin register.
  output logic        ins_valid,
  input  logic        ins_ready,
  output logic [7:0]  ins_bucket,
  output logic [39:0] ins_rem,
  output logic [15:0] ins_seq,
  output logic        seq_take,
  input  logic [15:0] seq_value,

  // Read word, shared by the three readers. The descriptor fields are valid
  // with rd_first. rd_length and rd_good are valid where rd_length_known is
  // set, which it always is on the last word and on a word that holds FCS
  // bytes. rd_abort carries no data: the frame ends here as bad.
  output logic [63:0] rd_data,
  output logic        rd_first,
  output logic        rd_last,
  output logic        rd_abort,
  output logic [10:0] rd_length,
  output logic        rd_length_known,
  output logic        rd_good,
  output logic        rd_interlink,  // interlink frame, to be tagged or trailed
  output logic        rd_hsr,        // mode of an interlink frame, from its pick
  output logic [15:0] rd_seq,
  output logic [1:0]  rd_class,
  output logic        rd_vlan,
  output logic        rd_tag,
  output logic        rd_trailer,

  // Transmit A: the read word is for it (rd_head: for its head register,
  // word 0 with rd_first, word 1 without).
  // rd_take returns one place of its word buffer. fast_start starts the
  // pass-through frame in the head register in the cycle after its
  // verdict, which needs the unit idle.
  output logic        txa_rd_valid,
  output logic        txa_rd_head,
  input  logic        txa_rd_take,
  output logic        txa_fast_start,
  input  logic        txa_idle,

  // Transmit B, as A
  output logic        txb_rd_valid,
  output logic        txb_rd_head,
  input  logic        txb_rd_take,
  output logic        txb_fast_start,
  input  logic        txb_idle,

  // Interlink-out
  output logic        up_rd_valid,
  input  logic        up_rd_take,

  // Events, one-cycle pulses
  output logic        evt_dup,
  output logic        evt_drop
);
