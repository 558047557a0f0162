// Receive parser of one ring port. It packs the stream into queue words, keeps the
// length and FCS, hashes the source address as soon as it is complete and finds the
// HSR tag or, at the end of the frame, the PRP trailer. An HSR lookup leaves in the
// cycle in which the pin register holds the word that completes the tag. The frame
// verdict is formed in the cycle after the last word from registers, so the last
// queue word, the PRP lookup and the HSR end report leave one cycle later.
module lre_rx_parser #(
  parameter logic PORT_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_hsr,
  input  logic [47:0] cfg_node_addr,
  input  logic [15:0] cfg_class_map,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_keep,
  input  logic        rx_last,
  input  logic        rx_user,
  output logic        rx_room,

  output logic        qw_valid,
  input  logic        qw_ready,
  input  logic        qw_lost,
  output logic [63:0] qw_data,
  output logic        qw_last,
  output logic [10:0] qw_length,
  output logic        qw_good,
  output logic [1:0]  qw_decision,
  output logic [1:0]  qw_class,
  output logic        qw_vlan,
  output logic        qw_tag,
  output logic        qw_trailer,
  output logic        qw_hsr,

  output logic        lk_valid,
  output logic        lk_commit,
  output logic [7:0]  lk_bucket,
  output logic [39:0] lk_rem,
  output logic [15:0] lk_seq,
  output logic [1:0]  lk_class,
  output logic        end_valid,
  output logic        end_good,

  output logic        evt_good,
  output logic        evt_bad
);

  import lre_pkg::*;

  localparam logic [1:0] TO_DROP = 2'd0;
  localparam logic [1:0] TO_DELIVER = 2'd1;
  localparam logic [1:0] TO_HSR_ENGINE = 2'd2;
  localparam logic [1:0] TO_PRP_ENGINE = 2'd3;
  localparam logic [3:0] LAN_ID = PORT_B ? 4'hB : 4'hA;


  // Frame being received
  logic        in_frame;
  logic        frame_hsr;
  logic [2:0]  words_seen;
  logic [2:0]  index;
  logic        hsr_now;
  logic [10:0] length;
  logic [10:0] length_next;
  logic [2:0]  word_bytes;
  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_next;

  // Header fields
  logic [47:0] source;
  logic [7:0]  source_bucket;
  logic [39:0] source_rem;
  logic        own;
  logic [15:0] type_here;
  logic        vlan;
  logic [2:0]  pcp;
  logic        tag_at_12;
  logic        tag_at_16;
  logic        looked_up;
  logic        hsr_fire;
  logic [1:0]  frame_class;

  // Trailer candidate at the last word
  logic [31:0] history;
  logic [7:0]  history_byte;
  logic [71:0] tail;
  logic [47:0] trailer;

  // Frame end, one cycle after the last word. The frame's flags, crc and length
  // still hold then, because the next frame can only have delivered its first word.
  logic        closing;
  logic        closing_written;
  logic        closing_slot;
  logic        closing_user;
  logic        closing_trailer;
  logic [10:0] closing_length;
  logic [11:0] trailer_size;
  logic [15:0] closing_seq;
  logic        length_ok;
  logic        good;
  logic        trailer_ok;
  logic [1:0]  decision;

  // PRP request, kept from the end of the frame to the take of its last word.
  // Bucket, remainder and sequence number stay in the source and closing
  // registers until then.
  logic        prp_request;
  logic        last_waiting;

  // Buffer of two queue words behind a half register
  logic        half_valid;
  logic [31:0] half_data;
  logic        half_next;
  logic        word_done;
  logic [63:0] word_data;
  logic        take;
  logic        write;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_read;
  logic        buffer_slot;
  logic [63:0] buffer_data [2];
  logic        buffer_last [2];
  logic [1:0]  buffer_decision [2];
  logic        buffer_hsr [2];

  // End record of the frame whose last word waits. A second last word in the
  // buffer belongs to a runt, which is dropped and keeps only its decision.
  logic        record_other;
  logic [10:0] record_length;
  logic        record_good;
  logic [1:0]  record_class;
  logic        record_vlan;
  logic        record_tag;
  logic        record_trailer;

  // Word position, mode of the frame, length and FCS
  assign index = in_frame ? words_seen : 3'd0;
  assign hsr_now = in_frame ? frame_hsr : cfg_hsr;
  assign word_bytes = 3'(rx_keep[0]) + 3'(rx_keep[1]) + 3'(rx_keep[2]) + 3'(rx_keep[3]);
  assign length_next = (in_frame ? length : 11'd0) + 11'(word_bytes);
  assign crc_base = in_frame ? crc : CRC_INIT;

  always_comb begin
    case (rx_keep)
      4'b0001: crc_next = crc_apply(CRC_BYTES_1, crc_base, rx_data);
      4'b0011: crc_next = crc_apply(CRC_BYTES_2, crc_base, rx_data);
      4'b0111: crc_next = crc_apply(CRC_BYTES_3, crc_base, rx_data);
      default: crc_next = crc_apply(CRC_BYTES_4, crc_base, rx_data);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_hsr <= 1'b0;
      words_seen <= 3'd0;
    end else if (rx_valid) begin
      in_frame <= !rx_last;
      if (!in_frame) begin
        frame_hsr <= cfg_hsr;
      end
      words_seen <= index == 3'd7 ? index : index + 3'd1;
    end
  end

  assign closing_length = (in_frame && length_next < length) ? 11'h7ff : length_next;

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      length <= closing_length;
      crc <= crc_next;
    end
  end

  // Source address: bytes 6 and 7 in word 1, still in the half register,
  // and bytes 8 to 11 in word 2
  assign source = {half_data[23:16], half_data[31:24], rx_data[7:0], rx_data[15:8], rx_data[23:16], rx_data[31:24]};
  assign type_here = {rx_data[7:0], rx_data[15:8]};

  always_ff @(posedge clk) begin
    if (rx_valid && index == 3'd2) begin
      source_bucket <= mac_bucket(source);
      source_rem <= source[47:8];
      own <= source == cfg_node_addr;
    end
  end

  // EtherType at bytes 12 and 13, and behind a VLAN tag at bytes 16 and 17
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan <= 1'b0;
      pcp <= 3'd0;
      tag_at_12 <= 1'b0;
      tag_at_16 <= 1'b0;
      looked_up <= 1'b0;
    end else if (rx_valid && index == 3'd0) begin
      vlan <= 1'b0;
      pcp <= 3'd0;
      tag_at_12 <= 1'b0;
      tag_at_16 <= 1'b0;
      looked_up <= 1'b0;
    end else if (rx_valid) begin
      if (index == 3'd3) begin
        vlan <= type_here == ETHERTYPE_VLAN;
        pcp <= type_here == ETHERTYPE_VLAN ? rx_data[23:21] : 3'd0;
        tag_at_12 <= type_here == ETHERTYPE_HSR;
      end
      if (index == 3'd4) begin
        tag_at_16 <= vlan && type_here == ETHERTYPE_HSR;
      end
      if (hsr_fire) begin
        looked_up <= 1'b1;
      end
    end
  end

  assign frame_class = cfg_class_map[2 * pcp +: 2];

  // The word that completes the tag carries the sequence number in its first two bytes
  assign hsr_fire = rx_valid && hsr_now && !own && rx_keep[1]
                  && ((index == 3'd4 && tag_at_12) || (index == 3'd5 && tag_at_16));

  // Nine bytes before the last word hold the trailer, whatever the last word
  // holds. The word right before it is still in the half register then.
  always_ff @(posedge clk) begin
    if (rx_valid && !rx_last) begin
      history_byte <= history[31:24];
      history <= half_data;
    end
  end

  assign tail = {half_data, history, history_byte};

  always_comb begin
    case (rx_keep)
      4'b1111: trailer = tail[24 +: 48];
      4'b0111: trailer = tail[16 +: 48];
      4'b0011: trailer = tail[8 +: 48];
      default: trailer = tail[0 +: 48];
    endcase
  end

  // Frame end in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      closing_written <= 1'b0;
    end else begin
      closing <= rx_valid && rx_last;
      closing_written <= rx_valid && rx_last && write;
    end
  end

  // Trailer bytes in wire order: sequence, LAN and size, suffix. The size,
  // with the header length added, must match the frame length.
  assign trailer_size = {trailer[19:16], trailer[31:24]} + (vlan ? 12'd22 : 12'd18);

  always_ff @(posedge clk) begin
    if (rx_valid && rx_last) begin
      closing_slot <= buffer_slot;
      closing_user <= rx_user;
    end
  end

  // A frame that ends while a last word waits in the buffer has at most two
  // words, so it is a runt and its trailer does not count. It leaves the
  // trailer registers to the waiting frame, whose PRP request reads the
  // sequence number there.
  always_ff @(posedge clk) begin
    if (rx_valid && rx_last && !last_waiting) begin
      closing_trailer <= {trailer[39:32], trailer[47:40]} == PRP_SUFFIX && trailer[23:20] == LAN_ID
                      && trailer_size == 12'(closing_length);
      closing_seq <= {trailer[7:0], trailer[15:8]};
    end
  end

  // Frame verdict
  assign length_ok = length >= 11'(MIN_FRAME) && length <= 11'(MAX_FRAME);
  assign good = length_ok && crc == CRC_RESIDUE && !closing_user;
  assign trailer_ok = closing_trailer;

  always_comb begin
    if (frame_hsr && looked_up) begin
      decision = TO_HSR_ENGINE;
    end else if (frame_hsr) begin
      decision = good && !tag_at_12 && !tag_at_16 ? TO_DELIVER : TO_DROP;
    end else if (good) begin
      decision = trailer_ok ? TO_PRP_ENGINE : TO_DELIVER;
    end else begin
      decision = TO_DROP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_good <= 1'b0;
      evt_bad <= 1'b0;
    end else begin
      evt_good <= closing && good;
      evt_bad <= closing && !good;
    end
  end

  // Queue words, the first stream word in the low half
  assign word_done = rx_valid && (half_valid || rx_last);
  assign word_data = half_valid ? {rx_data, half_data} : {32'd0, rx_data};
  assign take = qw_valid && qw_ready;

  // A one-word frame right behind a last word can find both entries full. It is a
  // runt, so it is left out of the queue, also when the head leaves in that cycle,
  // which keeps qw_ready off the buffer's load enables.
  assign write = word_done && buffer_count != 2'd2;
  assign buffer_count_next = buffer_count + 2'(write) - 2'(take);
  assign buffer_slot = buffer_read ^ buffer_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      buffer_count <= 2'd0;
      buffer_read <= 1'b0;
    end else begin
      if (rx_valid) begin
        half_valid <= !rx_last && !half_valid;
      end
      buffer_count <= buffer_count_next;
      if (take) begin
        buffer_read <= !buffer_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      half_data <= rx_data;
    end
    if (write) begin
      buffer_data[buffer_slot] <= word_data;
      buffer_last[buffer_slot] <= rx_last;
      buffer_hsr[buffer_slot] <= hsr_now;
    end
    if (closing_written) begin
      buffer_decision[closing_slot] <= decision;
    end
    if (closing_written && !record_other) begin
      record_length <= length;
      record_good <= good;
      record_class <= frame_class;
      record_vlan <= vlan;
      record_tag <= frame_hsr && (tag_at_12 || tag_at_16);
      record_trailer <= !frame_hsr && trailer_ok;
    end
  end

  assign record_other = buffer_count == 2'd2 && buffer_last[!closing_slot];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(closing_written && record_other && decision != TO_DROP));
    end
  end

  // The last word waits at the head while its end record is written
  assign qw_valid = buffer_count != 2'd0 && !(closing_written && buffer_count == 2'd1);
  assign qw_data = buffer_data[buffer_read];
  assign qw_last = buffer_last[buffer_read];
  assign qw_length = record_length;
  assign qw_good = record_good;
  assign qw_decision = buffer_decision[buffer_read];
  assign qw_class = record_class;
  assign qw_vlan = record_vlan;
  assign qw_tag = record_tag;
  assign qw_trailer = record_trailer;
  assign qw_hsr = buffer_hsr[buffer_read];

  // Room for the two words that can still arrive after rx_room falls
  assign half_next = rx_valid ? (!rx_last && !half_valid) : half_valid;
  assign rx_room = ({buffer_count_next, 1'b0} + 3'(half_next)) <= 3'd2;

  // Requests when the last queue word of a frame is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prp_request <= 1'b0;
      end_valid <= 1'b0;
      end_good <= 1'b0;
    end else begin
      prp_request <= take && qw_last && qw_decision == TO_PRP_ENGINE && !qw_lost;
      end_valid <= take && qw_last && qw_decision == TO_HSR_ENGINE;
      end_good <= qw_good && !qw_lost;
    end
  end

  // HSR lookup from the pin register, PRP lookup from its own registers. They
  // never meet: the tag word of the next frame can only arrive three cycles
  // after the last word of this one is taken, because rx_room holds it back.
  // For the same reason word 2 of the next frame, which loads the source
  // registers, arrives two cycles after that take at the earliest, so a PRP
  // request still finds its own frame's bucket and remainder there.
  assign lk_valid = hsr_fire || prp_request;
  assign lk_commit = prp_request;
  assign lk_bucket = source_bucket;
  assign lk_rem = source_rem;
  assign lk_seq = prp_request ? closing_seq : {rx_data[7:0], rx_data[15:8]};
  assign lk_class = frame_class;

  assign last_waiting = (buffer_count != 2'd0 && buffer_last[buffer_read])
                     || (buffer_count == 2'd2 && buffer_last[!buffer_read]);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hsr_fire === 1'b1 && prp_request === 1'b1));
      assert (!(rx_valid === 1'b1 && index == 3'd2 && (last_waiting || prp_request)));
      assert (!(rx_valid === 1'b1 && rx_last && index >= 3'd2 && last_waiting));
    end
  end

endmodule
