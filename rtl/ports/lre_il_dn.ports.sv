// Port list of the interlink-in unit.
module lre_il_dn (
  input  logic        clk,
  input  logic        rst_n,

  // Core ready (table cleared, configuration loaded). The reboot interval
  // of cfg_reboot_time x 4096 cycles starts when it first rises after reset.
  input  logic        core_ready,
  input  logic [15:0] cfg_reboot_time,

  // Interlink-in stream from the slice's pin registers, handled as the
  // receive parser's. dn_room stays low until the reboot interval is over.
  input  logic        dn_valid,
  input  logic [31:0] dn_data,
  input  logic [3:0]  dn_keep,
  input  logic        dn_last,
  input  logic [1:0]  dn_user,      // class, sampled with the first word
  output logic        dn_room,

  // Frame into the queue, laid out as the receive parser's. qw_class holds
  // for the whole frame; the end record is valid with qw_last.
  output logic        qw_valid,
  input  logic        qw_ready,
  output logic [63:0] qw_data,
  output logic        qw_last,
  output logic [1:0]  qw_class,
  output logic [10:0] qw_length,
  output logic        qw_good,      // FCS right

  // Frame accepted, one-cycle pulse at its last word
  output logic        evt_dn
);
