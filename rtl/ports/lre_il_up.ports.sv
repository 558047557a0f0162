// Port list of the interlink-out unit.
module lre_il_up (
  input  logic        clk,
  input  logic        rst_n,

  // Words from the queue (see the queue's rd_* ports)
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic [10:0] rd_length,
  input  logic [1:0]  rd_class,
  input  logic        rd_vlan,
  input  logic        rd_tag,
  input  logic        rd_trailer,
  output logic        rd_take,

  // Interlink-out stream to the top. The outputs are the slice's pin
  // registers, and il_up_tready drives only their load enable.
  output logic [31:0] il_up_tdata,
  output logic [3:0]  il_up_tkeep,
  output logic        il_up_tlast,
  output logic [1:0]  il_up_tuser,
  output logic        il_up_tvalid,
  input  logic        il_up_tready,

  // Frame sent, one-cycle pulse at its last word
  output logic        evt_up
);
