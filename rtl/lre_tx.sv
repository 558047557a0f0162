// Transmit unit of one ring port. Pass-through frames leave as received,
// interlink frames get the HSR tag or the PRP trailer and a fresh FCS. Each
// output word is cut from two buffered queue words and passes a CRC stage
// that fills in the FCS lanes, but a pass-through frame can also start from
// the head register in the cycle of its verdict. A skid register behind the
// output register lets tx_tready drive nothing but those two.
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
  localparam logic [11:0] NEVER = 12'h7ff;

  // Byte lane of a word lies before a bound that is a signed distance
  // ahead of the word
  function automatic logic ahead(input logic [11:0] distance, input logic [1:0] lane);
    return !distance[11] && (distance[10:2] != 9'd0 || distance[1:0] > lane);
  endfunction

  // The frame ends within the word
  function automatic logic within_word(input logic [11:0] distance);
    return distance[11] || distance[10:0] <= 11'd4;
  endfunction

  // Word buffer, which is also the window: entry 0 is the word being cut,
  // entry 1 the one after it
  logic [63:0] entry_data [2];
  logic        entry_first [2];
  logic        entry_last [2];
  logic        entry_abort [2];
  logic        entry_known [2];
  logic [10:0] entry_length [2];
  logic        entry_good [2];
  logic        entry_interlink [2];
  logic        entry_hsr [2];
  logic [15:0] entry_seq [2];
  logic [1:0]  count;
  logic        push;
  logic        push_second;
  logic        pop;
  logic        have_cur;
  logic        have_next;

  // Head register: words 0 and 1 of the other port's latest frame
  logic [63:0] head_data;
  logic [63:0] head_next;
  logic        head_next_valid;
  logic        second_arrives;
  logic        want_second;

  // Frame
  logic        active;
  logic        draining;
  logic        tail_seen;
  logic        frame_tag;
  logic [1:0]  offset;
  logic [8:0]  word_index;
  logic        interlink;
  logic        hsr;
  logic [15:0] seq;
  logic        good;
  logic        vlan;

  // Bounds of an interlink frame
  logic        known;
  logic        pending;
  logic [11:0] capture_position;
  logic [11:0] lsdu;
  logic        bounded;
  logic        trailer_bound;
  logic [11:0] to_trailer;
  logic [11:0] to_data;
  logic [11:0] to_total;
  logic [11:0] to_trailer_step;
  logic [11:0] to_data_step;
  logic [11:0] to_total_step;
  logic        tag_first_step;
  logic        tag_second_step;
  logic [3:0]  data_step;
  logic [3:0]  insert_step;
  logic [3:0]  keep_step;
  logic [2:0]  index_step;
  logic [3:0]  data_bound;
  logic [3:0]  insert_bound;
  logic [3:0]  keep_bound;
  logic [2:0]  index_bound;
  logic [1:0]  need_step;
  logic [1:0]  need_bound;
  logic [1:0]  plan_need;
  logic [3:0]  plan_lane_data;
  logic [3:0]  plan_lane_insert;
  logic [3:0]  plan_lane_keep;
  logic        vlan_step;
  logic        last_word;

  // End of a pass-through frame
  logic        tail_low;
  logic        pass_final;
  logic [3:0]  pass_keep;

  // Lane plan
  logic        start;
  logic        skip;
  logic        capture;
  logic        step;
  logic        finish;
  logic        consume;
  logic        final_word;
  logic        available;
  logic        marker_abort;
  logic        need_cur;
  logic        need_next;
  logic        vlan_now;
  logic        tag_first;
  logic        tag_second;
  logic [1:0]  advance;
  logic [2:0]  offset_next;
  logic [3:0]  lane_byte [4];
  logic [7:0]  lane_window [4];
  logic [3:0]  lane_insert;
  logic [3:0]  lane_data;
  logic [3:0]  lane_fcs;
  logic [3:0]  lane_keep;
  logic [2:0]  insert_base;
  logic [2:0]  insert_index [4];
  logic [7:0]  insert_byte [8];
  logic [31:0] plan_word;
  logic        frame_good;

  // Planned word
  logic        plan_valid;
  logic [31:0] plan_data;
  logic [3:0]  plan_data_keep;
  logic [3:0]  plan_fcs;
  logic [1:0]  plan_fcs_base;
  logic [3:0]  plan_keep;
  logic        plan_last;
  logic        plan_user;
  logic        plan_first;
  logic        plan_tag;
  logic        plan_move;
  logic        plan_free;

  // CRC stage
  logic        crc_valid;
  logic [31:0] crc_data;
  logic [3:0]  crc_fcs;
  logic [1:0]  crc_fcs_base;
  logic [3:0]  crc_keep;
  logic        crc_last;
  logic        crc_user;
  logic        crc_tag;
  logic        crc_first;
  logic        crc_move;
  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic [31:0] fcs;
  logic [31:0] filled;

  // Skid and output registers
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [3:0]  skid_keep;
  logic        skid_last;
  logic        skid_user;
  logic        skid_tag;
  logic        out_tag;
  logic        out_free;
  logic        starve;
  logic        starved;
  logic        starve_tag;
  logic        kill_frame;

  // ------------------------------------------------------------ word buffer

  // Word 1 of a fast start comes from the head register, or later from the
  // head read that is still on its way
  assign second_arrives = rd_head && !rd_first;
  assign push_second = (fast_start && (head_next_valid || second_arrives)) || (want_second && second_arrives);
  assign push = rd_valid || push_second;
  assign rd_take = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      want_second <= 1'b0;
      head_next_valid <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (fast_start) begin
        want_second <= !head_next_valid && !second_arrives;
      end else if (second_arrives) begin
        want_second <= 1'b0;
      end
      if (fast_start || (rd_head && rd_first)) begin
        head_next_valid <= 1'b0;
      end else if (second_arrives && !want_second) begin
        head_next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_head && rd_first) begin
      head_data <= rd_data;
    end
    if (second_arrives) begin
      head_next <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || (push && count == 2'd0)) begin
      if (pop && count == 2'd2) begin
        entry_data[0] <= entry_data[1];
        entry_first[0] <= entry_first[1];
        entry_last[0] <= entry_last[1];
        entry_abort[0] <= entry_abort[1];
        entry_known[0] <= entry_known[1];
        entry_length[0] <= entry_length[1];
        entry_good[0] <= entry_good[1];
        entry_interlink[0] <= entry_interlink[1];
        entry_hsr[0] <= entry_hsr[1];
        entry_seq[0] <= entry_seq[1];
      end else begin
        entry_data[0] <= (push_second && head_next_valid) ? head_next : rd_data;
        entry_first[0] <= rd_first && !push_second;
        entry_last[0] <= rd_last && !push_second;
        entry_abort[0] <= rd_abort && !push_second;
        entry_known[0] <= rd_length_known && !push_second;
        entry_length[0] <= rd_length;
        entry_good[0] <= rd_good;
        entry_interlink[0] <= rd_interlink;
        entry_hsr[0] <= rd_hsr;
        entry_seq[0] <= rd_seq;
      end
    end
    if (push && count == 2'(1 + pop)) begin
      entry_data[1] <= (push_second && head_next_valid) ? head_next : rd_data;
      entry_first[1] <= rd_first && !push_second;
      entry_last[1] <= rd_last && !push_second;
      entry_abort[1] <= rd_abort && !push_second;
      entry_known[1] <= rd_length_known && !push_second;
      entry_length[1] <= rd_length;
      entry_good[1] <= rd_good;
      entry_interlink[1] <= rd_interlink;
      entry_hsr[1] <= rd_hsr;
      entry_seq[1] <= rd_seq;
    end
  end

  // Words of the unit arrive in frame order: word 1 of a fast start is read
  // ahead of every later word of its frame
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_valid && push_second));
      assert (!(push && count == 2'd2 && !pop));
    end
  end

  // ----------------------------------------------------------- frame control

  assign idle = !active && !draining && !pending && !plan_valid && !crc_valid && !skid_valid && !tx_tvalid
             && count == 2'd0 && !want_second;

  // The buffer holds words of the frame being cut until its last word has
  // left, and entry 1 belongs to it only if entry 0 is not that word
  assign have_cur = count != 2'd0 && !tail_seen;
  assign have_next = count == 2'd2 && !tail_seen && !entry_last[0] && !entry_abort[0];

  // A frame starts once its second queue word is buffered behind the first,
  // or is skipped if it was aborted before. Started on the first alone, the
  // MAC can take both its halves before the second arrives, because the
  // reader is no longer urgent and can lose the port to interlink-out.
  assign start = !active && !draining && entry_first[0]
              && (count == 2'd2 || (count != 2'd0 && (entry_last[0] || entry_abort[0])));
  assign skip = start && entry_abort[0];

  // A frame given up after a starved output drops what it still has
  assign kill_frame = starved && active && frame_tag == starve_tag;

  // A step that ends the frame, or a frame given up, leaves the rest of the
  // frame to be dropped up to its last word
  assign finish = (step && final_word) || kill_frame;

  // A step that ends the frame or moves past entry 0 drops entry 0
  assign consume = have_cur && (final_word || offset_next[2]);
  assign pop = (step && consume) || skip || (kill_frame && have_cur) || (draining && count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      draining <= 1'b0;
      tail_seen <= 1'b0;
      frame_tag <= 1'b0;
    end else begin
      if (fast_start || (start && !skip)) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end

      if (finish) begin
        draining <= have_cur ? !(entry_last[0] || entry_abort[0]) : !tail_seen;
      end else if (draining && count != 2'd0 && (entry_last[0] || entry_abort[0])) begin
        draining <= 1'b0;
      end

      if (fast_start || start) begin
        tail_seen <= 1'b0;
      end else if (pop && (entry_last[0] || entry_abort[0])) begin
        tail_seen <= 1'b1;
      end

      if (fast_start || (start && !skip)) begin
        frame_tag <= !frame_tag;
      end
    end
  end

  // -------------------------------------------------------- interlink bounds

  // An interlink frame learns its length from the first word that carries
  // it. The window does not step in that cycle nor in the next.
  assign capture = entry_known[0] && (start ? entry_interlink[0] && !skip
                                           : active && interlink && have_cur && !known && !pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      known <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
      known <= 1'b0;
    end else if (fast_start || start || kill_frame) begin
      pending <= 1'b0;
      known <= 1'b0;
    end else if (pending) begin
      pending <= 1'b0;
      known <= 1'b1;
    end
  end

  // The capture cycle turns the length into distances from the word being
  // cut, and the pending cycle turns those into the lane plan
  assign capture_position = start ? 12'd0 : {1'b0, word_index, 2'd0};

  always_ff @(posedge clk) begin
    if (capture) begin
      good <= entry_good[0];
    end else if (start || fast_start) begin
      good <= 1'b1;
    end
  end

  // Distances and lanes of the next word, worked out for each case from
  // registers alone and then picked, so the step only selects
  assign vlan_now = entry_data[0][39:32] == ETHERTYPE_VLAN[15:8] && entry_data[0][47:40] == ETHERTYPE_VLAN[7:0];
  assign vlan_step = word_index == 9'd2 ? vlan_now : vlan;
  // Only the data bound is kept. Once the length is known the trailer starts
  // 6 bytes before it and the frame ends 4 bytes after it; until then, and
  // for the trailer of an HSR frame, the bounds lie beyond any frame.
  assign bounded = pending || known;
  assign trailer_bound = bounded && !hsr;
  assign to_trailer = trailer_bound ? to_data - 12'd6 : NEVER;
  assign to_total = bounded ? to_data + 12'd4 : NEVER;
  assign to_trailer_step = trailer_bound ? to_data - 12'd10 : NEVER;
  assign to_data_step = to_data - 12'd4;
  assign to_total_step = bounded ? to_data : NEVER;
  assign tag_first_step = interlink && hsr && word_index == (vlan_step ? 9'd3 : 9'd2);
  assign tag_second_step = interlink && hsr && word_index == (vlan_step ? 9'd4 : 9'd3);

  // The HSR tag takes the lanes of one whole word and the first two of the
  // next. The PRP trailer lies between the trailer and data bounds.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      data_step[i] = ahead(to_data_step, 2'(i));
      insert_step[i] = tag_first_step || (tag_second_step && i < 2)
                    || (!ahead(to_trailer_step, 2'(i)) && data_step[i]);
      keep_step[i] = ahead(to_total_step, 2'(i));
      data_bound[i] = ahead(to_data, 2'(i));
      insert_bound[i] = tag_first || (tag_second && i < 2) || (!ahead(to_trailer, 2'(i)) && data_bound[i]);
      keep_bound[i] = ahead(to_total, 2'(i));
    end
  end

  // Tag or trailer byte of lane 0, the other lanes follow on
  assign index_step = hsr ? {tag_second_step, 2'd0} : 3'(3'd0 - to_trailer_step[2:0]);
  assign index_bound = hsr ? {tag_second, 2'd0} : 3'(3'd0 - to_trailer[2:0]);

  // Whether a word takes bytes from entry 0 or entry 1: at offset 3 (byte
  // 6) lanes 2 and 3 lie in entry 1
  function automatic logic [1:0] needs(input logic [3:0] source, input logic [1:0] at);
    return at == 2'd3 ? {source[2] || source[3], source[0] || source[1]} : {1'b0, source != 4'h0};
  endfunction

  assign need_step = needs(data_step & ~insert_step, offset_next[1:0]);
  assign need_bound = needs(data_bound & ~insert_bound, offset);

  always_ff @(posedge clk) begin
    if (capture) begin
      to_data <= 12'(entry_length[0]) + 12'd2 - capture_position;
    end else if (fast_start || start) begin
      to_data <= NEVER;
    end else if (step) begin
      to_data <= to_data_step;
    end

    if (fast_start || start) begin
      tag_first <= 1'b0;
      tag_second <= 1'b0;
      last_word <= 1'b0;
      plan_lane_data <= 4'hf;
      plan_lane_insert <= 4'h0;
      plan_lane_keep <= 4'hf;
      plan_need <= 2'b01;
    end else if (pending) begin
      last_word <= within_word(to_total);
      plan_lane_data <= data_bound;
      plan_lane_insert <= insert_bound;
      plan_lane_keep <= keep_bound;
      plan_need <= need_bound;
      insert_base <= index_bound;
    end else if (step) begin
      tag_first <= tag_first_step;
      tag_second <= tag_second_step;
      last_word <= within_word(to_total_step);
      plan_lane_data <= data_step;
      plan_lane_insert <= insert_step;
      plan_lane_keep <= keep_step;
      plan_need <= need_step;
      insert_base <= index_step;
    end
  end

  // LSDU size of the tag or trailer: the frame from the uplink less its
  // addresses, FCS and VLAN tag, plus 6. It is set at the capture, which
  // never meets a step, and loses the VLAN tag's 4 bytes at the VLAN check
  // if that comes later.
  always_ff @(posedge clk) begin
    if (capture) begin
      lsdu <= 12'(entry_length[0]) - (!start && vlan ? 12'd16 : 12'd12);
    end else if (step && known && word_index == 9'd2 && vlan_now) begin
      lsdu <= lsdu - 12'd4;
    end
  end

  // -------------------------------------------------- end of a pass-through

  // A pass-through frame keeps its bytes and its alignment, so the length
  // bits of its last queue word alone tell where it ends
  assign tail_low = entry_length[0][2:0] != 3'd0 && entry_length[0][2:0] <= 3'd4;
  assign pass_final = have_cur && entry_last[0] && (offset[1] || tail_low);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pass_keep[i] = !(have_cur && entry_last[0]) || entry_length[0][2:0] == 3'd0
                  || entry_length[0][2:0] > (offset[1] ? 3'(i + 4) : 3'(i));
    end
  end

  // ------------------------------------------------------------ lane plan

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_byte[i] = {1'b0, offset, 1'b0} + 4'(i);
      lane_window[i] = entry_data[lane_byte[i][3]][8 * lane_byte[i][2:0] +: 8];
      lane_data[i] = interlink ? plan_lane_data[i] : pass_keep[i];
      lane_insert[i] = interlink && plan_lane_insert[i];
      lane_keep[i] = interlink ? plan_lane_keep[i] : pass_keep[i];
      lane_fcs[i] = !lane_data[i] && lane_keep[i];
    end
  end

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
    insert_byte[6] = 8'd0;
    insert_byte[7] = 8'd0;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      insert_index[i] = insert_base + 3'(i);
      plan_word[8*i +: 8] = lane_insert[i] ? insert_byte[insert_index[i]] : lane_window[i];
    end
  end

  // Window bytes that the word needs: a pass-through word always takes
  // bytes of entry 0 and never of entry 1
  assign need_cur = !interlink || plan_need[0];
  assign need_next = interlink && plan_need[1];

  assign available = (!need_cur || (have_cur && !entry_abort[0])) && (!need_next || (have_next && !entry_abort[1]));
  assign marker_abort = (need_cur && have_cur && entry_abort[0]) || (need_next && have_next && entry_abort[1]);
  assign final_word = marker_abort || (interlink ? last_word : pass_final);
  assign frame_good = interlink ? good : entry_good[0];
  assign step = active && !pending && !capture && !starved && plan_free && (available || marker_abort);

  // Source bytes consumed, in pairs: four bytes, except around an HSR tag,
  // where the offset moves by 2 over the word before the tag and stays at
  // the tag
  always_comb begin
    advance = 2'd2;
    if (interlink && hsr && ((word_index == 9'd2 && !vlan_now) || (word_index == 9'd3 && vlan))) begin
      advance = 2'd1;
    end
    if (tag_first) begin
      advance = 2'd0;
    end
  end

  assign offset_next = {1'b0, offset} + {1'b0, advance};

  always_ff @(posedge clk) begin
    if (fast_start) begin
      offset <= 2'd0;
      word_index <= 9'd2;
      interlink <= 1'b0;
      hsr <= 1'b0;
      vlan <= 1'b0;
    end else if (start) begin
      offset <= 2'd0;
      word_index <= 9'd0;
      interlink <= entry_interlink[0];
      hsr <= entry_hsr[0];
      seq <= entry_seq[0];
      vlan <= 1'b0;
    end else if (step) begin
      offset <= offset_next[1:0];
      word_index <= word_index + 9'd1;
      if (word_index == 9'd2) begin
        vlan <= vlan_now;
      end
    end
  end

  // ------------------------------------------------------------ planned word

  assign plan_free = !plan_valid || (!starved && (!crc_valid || !skid_valid));
  assign plan_move = plan_valid && !starved && (!crc_valid || crc_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else if (step) begin
      plan_valid <= 1'b1;
    end else if (plan_move || (starved && plan_tag == starve_tag)) begin
      plan_valid <= 1'b0;
    end
  end

  // The planned word's data are loaded in every free cycle and only its
  // valid bit waits for the step, which keeps the step's load small
  always_ff @(posedge clk) begin
    if (plan_free) begin
      plan_data <= available ? plan_word : 32'd0;
      plan_data_keep <= lane_data;
      plan_fcs <= available ? lane_fcs : 4'h0;
      plan_fcs_base <= to_data[1:0];
      plan_keep <= available ? lane_keep : 4'hf;
      plan_last <= final_word;
      plan_user <= final_word && (!available || !frame_good);
      plan_first <= word_index == 9'd0;
      plan_tag <= frame_tag;
    end
  end

  // --------------------------------------------------------------- CRC stage

  // The CRC register takes each word's data lanes as the word enters this
  // stage, so it already covers the word whose FCS lanes are filled on the
  // way out
  assign crc_base = plan_first ? CRC_INIT : crc;

  always_comb begin
    case (plan_data_keep)
      4'b0001: crc_next = crc_apply(CRC_BYTES_1, crc_base, plan_data);
      4'b0011: crc_next = crc_apply(CRC_BYTES_2, crc_base, plan_data);
      4'b0111: crc_next = crc_apply(CRC_BYTES_3, crc_base, plan_data);
      4'b1111: crc_next = crc_apply(CRC_BYTES_4, crc_base, plan_data);
      default: crc_next = crc_base;
    endcase
  end

  // The first word of a frame goes out only with the next one right behind
  // it, because the MAC can take both in consecutive turns
  assign crc_move = crc_valid && !skid_valid && !starved && !(crc_first && !crc_last && !plan_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
    end else if (plan_move) begin
      crc_valid <= 1'b1;
    end else if (crc_move || (starved && crc_tag == starve_tag)) begin
      crc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_move) begin
      crc <= crc_next;
      crc_data <= plan_data;
      crc_fcs <= plan_fcs;
      crc_fcs_base <= plan_fcs_base;
      crc_keep <= plan_keep;
      crc_last <= plan_last;
      crc_user <= plan_user;
      crc_tag <= plan_tag;
      crc_first <= plan_first;
    end
  end

  assign fcs = ~crc;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      filled[8*i +: 8] = crc_fcs[i] ? fcs[8 * 2'(2'(i) - crc_fcs_base) +: 8] : crc_data[8*i +: 8];
    end
  end

  // ------------------------------------------------------- skid and output

  // tx_tready enables the output register and clears the skid register,
  // nothing else. A word taken in the middle of a frame with nothing behind
  // it ends the frame at once with tuser. The stages learn of it a cycle
  // later and drop the rest of that frame, which they tell by its tag bit.
  assign out_free = !tx_tvalid || tx_tready;
  assign starve = out_free && tx_tvalid && !tx_tlast && !skid_valid && !crc_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      starved <= 1'b0;
    end else begin
      if (fast_start) begin
        tx_tvalid <= 1'b1;
      end else if (out_free) begin
        tx_tvalid <= skid_valid || crc_move || (tx_tvalid && !tx_tlast);
      end

      if (fast_start) begin
        skid_valid <= 1'b1;
      end else if (skid_valid) begin
        skid_valid <= !out_free;
      end else if (crc_move) begin
        skid_valid <= !out_free;
      end

      starved <= starve;
    end
  end

  always_ff @(posedge clk) begin
    if (fast_start) begin
      tx_tdata <= head_data[31:0];
      tx_tkeep <= 4'hf;
      tx_tlast <= 1'b0;
      tx_tuser <= 1'b0;
      out_tag <= !frame_tag;
    end else if (out_free) begin
      if (skid_valid) begin
        tx_tdata <= skid_data;
        tx_tkeep <= skid_keep;
        tx_tlast <= skid_last;
        tx_tuser <= skid_user;
        out_tag <= skid_tag;
      end else if (crc_move) begin
        tx_tdata <= filled;
        tx_tkeep <= crc_keep;
        tx_tlast <= crc_last;
        tx_tuser <= crc_user;
        out_tag <= crc_tag;
      end else begin
        tx_tdata <= 32'd0;
        tx_tkeep <= 4'hf;
        tx_tlast <= 1'b1;
        tx_tuser <= 1'b1;
      end
    end
    if (starve) begin
      starve_tag <= out_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (fast_start) begin
      skid_data <= head_data[63:32];
      skid_keep <= 4'hf;
      skid_last <= 1'b0;
      skid_user <= 1'b0;
      skid_tag <= !frame_tag;
    end else if (!skid_valid && crc_move) begin
      skid_data <= filled;
      skid_keep <= crc_keep;
      skid_last <= crc_last;
      skid_user <= crc_user;
      skid_tag <= crc_tag;
    end
  end

endmodule
