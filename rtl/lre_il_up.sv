// Interlink-out unit. It sends each delivered frame on il_up with the HSR
// tag or the PRP trailer cut out and a fresh FCS, or unchanged when plain.
// Output words come from a 16-byte window at an even byte offset, the tag
// skipped by moving the offset by 10, and pass a staged register where
// their FCS lanes are filled in. A frame starts once its buffer is full or
// holds its last word, so the stream keeps one word a cycle up to tlast.
module lre_il_up (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic [31:0] il_up_tdata,
  output logic [3:0]  il_up_tkeep,
  output logic        il_up_tlast,
  output logic [1:0]  il_up_tuser,
  output logic        il_up_tvalid,
  input  logic        il_up_tready,

  output logic        evt_up
);

  import lre_pkg::*;

  localparam int DEPTH = UP_BUFFER_WORDS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // Word buffer
  logic [63:0]           buffer_data [DEPTH];
  logic [DEPTH-1:0]      buffer_first;
  logic [DEPTH-1:0]      buffer_last;
  logic [INDEX_BITS-1:0] buffer_read;
  logic [INDEX_BITS-1:0] buffer_write;
  logic [INDEX_BITS:0]   buffer_count;
  logic                  next_valid;
  logic [63:0]           next_data;
  logic                  pop;
  logic                  last_buffered;

  // Descriptor of the frame whose first word came in last
  logic [10:0] waiting_length;
  logic [1:0]  waiting_class;
  logic        waiting_cut;
  logic        waiting_tag;
  logic [10:0] waiting_tag_at;

  // Window and frame
  logic [63:0] cur_data;
  logic        cur_valid;
  logic        cur_last;
  logic [1:0]  offset;
  logic        active;
  logic        draining;
  logic        tail_seen;
  logic [1:0]  frame_class;
  logic        skip_tag;
  logic [10:0] tag_at;
  logic [10:0] position;
  logic [10:0] data_end;
  logic [10:0] total;
  logic [31:0] crc;

  // Step
  logic        start;
  logic        load;
  logic        out_free;
  logic        step;
  logic [10:0] lane_position [4];
  logic [3:0]  lane_byte [4];
  logic [3:0]  lane_data;
  logic [3:0]  lane_fcs;
  logic [3:0]  lane_keep;
  logic [7:0]  window [16];
  logic [31:0] data_word;
  logic [31:0] crc_next;
  logic [31:0] fcs;
  logic [31:0] out_word;
  logic        need_cur;
  logic        need_next;
  logic        available;
  logic        final_word;
  logic [4:0]  offset_next;
  logic        shift;
  logic [1:0]  fcs_index [4];

  // Staged word
  logic        staged_valid;
  logic [31:0] staged_data;
  logic [3:0]  staged_data_keep;
  logic [3:0]  staged_fcs;
  logic [1:0]  staged_fcs_index [4];
  logic [3:0]  staged_keep;
  logic        staged_last;
  logic        staged_first;
  logic [1:0]  staged_class;
  logic        staged_take;
  logic        staged_free;
  logic [31:0] crc_base;

  // ------------------------------------------------------------ word buffer

  assign next_valid = buffer_count != '0;
  assign next_data = buffer_data[buffer_read];
  assign rd_take = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_read <= '0;
      buffer_write <= '0;
    end else begin
      buffer_count <= buffer_count + (INDEX_BITS+1)'(rd_valid) - (INDEX_BITS+1)'(pop);
      if (pop) begin
        buffer_read <= buffer_read + 1'b1;
      end
      if (rd_valid) begin
        buffer_write <= buffer_write + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      buffer_data[buffer_write] <= rd_data;
      buffer_first[buffer_write] <= rd_first;
      buffer_last[buffer_write] <= rd_last;
    end
    if (rd_valid && rd_first) begin
      waiting_length <= rd_length;
      waiting_class <= rd_class;
      waiting_cut <= rd_tag || rd_trailer;
      waiting_tag <= rd_tag;
      waiting_tag_at <= rd_vlan ? 11'd16 : 11'd12;
    end
  end

  // The frame's last word is in the buffer
  always_comb begin
    last_buffered = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (INDEX_BITS'(k) - buffer_read < buffer_count[INDEX_BITS-1:0] || buffer_count[INDEX_BITS]) begin
        last_buffered = last_buffered || buffer_last[k];
      end
    end
  end

  // --------------------------------------------------------------- control

  assign out_free = !il_up_tvalid || il_up_tready;
  assign start = !active && !draining && next_valid && buffer_first[buffer_read]
              && (buffer_count[INDEX_BITS] || last_buffered);
  assign load = (active || draining) && !cur_valid && next_valid && !tail_seen;

  // --------------------------------------------------------------- lanes

  for (genvar b = 0; b < 8; b++) begin : g_window
    assign window[b] = cur_data[8*b +: 8];
    assign window[b + 8] = next_data[8*b +: 8];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_position[i] = position + 11'(i);
      lane_byte[i] = {1'b0, offset, 1'b0} + 4'(i);
      lane_data[i] = lane_position[i] < data_end;
      lane_fcs[i] = !lane_data[i] && lane_position[i] < total;
      lane_keep[i] = lane_position[i] < total;
      data_word[8*i +: 8] = window[lane_byte[i]];
    end
  end

  // FCS over the staged word's data lanes
  assign crc_base = staged_first ? CRC_INIT : crc;
  assign crc_next = crc32_word(crc_base, staged_data, staged_data_keep);
  assign fcs = ~crc_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fcs_index[i] = 2'(lane_position[i] - data_end);
      out_word[8*i +: 8] = staged_fcs[i] ? fcs[8 * staged_fcs_index[i] +: 8] : staged_data[8*i +: 8];
    end
  end

  always_comb begin
    need_cur = 1'b0;
    need_next = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (lane_data[i] && !lane_byte[i][3]) begin
        need_cur = 1'b1;
      end
      if (lane_data[i] && lane_byte[i][3]) begin
        need_next = 1'b1;
      end
    end
  end

  assign available = (!need_cur || cur_valid) && (!need_next || next_valid);
  assign staged_take = out_free && staged_valid;
  assign staged_free = !staged_valid || staged_take;
  assign step = active && staged_free && available;
  assign final_word = lane_position[3] >= total - 11'd1;

  // Four source bytes a word, ten across the tag
  assign offset_next = {2'b0, offset, 1'b0} + ((skip_tag && position + 11'd4 == tag_at) ? 5'd10 : 5'd4);
  assign shift = step && !final_word && offset_next >= 5'd8;
  assign pop = start || load || (shift && next_valid && !cur_last);

  // ------------------------------------------------------------ registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      draining <= 1'b0;
      tail_seen <= 1'b0;
      cur_valid <= 1'b0;
      staged_valid <= 1'b0;
      il_up_tvalid <= 1'b0;
      evt_up <= 1'b0;
    end else begin
      evt_up <= il_up_tvalid && il_up_tready && il_up_tlast;
      if (start) begin
        active <= 1'b1;
        cur_valid <= 1'b1;
        tail_seen <= 1'b0;
      end else if (step && final_word) begin
        active <= 1'b0;
        draining <= !tail_seen && !(cur_valid && cur_last);
        cur_valid <= 1'b0;
      end else if (shift) begin
        cur_valid <= next_valid && !cur_last;
        tail_seen <= cur_last;
      end else if (load) begin
        cur_valid <= 1'b1;
      end else if (draining && cur_valid) begin
        cur_valid <= 1'b0;
        draining <= !cur_last;
      end
      if (step) begin
        staged_valid <= 1'b1;
      end else if (staged_take) begin
        staged_valid <= 1'b0;
      end
      if (staged_take) begin
        il_up_tvalid <= 1'b1;
      end else if (il_up_tready) begin
        il_up_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || load || (shift && next_valid && !cur_last)) begin
      cur_data <= next_data;
      cur_last <= buffer_last[buffer_read];
    end
    if (start) begin
      offset <= 2'd0;
      position <= 11'd0;
      skip_tag <= waiting_tag;
      tag_at <= waiting_tag_at;
      data_end <= waiting_cut ? waiting_length - 11'd10 : waiting_length;
      total <= waiting_cut ? waiting_length - 11'd6 : waiting_length;
      frame_class <= waiting_class;
    end
    if (step) begin
      offset <= offset_next[2:1];
      position <= position + 11'd4;
      staged_data <= data_word;
      staged_data_keep <= lane_data;
      staged_fcs <= lane_fcs;
      staged_fcs_index <= fcs_index;
      staged_keep <= lane_keep;
      staged_last <= final_word;
      staged_first <= position == 11'd0;
      staged_class <= frame_class;
    end
    if (staged_take) begin
      crc <= crc_next;
      il_up_tdata <= out_word;
      il_up_tuser <= staged_class;
      il_up_tkeep <= staged_keep;
      il_up_tlast <= staged_last;
    end
  end

endmodule
