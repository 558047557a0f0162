// Port list of the transmit unit, one per ring port. PORT_B picks the LAN
// identifier written into a PRP trailer (0xA on A, 0xB on B).
module lre_tx #(
  parameter logic PORT_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Words from the queue (see the queue's rd_* ports)
  input  logic        rd_valid,
  input  logic        rd_head,
  input  logic [63:0] rd_data,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic        rd_abort,
  input  logic [10:0] rd_length,
  input  logic        rd_length_known,
  input  logic        rd_good,
  input  logic        rd_interlink,
  input  logic        rd_hsr,
  input  logic [15:0] rd_seq,
  output logic        rd_take,
  input  logic        fast_start,
  output logic        idle,         // nothing buffered or being sent

  // MAC transmit stream. The outputs are the slice's pin registers, and
  // tx_tready drives only their load enable.
  output logic [31:0] tx_tdata,
  output logic [3:0]  tx_tkeep,
  output logic        tx_tlast,
  output logic        tx_tuser,
  output logic        tx_tvalid,
  input  logic        tx_tready
);
