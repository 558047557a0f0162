// Transmit unit of one ring port. Pass-through frames leave as received;
// interlink frames get the HSR tag or the PRP trailer and a fresh FCS.
// Output words come from a 16-byte window at an even byte offset, so a
// 6-byte insertion only moves the offset, and each word passes a staged
// register where its FCS lanes are filled in. A pass-through frame starts
// from the head register in the cycle after its verdict.
module lre_tx #(
  parameter logic PORT_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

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
  output logic        idle,

  output logic [31:0] tx_tdata,
  output logic [3:0]  tx_tkeep,
  output logic        tx_tlast,
  output logic        tx_tuser,
  output logic        tx_tvalid,
  input  logic        tx_tready
);

  import lre_pkg::*;

  localparam logic [3:0]  LAN = PORT_B ? 4'hB : 4'hA;
  localparam logic [10:0] NEVER = 11'h7ff;

  // Word buffer, two queue words
  logic [63:0] buffer_data [2];
  logic        buffer_first [2];
  logic        buffer_last [2];
  logic        buffer_abort [2];
  logic        buffer_known [2];
  logic [10:0] buffer_length [2];
  logic        buffer_good [2];
  logic        buffer_interlink [2];
  logic        buffer_hsr [2];
  logic [15:0] buffer_seq [2];
  logic [1:0]  buffer_count;
  logic        buffer_read;
  logic        buffer_write;
  logic        next_valid;
  logic [63:0] next_data;
  logic        next_abort;
  logic        pop;

  logic [63:0] head_data;
  logic [63:0] head_next;
  logic        direct;

  // Window and frame
  logic [63:0] cur_data;
  logic        cur_valid;
  logic        cur_last;
  logic        cur_abort;
  logic [1:0]  offset;
  logic        active;
  logic        draining;
  logic        tail_seen;
  logic        interlink;
  logic        hsr;
  logic [15:0] seq;
  logic        good;
  logic        known;
  logic [10:0] length;
  logic        vlan;
  logic [10:0] position;
  logic [11:0] to_insert;
  logic [11:0] to_insert_end;
  logic [11:0] to_data_end;
  logic [11:0] to_insert_d;
  logic [11:0] to_insert_end_d;
  logic [11:0] to_data_end_d;
  logic        far_insert;
  logic        far_insert_end;
  logic        far_data_end;
  logic [31:0] crc;
  logic [10:0] remaining;

  // Step
  logic        start;
  logic        skip;
  logic        load;
  logic        out_free;
  logic        step;
  logic        vlan_now;
  logic [11:0] to_insert_now;
  logic [11:0] bounds_insert;
  logic [11:0] bounds_insert_end;
  logic [11:0] bounds_data_end;
  logic [11:0] bounds_position;
  logic [3:0]  lane_source;
  logic [3:0]  lane_insert;
  logic [3:0]  lane_fcs;
  logic [3:0]  lane_keep;
  logic [7:0]  window [16];
  logic [7:0]  lane_window [4];
  logic [3:0]  lane_byte [4];
  logic [7:0]  insert_byte [6];
  logic [11:0] lsdu;
  logic [31:0] data_word;
  logic [3:0]  data_keep;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic [31:0] fcs;
  logic [31:0] out_word;
  logic [1:0]  fcs_index [4];

  // Staged word between the lane plan and the output register; its FCS
  // lanes are filled in on the way out
  logic        staged_valid;
  logic [31:0] staged_data;
  logic [3:0]  staged_data_keep;
  logic [3:0]  staged_fcs;
  logic [1:0]  staged_fcs_index [4];
  logic [3:0]  staged_keep;
  logic        staged_last;
  logic        staged_user;
  logic        staged_first;
  logic        staged_take;
  logic        staged_free;
  logic        marker_abort;
  logic        starve;
  logic        need_cur;
  logic        need_next;
  logic        available;
  logic        final_word;
  logic [3:0]  advance;
  logic [3:0]  offset_next;
  logic        shift;
  logic        bounds_load;
  logic [10:0] bounds_length;
  logic        bounds_good;
  logic [10:0] bounds_total;

  // Byte i of the word comes before a bound that is distance ahead of it;
  // far is a register copy of distance >= 4
  function automatic logic ahead(input logic negative, input logic far, input logic [1:0] low,
                                 input logic [1:0] lane);
    return far || (!negative && low > lane);
  endfunction

  function automatic logic beyond_word(input logic [11:2] distance);
    return !distance[11] && distance[10:2] != 9'd0;
  endfunction

  // ------------------------------------------------------------ word buffer

  // A word that arrives for an empty window goes straight into it
  assign direct = rd_valid && active && !cur_valid && !next_valid && !tail_seen;
  assign buffer_write = (rd_valid && !direct) || fast_start;
  assign next_valid = buffer_count != 2'd0;
  assign next_data = buffer_data[buffer_read];
  assign next_abort = buffer_abort[buffer_read];
  assign rd_take = pop || direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_read <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(buffer_write) - 2'(pop);
      if (pop) begin
        buffer_read <= !buffer_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    // The fast start puts head word 1 into the empty buffer
    if (buffer_write) begin
      buffer_data[buffer_read ^ buffer_count[0]] <= fast_start ? head_next : rd_data;
      buffer_first[buffer_read ^ buffer_count[0]] <= rd_first && !fast_start;
      buffer_last[buffer_read ^ buffer_count[0]] <= rd_last && !fast_start;
      buffer_abort[buffer_read ^ buffer_count[0]] <= rd_abort && !fast_start;
      buffer_known[buffer_read ^ buffer_count[0]] <= rd_length_known && !fast_start;
      buffer_length[buffer_read ^ buffer_count[0]] <= rd_length;
      buffer_good[buffer_read ^ buffer_count[0]] <= rd_good;
      buffer_interlink[buffer_read ^ buffer_count[0]] <= rd_interlink;
      buffer_hsr[buffer_read ^ buffer_count[0]] <= rd_hsr;
      buffer_seq[buffer_read ^ buffer_count[0]] <= rd_seq;
    end
    if (rd_head && rd_first) begin
      head_data <= rd_data;
    end
    if (rd_head && !rd_first) begin
      head_next <= rd_data;
    end
  end

  // --------------------------------------------------------------- control

  assign idle = !active && !draining && !tx_tvalid && !staged_valid && !next_valid;
  assign out_free = !tx_tvalid || tx_tready;

  // A frame starts from the buffer; an aborted frame that never started is skipped
  assign start = !active && !draining && next_valid && buffer_first[buffer_read] && !fast_start;
  assign skip = start && next_abort;

  // Refill of an empty window, and the drain after a frame's last word,
  // never past the frame's last queue word
  assign load = (active || draining) && !cur_valid && next_valid && !tail_seen;

  // Lengths arrive with the words; the frame bounds follow the first that has one
  always_comb begin
    bounds_load = 1'b0;
    bounds_length = direct ? rd_length : buffer_length[buffer_read];
    bounds_good = direct ? rd_good : buffer_good[buffer_read];
    if (start && buffer_known[buffer_read]) begin
      bounds_load = 1'b1;
    end
    if ((load || (shift && next_valid && !cur_last)) && active && !known && buffer_known[buffer_read]) begin
      bounds_load = 1'b1;
    end
    if (direct && !known && rd_length_known) begin
      bounds_load = 1'b1;
    end
  end

  // Bounds of a frame once its length is known: pass-through frames end at
  // their length, HSR frames get the tag at 12 and PRP frames the trailer
  // at the FCS, both followed by a new FCS
  always_comb begin
    bounds_position = start ? 12'd0 : 12'(position) + (step ? 12'd4 : 12'd0);
    if (start ? !buffer_interlink[buffer_read] : !interlink) begin
      bounds_total = bounds_length;
      bounds_insert = 12'(bounds_length);
      bounds_insert_end = 12'(bounds_length);
      bounds_data_end = 12'(bounds_length);
    end else if (start ? buffer_hsr[buffer_read] : hsr) begin
      bounds_total = bounds_length + 11'd6;
      bounds_insert = 12'd12;
      bounds_insert_end = 12'd18;
      bounds_data_end = 12'(bounds_length) + 12'd2;
    end else begin
      bounds_total = bounds_length + 11'd6;
      bounds_insert = 12'(bounds_length) - 12'd4;
      bounds_insert_end = 12'(bounds_length) + 12'd2;
      bounds_data_end = 12'(bounds_length) + 12'd2;
    end
  end

  // ------------------------------------------------------------ lane plan

  // HSR: the tag goes after byte 11, or after byte 15 behind a VLAN tag,
  // which is seen at output byte 8 where bytes 12 and 13 are in the window
  for (genvar b = 0; b < 8; b++) begin : g_window
    assign window[b] = cur_data[8*b +: 8];
    assign window[b + 8] = next_data[8*b +: 8];
  end

  // At output byte 8 the offset is 0, so bytes 12 and 13 are bytes 4 and 5
  assign vlan_now = cur_data[39:32] == ETHERTYPE_VLAN[15:8] && cur_data[47:40] == ETHERTYPE_VLAN[7:0];
  assign to_insert_now = (interlink && hsr && position == 11'd8) ? (vlan_now ? 12'd8 : 12'd4) : to_insert;

  // Lane i of the word is output byte position + i. The frame's bounds are
  // kept as distances from position, signed, so each lane test is small.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_byte[i] = {1'b0, offset, 1'b0} + 4'(i);
      lane_window[i] = window[lane_byte[i]];
      lane_insert[i] = !ahead(to_insert[11], far_insert, to_insert[1:0], 2'(i)) && ahead(to_insert_end[11], far_insert_end, to_insert_end[1:0], 2'(i));
      lane_source[i] = !lane_insert[i] && ahead(to_data_end[11], far_data_end, to_data_end[1:0], 2'(i));
      lane_keep[i] = remaining > 11'(i);
      lane_fcs[i] = !ahead(to_data_end[11], far_data_end, to_data_end[1:0], 2'(i)) && lane_keep[i];
    end
  end

  // Tag or trailer bytes, in wire order. Both LSDU sizes come to the
  // frame from the uplink less its addresses, FCS and VLAN tag, plus 6;
  // lsdu is a register, loaded with the length and again at the VLAN check.

  always_comb begin
    if (hsr) begin
      insert_byte[0] = ETHERTYPE_HSR[15:8];
      insert_byte[1] = ETHERTYPE_HSR[7:0];
      insert_byte[2] = {4'h0, lsdu[11:8]};
      insert_byte[3] = lsdu[7:0];
      insert_byte[4] = seq[15:8];
      insert_byte[5] = seq[7:0];
    end else begin
      insert_byte[0] = seq[15:8];
      insert_byte[1] = seq[7:0];
      insert_byte[2] = {LAN, lsdu[11:8]};
      insert_byte[3] = lsdu[7:0];
      insert_byte[4] = PRP_SUFFIX[15:8];
      insert_byte[5] = PRP_SUFFIX[7:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      data_word[8*i +: 8] = lane_insert[i] ? insert_byte[3'(3'(i) - to_insert[2:0])] : lane_window[i];
      data_keep[i] = ahead(to_data_end[11], far_data_end, to_data_end[1:0], 2'(i));
    end
  end

  // FCS of an interlink frame, over the staged word's data lanes
  assign crc_base = staged_first ? CRC_INIT : crc;
  assign crc_next = crc32_word(crc_base, staged_data, staged_data_keep);
  assign fcs = ~crc_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fcs_index[i] = 2'(i) - to_data_end[1:0];
      out_word[8*i +: 8] = staged_fcs[i] ? fcs[8 * staged_fcs_index[i] +: 8] : staged_data[8*i +: 8];
    end
  end

  // Window bytes that the word needs, from the current word or the next
  always_comb begin
    need_cur = 1'b0;
    need_next = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (lane_source[i] && !lane_byte[i][3]) begin
        need_cur = 1'b1;
      end
      if (lane_source[i] && lane_byte[i][3]) begin
        need_next = 1'b1;
      end
    end
  end

  assign available = (!need_cur || (cur_valid && !cur_abort)) && (!need_next || (next_valid && !next_abort));
  assign marker_abort = (need_cur && cur_valid && cur_abort) || (need_next && next_valid && next_abort);
  assign staged_take = out_free && staged_valid;
  assign staged_free = !staged_valid || staged_take;

  // The output must take a word now and none is staged: the frame ends at
  // once with tuser
  assign starve = active && tx_tvalid && !tx_tlast && tx_tready && !staged_valid;
  assign step = active && staged_free && !starve && (available || marker_abort);
  assign final_word = marker_abort || remaining <= 11'd4;

  // Source bytes consumed: four, except around an HSR tag, where the
  // offset moves by 2 over the word before the tag and stays at the tag
  always_comb begin
    advance = 4'd4;
    if (interlink && hsr && to_insert_now == 12'd4) begin
      advance = 4'd2;
    end
    if (interlink && hsr && to_insert == 12'd0 && position >= 11'd12) begin
      advance = 4'd0;
    end
  end

  assign offset_next = {1'b0, offset, 1'b0} + advance;
  assign shift = step && !final_word && offset_next >= 4'd8;
  assign pop = skip || (start && !skip) || load || (shift && next_valid && !cur_last);

  // ------------------------------------------------------------ registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      draining <= 1'b0;
      cur_valid <= 1'b0;
      staged_valid <= 1'b0;
      tx_tvalid <= 1'b0;
    end else begin
      if (fast_start || (start && !skip)) begin
        active <= 1'b1;
      end else if ((step && final_word) || starve) begin
        active <= 1'b0;
      end

      if ((step && final_word) || starve) begin
        draining <= !tail_seen && !(cur_valid && (cur_last || cur_abort));
      end else if (draining && cur_valid && (cur_last || cur_abort)) begin
        draining <= 1'b0;
      end

      // The fast start has used word 0; word 1 waits in the buffer
      if (fast_start) begin
        cur_valid <= 1'b0;
      end else if (start && !skip) begin
        cur_valid <= 1'b1;
      end else if ((step && final_word) || starve) begin
        cur_valid <= 1'b0;
      end else if (direct) begin
        cur_valid <= 1'b1;
      end else if (shift) begin
        cur_valid <= next_valid && !cur_last;
      end else if (load) begin
        cur_valid <= 1'b1;
      end else if (draining && cur_valid) begin
        cur_valid <= 1'b0;
      end

      if (fast_start || step) begin
        staged_valid <= 1'b1;
      end else if (staged_take) begin
        staged_valid <= 1'b0;
      end

      if (fast_start || starve || staged_take) begin
        tx_tvalid <= 1'b1;
      end else if (tx_tready) begin
        tx_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_seen <= 1'b0;
    end else if (fast_start || start) begin
      tail_seen <= 1'b0;
    end else if (shift && cur_last) begin
      tail_seen <= 1'b1;
    end
  end

  // Output register: word 0 of a fast start, an abort word, or the staged
  // word with its FCS lanes
  always_ff @(posedge clk) begin
    if (fast_start) begin
      tx_tdata <= head_data[31:0];
      tx_tkeep <= 4'hf;
      tx_tlast <= 1'b0;
      tx_tuser <= 1'b0;
    end else if (starve) begin
      tx_tdata <= 32'd0;
      tx_tkeep <= 4'hf;
      tx_tlast <= 1'b1;
      tx_tuser <= 1'b1;
    end else if (staged_take) begin
      tx_tdata <= out_word;
      tx_tkeep <= staged_keep;
      tx_tlast <= staged_last;
      tx_tuser <= staged_user;
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fast_start) begin
      staged_data <= head_data[63:32];
      staged_data_keep <= 4'hf;
      staged_fcs <= 4'h0;
      staged_keep <= 4'hf;
      staged_last <= 1'b0;
      staged_user <= 1'b0;
      staged_first <= 1'b0;
    end else if (step) begin
      staged_data <= available ? data_word : 32'd0;
      staged_data_keep <= data_keep;
      staged_fcs <= available ? lane_fcs : 4'h0;
      staged_fcs_index <= fcs_index;
      staged_keep <= available ? lane_keep : 4'hf;
      staged_last <= final_word;
      staged_user <= final_word && (!available || !good);
      staged_first <= position == 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fast_start) begin
      offset <= 2'd0;
      position <= 11'd8;
      interlink <= 1'b0;
      hsr <= 1'b0;
      known <= 1'b0;
      good <= 1'b1;
      remaining <= NEVER - 11'd8;
    end else begin
      if (direct) begin
        cur_data <= rd_data;
        cur_last <= rd_last;
        cur_abort <= rd_abort;
      end else if (start || load || (shift && next_valid && !cur_last)) begin
        cur_data <= next_data;
        cur_last <= buffer_last[buffer_read];
        cur_abort <= next_abort;
      end
      if (start) begin
        offset <= 2'd0;
        position <= 11'd0;
        interlink <= buffer_interlink[buffer_read];
        hsr <= buffer_hsr[buffer_read];
        seq <= buffer_seq[buffer_read];
        known <= 1'b0;
        good <= 1'b1;
        vlan <= 1'b0;
        remaining <= NEVER;
      end
      if (step) begin
        offset <= offset_next[2:1];
        position <= position + 11'd4;
        remaining <= remaining - 11'd4;
        if (position == 11'd8) begin
          vlan <= vlan_now;
          lsdu <= 12'(length) - 12'd12 - {9'd0, vlan_now, 2'd0};
        end
      end

      // Frame bounds once the length is known
      if (bounds_load) begin
        known <= 1'b1;
        length <= bounds_length;
        good <= bounds_good;
        lsdu <= 12'(bounds_length) - 12'd12 - {9'd0, (step && position == 11'd8) ? vlan_now : vlan, 2'd0};
        remaining <= bounds_total - bounds_position[10:0];
      end
    end
  end

  // Distances to the frame's bounds
  always_comb begin
    to_insert_d = to_insert;
    to_insert_end_d = to_insert_end;
    to_data_end_d = to_data_end;
    if (fast_start || start) begin
      to_insert_d = {1'b0, NEVER};
      to_insert_end_d = {1'b0, NEVER};
      to_data_end_d = {1'b0, NEVER};
    end
    if (step && !fast_start) begin
      to_insert_d = to_insert - 12'd4;
      to_insert_end_d = to_insert_end - 12'd4;
      to_data_end_d = to_data_end - 12'd4;
      if (interlink && hsr && position == 11'd8) begin
        to_insert_d = to_insert_now - 12'd4;
        to_insert_end_d = to_insert_now + 12'd2;
      end
    end
    if (bounds_load && !fast_start) begin
      to_insert_d = bounds_insert - bounds_position;
      to_insert_end_d = bounds_insert_end - bounds_position;
      to_data_end_d = bounds_data_end - bounds_position;
    end
  end

  // The far flags are computed from the next distances
  always_ff @(posedge clk) begin
    to_insert <= to_insert_d;
    to_insert_end <= to_insert_end_d;
    to_data_end <= to_data_end_d;
    far_insert <= beyond_word(to_insert_d[11:2]);
    far_insert_end <= beyond_word(to_insert_end_d[11:2]);
    far_data_end <= beyond_word(to_data_end_d[11:2]);
  end

endmodule
