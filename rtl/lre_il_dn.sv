// Interlink-in unit: packs frames from the top into queue words, checks
// their FCS and holds the pair silent for the reboot interval after reset.
module lre_il_dn (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_ready,
  input  logic [15:0] cfg_reboot_time,

  input  logic        dn_valid,
  input  logic [31:0] dn_data,
  input  logic [3:0]  dn_keep,
  input  logic        dn_last,
  input  logic [1:0]  dn_user,
  output logic        dn_room,

  output logic        qw_valid,
  input  logic        qw_ready,
  output logic [63:0] qw_data,
  output logic        qw_last,
  output logic [1:0]  qw_class,
  output logic [10:0] qw_length,
  output logic        qw_good,

  output logic        evt_dn
);

  import lre_pkg::*;


  // Reboot interval
  logic        rebooted;
  logic [11:0] prescale;
  logic        prescale_wrap;
  logic [15:0] units;

  // Frame being received
  logic        in_frame;
  logic [1:0]  frame_class;
  logic [10:0] length;
  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic [2:0]  word_bytes;
  logic [10:0] length_next;
  logic        half_valid;
  logic [31:0] half_data;
  logic        word_done;
  logic [63:0] word_data;
  logic        write;

  // Buffer of two queue words
  logic [63:0] buffer_data [2];
  logic        buffer_last [2];
  logic [1:0]  buffer_class [2];
  logic [10:0] buffer_length [2];
  logic        buffer_good [2];
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_read;
  logic        half_next;
  logic        closing;
  logic        closing_slot;

  // Reboot interval of cfg_reboot_time x 4096 cycles from the first ready. The
  // prescaler's wrap is kept in a register so that its carry does not run on
  // into the unit counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebooted <= 1'b0;
      prescale <= 12'd0;
      prescale_wrap <= 1'b0;
      units <= 16'd0;
    end else if (core_ready && !rebooted) begin
      if (units >= cfg_reboot_time) begin
        rebooted <= 1'b1;
      end
      prescale <= prescale + 12'd1;
      prescale_wrap <= prescale == 12'hffe;
      if (prescale_wrap) begin
        units <= units + 16'd1;
      end
    end
  end

  // Frame length, FCS and class
  assign word_bytes = 3'(dn_keep[0]) + 3'(dn_keep[1]) + 3'(dn_keep[2]) + 3'(dn_keep[3]);
  assign length_next = (in_frame ? length : 11'd0) + 11'(word_bytes);
  assign crc_base = in_frame ? crc : CRC_INIT;

  always_comb begin
    case (dn_keep)
      4'b0001: crc_next = crc_apply(CRC_BYTES_1, crc_base, dn_data);
      4'b0011: crc_next = crc_apply(CRC_BYTES_2, crc_base, dn_data);
      4'b0111: crc_next = crc_apply(CRC_BYTES_3, crc_base, dn_data);
      default: crc_next = crc_apply(CRC_BYTES_4, crc_base, dn_data);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      half_valid <= 1'b0;
      evt_dn <= 1'b0;
    end else begin
      evt_dn <= dn_valid && dn_last;
      if (dn_valid) begin
        in_frame <= !dn_last;
        half_valid <= !dn_last && !half_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dn_valid) begin
      length <= (in_frame && length_next < length) ? 11'h7ff : length_next;
      crc <= crc_next;
      half_data <= dn_data;
      if (!in_frame) begin
        frame_class <= dn_user;
      end
    end
  end

  // Queue words: the first stream word in the low half
  assign word_done = dn_valid && (half_valid || dn_last);
  assign word_data = half_valid ? {dn_data, half_data} : {32'd0, dn_data};

  // The last word waits at the head for one cycle while its FCS check is written
  assign qw_valid = buffer_count != 2'd0 && !(closing && buffer_count == 2'd1);
  assign qw_data = buffer_data[buffer_read];
  assign qw_last = buffer_last[buffer_read];
  assign qw_class = buffer_class[buffer_read];
  assign qw_length = buffer_length[buffer_read];
  assign qw_good = buffer_good[buffer_read];

  // A one-word frame right behind a last word can find both entries full. It is a
  // runt with a bad FCS, so it is left out of the queue.
  assign write = word_done && buffer_count != 2'd2;
  assign buffer_count_next = buffer_count + 2'(write) - 2'(qw_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_read <= 1'b0;
      closing <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (qw_ready) begin
        buffer_read <= !buffer_read;
      end
      closing <= write && dn_last;
    end
  end

  // The FCS check of the last word is written in the next cycle from the crc
  // register, which the next frame changes only at the end of that cycle
  always_ff @(posedge clk) begin
    if (write) begin
      buffer_data[buffer_read ^ buffer_count[0]] <= word_data;
      buffer_last[buffer_read ^ buffer_count[0]] <= dn_last;
      buffer_class[buffer_read ^ buffer_count[0]] <= in_frame ? frame_class : dn_user;
      buffer_length[buffer_read ^ buffer_count[0]] <= (in_frame && length_next < length) ? 11'h7ff : length_next;
    end
    if (write && dn_last) begin
      closing_slot <= buffer_read ^ buffer_count[0];
    end
    if (closing) begin
      buffer_good[closing_slot] <= crc == CRC_RESIDUE;
    end
  end

  // Room for the two words that can still arrive behind a low room: at
  // most one queue word and a half may be taken
  assign half_next = dn_valid ? (!dn_last && !half_valid) : half_valid;
  assign dn_room = rebooted && ({buffer_count_next, 1'b0} + 3'(half_next)) <= 3'd2;

endmodule
