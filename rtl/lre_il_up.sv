// Interlink-out unit. It sends each delivered frame on il_up with the HSR
// tag or the PRP trailer cut out and a fresh FCS, or unchanged when plain.
// Output words come from a 16-byte window at an even byte offset, the tag
// skipped by moving the offset by 10, and are staged together with the FCS
// after their data bytes. The pins are fed from the staged word or a skid
// register, so il_up_tready only loads the pin registers. A frame starts once
// its buffer is full or holds its last word, so the stream keeps one word a
// cycle up to tlast.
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

  // The reader has at most DEPTH words out, and whenever the buffer holds
  // any, the head register holds one more, so the buffer needs one entry less
  localparam int DEPTH = UP_BUFFER_WORDS;
  localparam int ENTRIES = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(DEPTH);


  // Word buffer and its head register
  logic [63:0]           buffer_data [ENTRIES];
  logic [ENTRIES-1:0]    buffer_first;
  logic [ENTRIES-1:0]    buffer_last;
  logic [INDEX_BITS-1:0] buffer_read;
  logic [INDEX_BITS-1:0] buffer_write;
  logic [INDEX_BITS:0]   buffer_count;
  logic                  buffer_pop;
  logic                  head_load;
  logic                  next_valid;
  logic [63:0]           next_data;
  logic                  next_first;
  logic                  next_last;
  logic [INDEX_BITS:0]   held;
  logic [INDEX_BITS:0]   tails_held;
  logic                  pop;

  // Descriptor of the frame whose first word came in last
  logic [10:0] waiting_length;
  logic [1:0]  waiting_class;
  logic        waiting_cut;
  logic        waiting_tag;
  logic        waiting_vlan;

  // Window and frame
  logic [63:0] cur_data;
  logic        cur_valid;
  logic        cur_last;
  logic [1:0]  offset;
  logic        active;
  logic        draining;
  logic        tail_seen;
  logic [1:0]  frame_class;
  logic        frame_first;
  logic        skip_tag;
  logic [1:0]  tag_words;
  logic [11:0] data_left;
  logic [11:0] data_left_next;
  logic        frame_cut;
  logic [10:0] total_left_next;

  // Step
  logic        start;
  logic        load;
  logic        step;
  logic        skip;
  logic [3:0]  lane_byte [4];
  logic [3:0]  lane_data;
  logic [3:0]  lane_fcs;
  logic [3:0]  lane_keep;
  logic [7:0]  window [16];
  logic [31:0] data_word;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic        need_cur;
  logic        need_next;
  logic        available;
  logic        final_word;
  logic [4:0]  offset_next;
  logic        shift;

  // Staged word with the FCS after its data bytes
  logic        staged_valid;
  logic [31:0] staged_data;
  logic [31:0] staged_crc;
  logic [3:0]  staged_fcs;
  logic [1:0]  staged_fcs_base;
  logic [3:0]  staged_keep;
  logic        staged_last;
  logic [1:0]  staged_class;
  logic        staged_take;
  logic        staged_free;
  logic [31:0] fcs;
  logic [31:0] out_word;

  // Skid register behind the pins
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [3:0]  skid_keep;
  logic        skid_last;
  logic [1:0]  skid_class;
  logic        out_load;

  // ------------------------------------------------------------ word buffer

  // Every word passes the buffer, so its write enables do not wait for the step
  assign head_load = !next_valid || pop;
  assign buffer_pop = head_load && buffer_count != '0;
  assign rd_take = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_read <= '0;
      buffer_write <= '0;
      next_valid <= 1'b0;
      held <= '0;
      tails_held <= '0;
    end else begin
      buffer_count <= buffer_count + (INDEX_BITS+1)'(rd_valid) - (INDEX_BITS+1)'(buffer_pop);
      if (buffer_pop) begin
        buffer_read <= buffer_read == INDEX_BITS'(ENTRIES - 1) ? '0 : buffer_read + 1'b1;
      end
      if (rd_valid) begin
        buffer_write <= buffer_write == INDEX_BITS'(ENTRIES - 1) ? '0 : buffer_write + 1'b1;
      end
      if (head_load) begin
        next_valid <= buffer_count != '0;
      end
      held <= held + (INDEX_BITS+1)'(rd_valid) - (INDEX_BITS+1)'(pop);
      tails_held <= tails_held + (INDEX_BITS+1)'(rd_valid && rd_last) - (INDEX_BITS+1)'(pop && next_last);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      buffer_data[buffer_write] <= rd_data;
      buffer_first[buffer_write] <= rd_first;
      buffer_last[buffer_write] <= rd_last;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (buffer_pop && buffer_read == INDEX_BITS'(i)) begin
        next_data <= buffer_data[i];
        next_first <= buffer_first[i];
        next_last <= buffer_last[i];
      end
    end
    if (rd_valid && rd_first) begin
      waiting_length <= rd_length;
      waiting_class <= rd_class;
      waiting_cut <= rd_tag || rd_trailer;
      waiting_tag <= rd_tag;
      waiting_vlan <= rd_vlan;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_valid && buffer_count == (INDEX_BITS+1)'(ENTRIES) && !buffer_pop));
    end
  end

  // --------------------------------------------------------------- control

  assign start = !active && !draining && next_valid && next_first
              && (held[INDEX_BITS] || tails_held != '0);
  assign load = (active || draining) && !cur_valid && next_valid && !tail_seen;

  // --------------------------------------------------------------- lanes

  for (genvar b = 0; b < 8; b++) begin : g_window
    assign window[b] = cur_data[8*b +: 8];
    assign window[b + 8] = next_data[8*b +: 8];
  end

  // Bytes left in the frame, counted from the next word: data_left goes negative
  // on the words that hold only FCS bytes. The lane masks of the next word are
  // registers, which keeps the compares off the step. Bytes in all, FCS
  // included, are 4 more than data_left when a tag or trailer is cut, and the
  // same otherwise.
  assign data_left_next = start ? 12'(waiting_cut ? waiting_length - 11'd10 : waiting_length)
                                : data_left - 12'd4;
  assign total_left_next = start ? (waiting_cut ? waiting_length - 11'd6 : waiting_length)
                                 : (frame_cut ? 11'(data_left) : 11'(data_left_next));

  always_ff @(posedge clk) begin
    if (start || step) begin
      data_left <= data_left_next;
      for (int i = 0; i < 4; i++) begin
        lane_data[i] <= $signed(data_left_next) > $signed(12'(i));
        lane_keep[i] <= total_left_next > 11'(i);
      end
      final_word <= total_left_next <= 11'd4;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_byte[i] = {1'b0, offset, 1'b0} + 4'(i);
      lane_fcs[i] = !lane_data[i] && lane_keep[i];
      data_word[8*i +: 8] = window[lane_byte[i]];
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

  // FCS after the data lanes of the word being staged
  assign crc_base = frame_first ? CRC_INIT : staged_crc;

  always_comb begin
    case (lane_data)
      4'b0000: crc_next = crc_base;
      4'b0001: crc_next = crc_apply(CRC_BYTES_1, crc_base, data_word);
      4'b0011: crc_next = crc_apply(CRC_BYTES_2, crc_base, data_word);
      4'b0111: crc_next = crc_apply(CRC_BYTES_3, crc_base, data_word);
      default: crc_next = crc_apply(CRC_BYTES_4, crc_base, data_word);
    endcase
  end

  assign available = (!need_cur || cur_valid) && (!need_next || next_valid);
  assign staged_take = staged_valid && !skid_valid;
  assign staged_free = !staged_valid || staged_take;
  assign step = active && staged_free && available;

  // Four source bytes a word, ten across the tag
  assign skip = skip_tag && tag_words == 2'd0;
  assign offset_next = {2'b0, offset, 1'b0} + (skip ? 5'd10 : 5'd4);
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
    end else begin
      if (start) begin
        active <= 1'b1;
        cur_valid <= 1'b1;
        tail_seen <= 1'b0;
      end else if (step && final_word) begin
        // A word loaded in this cycle is dropped with the rest of the frame
        active <= 1'b0;
        draining <= !tail_seen && !(cur_valid && cur_last) && !(load && next_last);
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
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cur_data <= next_data;
      cur_last <= next_last;
    end
    if (start) begin
      offset <= 2'd0;
      frame_first <= 1'b1;
      skip_tag <= waiting_tag;
      frame_cut <= waiting_cut;
      tag_words <= waiting_vlan ? 2'd3 : 2'd2;
      frame_class <= waiting_class;
    end
    if (step) begin
      offset <= offset_next[2:1];
      frame_first <= 1'b0;
      if (skip) begin
        skip_tag <= 1'b0;
      end
      if (tag_words != 2'd0) begin
        tag_words <= tag_words - 2'd1;
      end
      staged_data <= data_word;
      staged_crc <= crc_next;
      staged_fcs <= lane_fcs;
      staged_fcs_base <= data_left[1:0];
      staged_keep <= lane_keep;
      staged_last <= final_word;
      staged_class <= frame_class;
    end
  end

  // ---------------------------------------------------------------- output

  assign fcs = ~staged_crc;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      out_word[8*i +: 8] = staged_fcs[i] ? fcs[8 * 2'(2'(i) - staged_fcs_base) +: 8] : staged_data[8*i +: 8];
    end
  end

  // The staged word goes to the pins when they are free, else to the skid
  // register, which the pins empty first
  assign out_load = !il_up_tvalid || il_up_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      il_up_tvalid <= 1'b0;
      il_up_tlast <= 1'b0;
      skid_valid <= 1'b0;
      evt_up <= 1'b0;
    end else begin
      evt_up <= il_up_tvalid && il_up_tready && il_up_tlast;
      if (out_load) begin
        il_up_tvalid <= skid_valid || staged_take;
      end
      if (out_load && skid_valid) begin
        il_up_tlast <= skid_last;
      end else if (out_load && staged_take) begin
        il_up_tlast <= staged_last;
      end
      skid_valid <= !out_load && (skid_valid || staged_take);
    end
  end

  always_ff @(posedge clk) begin
    if (staged_take) begin
      skid_data <= out_word;
      skid_keep <= staged_keep;
      skid_last <= staged_last;
      skid_class <= staged_class;
    end
    if (out_load && skid_valid) begin
      il_up_tdata <= skid_data;
      il_up_tkeep <= skid_keep;
      il_up_tuser <= skid_class;
    end else if (out_load && staged_take) begin
      il_up_tdata <= out_word;
      il_up_tkeep <= staged_keep;
      il_up_tuser <= staged_class;
    end
  end

endmodule
