// Interlink-out behind the credit of its queue reader, for the equivalence check
module lre_il_up_env (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_offer,
  input  logic [63:0] rd_data,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic [10:0] rd_length,
  input  logic [1:0]  rd_class,
  input  logic        rd_vlan,
  input  logic        rd_tag,
  input  logic        rd_trailer,
  output logic        rd_valid,
  output logic        rd_take,

  output logic [31:0] il_up_tdata,
  output logic [3:0]  il_up_tkeep,
  output logic        il_up_tlast,
  output logic [1:0]  il_up_tuser,
  output logic        il_up_tvalid,
  input  logic        il_up_tready,

  output logic        evt_up
);

  import lre_pkg::*;

  logic [4:0] words_out;

  // The reader sends a word only while fewer than UP_BUFFER_WORDS are out
  assign rd_valid = rd_offer && words_out < 5'(UP_BUFFER_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_out <= 5'd0;
    end else begin
      words_out <= words_out + 5'(rd_valid) - 5'(rd_take);
    end
  end

  lre_il_up u_il_up (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_first     (rd_first),
    .rd_last      (rd_last),
    .rd_length    (rd_length),
    .rd_class     (rd_class),
    .rd_vlan      (rd_vlan),
    .rd_tag       (rd_tag),
    .rd_trailer   (rd_trailer),
    .rd_take      (rd_take),
    .il_up_tdata  (il_up_tdata),
    .il_up_tkeep  (il_up_tkeep),
    .il_up_tlast  (il_up_tlast),
    .il_up_tuser  (il_up_tuser),
    .il_up_tvalid (il_up_tvalid),
    .il_up_tready (il_up_tready),
    .evt_up       (evt_up)
  );

endmodule
