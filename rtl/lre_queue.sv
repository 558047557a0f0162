// Frame queue of one pair: 32 pages of 16 words in one 512x64 SRAM, three
// writers (receive A and B, interlink-in) and three readers (transmit A and
// B, interlink-out). The SRAM port is granted one access a cycle, earliest
// deadline first among head reads, receive writes at line rate, transmit
// reads and interlink-out, then to the scheduler's address reads,
// interlink-in writes and receive writes above line rate.
// Verdicts send pass-through frames to the other transmit unit,
// cut-through, and delivery decisions send receive frames to interlink-out
// once they are complete.
module lre_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        cfg_hsr,

  input  logic        a_qw_valid,
  output logic        a_qw_ready,
  output logic        a_qw_lost,
  input  logic [63:0] a_qw_data,
  input  logic        a_qw_last,
  input  logic [10:0] a_qw_length,
  input  logic        a_qw_good,
  input  logic [1:0]  a_qw_decision,
  input  logic [1:0]  a_qw_class,
  input  logic        a_qw_vlan,
  input  logic        a_qw_tag,
  input  logic        a_qw_trailer,
  input  logic        a_qw_hsr,
  input  logic        a_lk_valid,
  input  logic        a_lk_commit,
  input  logic [1:0]  a_lk_class,

  input  logic        b_qw_valid,
  output logic        b_qw_ready,
  output logic        b_qw_lost,
  input  logic [63:0] b_qw_data,
  input  logic        b_qw_last,
  input  logic [10:0] b_qw_length,
  input  logic        b_qw_good,
  input  logic [1:0]  b_qw_decision,
  input  logic [1:0]  b_qw_class,
  input  logic        b_qw_vlan,
  input  logic        b_qw_tag,
  input  logic        b_qw_trailer,
  input  logic        b_qw_hsr,
  input  logic        b_lk_valid,
  input  logic        b_lk_commit,
  input  logic [1:0]  b_lk_class,

  input  logic        dn_qw_valid,
  output logic        dn_qw_ready,
  input  logic [63:0] dn_qw_data,
  input  logic        dn_qw_last,
  input  logic [1:0]  dn_qw_class,
  input  logic [10:0] dn_qw_length,
  input  logic        dn_qw_good,

  input  logic        vd_valid,
  input  logic        vd_port,
  input  logic [1:0]  vd_code,
  input  logic        dl_valid,
  input  logic        dl_port,
  input  logic        dl_deliver,

  output logic        ins_valid,
  input  logic        ins_ready,
  output logic [7:0]  ins_bucket,
  output logic [39:0] ins_rem,
  output logic [15:0] ins_seq,
  input  logic        ins_written,
  output logic        seq_take,
  input  logic [15:0] seq_value,

  output logic [63:0] rd_data,
  output logic        rd_first,
  output logic        rd_last,
  output logic        rd_abort,
  output logic [10:0] rd_length,
  output logic        rd_length_known,
  output logic        rd_good,
  output logic        rd_interlink,
  output logic        rd_hsr,
  output logic [15:0] rd_seq,
  output logic [1:0]  rd_class,
  output logic        rd_vlan,
  output logic        rd_tag,
  output logic        rd_trailer,

  output logic        txa_rd_valid,
  output logic        txa_rd_head,
  input  logic        txa_rd_take,
  output logic        txa_fast_start,
  input  logic        txa_idle,

  output logic        txb_rd_valid,
  output logic        txb_rd_head,
  input  logic        txb_rd_take,
  output logic        txb_fast_start,
  input  logic        txb_idle,

  output logic        up_rd_valid,
  input  logic        up_rd_take,

  output logic        evt_dup,
  output logic        evt_drop
);

  import lre_pkg::*;

  // Writers 0 and 1 are receive A and B, writer 2 is interlink-in. Readers 0
  // and 1 are transmit A and B, reader 2 is interlink-out. Pass-through
  // frames of receive port p go to transmit reader 1 - p.
  localparam int DOWN = 2;
  localparam int UP = 2;
  localparam logic [1:0] NO_SOURCE = 2'd3;
  localparam logic [1:0] DUPLICATE = 2'd2;
  localparam logic [1:0] DECIDE_DELIVER = 2'd1;
  localparam logic [1:0] DECIDE_HSR = 2'd2;
  localparam logic [1:0] DECIDE_PRP = 2'd3;
  localparam int PRP_START_WORDS = 48;

  // Frames of one receive port that wait for their verdict or their delivery
  // decision. At HOLD_LOOKUPS lookups without verdict or DECISIONS undecided
  // frames the port's writer stops, which paces the port (see Operations).
  localparam int HOLD_LOOKUPS = 2;
  localparam int LOOKUPS = HOLD_LOOKUPS + 1;
  localparam int DECISIONS = 4;

  // A lost frame's record holds a length that no stored frame reaches,
  // since a frame longer than 12 pages (1536 bytes) is lost
  localparam logic [10:0] LOST_LENGTH = 11'h7ff;

  // Receive inputs as arrays
  logic [10:0] rx_length [2];
  logic        rx_good [2];
  logic [1:0]  rx_decision [2];
  logic [1:0]  rx_class [2];
  logic        rx_vlan [2];
  logic        rx_tag [2];
  logic        rx_trailer [2];
  logic        rx_hsr [2];
  logic        rx_frame_hsr [2];
  logic        lk_valid [2];
  logic        lk_commit [2];
  logic [1:0]  lk_class [2];

  // Writers
  logic        w_valid [3];
  logic        w_last [3];
  logic        w_take [3];
  logic        w_lost_out [3];
  logic        w_request [3];
  logic        w_grant [3];
  logic        w_write [3];
  logic [8:0]  w_address [3];
  logic        w_page_free [3];
  logic        w_alloc [3];
  logic        w_alloc_first [3];
  logic [4:0]  w_alloc_owner [3];
  logic [4:0]  w_alloc_previous [3];
  logic        w_active [3];
  logic        w_first_valid [3];
  logic [4:0]  w_first [3];
  logic [7:0]  w_words [3];
  logic        w_lost [3];
  logic        w_start [3];
  logic        w_finish [3];
  logic        w_lose [3];
  logic [4:0]  w_page_now [3];
  logic        w_no_page_now [3];
  logic [5:0]  share [3];
  logic        share_one [3];
  logic        share_two [3];
  logic        took_page [3];

  // Page table
  logic        free_valid;
  logic [4:0]  free_page;
  logic        alloc;
  logic [1:0]  alloc_input;
  logic        alloc_first;
  logic [4:0]  alloc_owner;
  logic [4:0]  alloc_previous;
  logic        alloc_hold;
  logic [2:0]  alloc_refs;
  logic        leave;
  logic [4:0]  leave_page;
  logic [2:0]  leave_readers;
  logic        finish;
  logic [4:0]  finish_owner;
  logic [2:0]  finish_readers;
  logic        decide;
  logic        decide_pages;
  logic [4:0]  decide_owner;
  logic        decide_deliver;
  logic        forward;
  logic [4:0]  forward_owner;
  logic [1:0]  forward_reader;
  logic [4:0]  next_of;
  logic [4:0]  next_page;
  logic [5:0]  held [3];

  // Frame records, indexed by the first page. Writers reach the SRAM one at a
  // time, so one write port serves them all.
  logic        record_end;
  logic [4:0]  record_page;
  logic [10:0] record_end_length;
  logic        record_end_good;
  logic        record_lose;
  logic [4:0]  record_lose_page;
  logic        record_write;
  logic [4:0]  record_index;
  logic [10:0] record_write_length;
  logic [10:0] record_length [32];
  logic [31:0] record_good;
  logic [31:0] record_vlan;
  logic [31:0] record_tag;
  logic [31:0] record_trailer;

  // Readers
  logic        r_start [3];
  logic        r_start_fast [3];
  logic [4:0]  r_start_page [3];
  logic [1:0]  r_start_source [3];
  logic        r_active [3];
  logic [4:0]  r_first [3];
  logic [4:0]  r_page [3];
  logic [7:0]  r_count [3];
  logic [7:0]  r_count_ahead [3];
  logic [1:0]  r_source [3];
  logic        r_available [3];
  logic        r_cancel [3];
  logic        r_request [3];
  logic [3:0]  r_space [3];
  logic        r_grant [3];
  logic        r_last [3];
  logic [8:0]  r_address [3];
  logic        r_finish [3];
  logic        r_leave [3];
  logic [4:0]  r_leave_page [3];
  logic        r_take [3];
  logic        r_source_active [3];
  logic        r_fresh [3];
  logic        r_complete [3];
  logic        r_lost [3];
  logic        r_good [3];
  logic [10:0] r_length [3];
  logic [7:0]  r_last_word [3];
  logic [7:0]  r_last_word_next [3];
  logic        r_source_next [3];
  logic [7:0]  r_source_words [3];
  logic        r_interlink [3];
  logic [15:0] r_seq [3];
  logic [1:0]  r_class [3];
  logic [15:0] tx_seq [2];
  logic        tx_hsr [2];
  logic        r_hsr [3];
  logic [1:0]  up_frame_class;

  // Lookups waiting for their verdict, oldest at index 0, which the names
  // without a list index give
  logic        lk_pending [2];
  logic        lk_bound [2];
  logic [4:0]  lk_page [2];
  logic        lk_no_page [2];
  logic [1:0]  lk_frame_class [2];
  logic [1:0]  lk_count [2];
  logic        lk_push [2];
  logic        lk_pop [2];
  logic        lk_answer [2];
  logic        lk_prp [2];
  logic        lk_bind [2];
  logic [1:0]  lk_slot [2];
  logic [1:0]  lk_newest [2];
  logic        lk_list_bound [2][LOOKUPS];
  logic [4:0]  lk_list_page [2][LOOKUPS];
  logic        lk_list_no_page [2][LOOKUPS];
  logic [1:0]  lk_list_class [2][LOOKUPS];
  logic        lk_list_prp [2][LOOKUPS];
  logic        rx_hold [2];
  logic        stash_valid [2];
  logic        stash_forward [2];
  logic        verdict_here [2];
  logic        verdict_forward [2];
  logic        verdict_apply [2];
  logic        verdict_stash [2];
  logic        stash_apply [2];
  logic        stash_now [2];
  logic        stash_pass [2];
  logic        verdict_pass [2];
  logic        frame_forward [2];
  logic        forward_now [2];
  logic        pass_push [2];
  logic        pass_drop [2];
  logic        fast [2];
  logic        fast_ready [2];
  logic        tx_idle [2];
  logic        in_flight [2];

  // Pass-through class queues, indexed by the transmit reader
  logic        pt_push [2];
  logic [1:0]  pt_push_class [2];
  logic [4:0]  pt_push_page [2];
  logic [3:0]  pt_full [2];
  logic        pt_pop [2];
  logic        pt_valid [2];
  logic [1:0]  pt_class [2];
  logic [4:0]  pt_page [2];

  // Head reads
  logic        head_writing [2];
  logic        head_first [2];
  logic        head_second [2];
  logic        head_inflight [2];
  logic [4:0]  head_page [2];
  logic        head_request [2];
  logic        head_want [2];
  logic        head_wait [2];
  logic        head_loaded [2];
  logic [8:0]  head_address [2];
  logic        head_grant [2];

  // Delivery decisions
  logic [4:0]  dq_page [2][DECISIONS];
  logic        dq_no_page [2][DECISIONS];
  logic [1:0]  dq_kind [2][DECISIONS];
  logic        dq_good [2][DECISIONS];
  logic        dq_lost [2][DECISIONS];
  logic [1:0]  dq_class [2][DECISIONS];
  logic [1:0]  dq_read [2];
  logic [2:0]  dq_count [2];
  logic [1:0]  dq_write [2];
  logic        dq_push [2];
  logic [2:0]  dl_count [2];
  logic [2:0]  dl_slot [2];
  logic [DECISIONS-1:0] dl_list [2];
  logic        dl_push [2];
  logic        dl_pop [2];
  logic        decide_ready [2];
  logic        decide_engine [2];
  logic        decide_port;
  logic        decide_turn;
  logic [1:0]  head_index;
  logic        head_engine;
  logic        head_deliver;
  logic        up_push;
  logic        up_pop;
  logic        up_valid;
  logic [1:0]  up_class;
  logic [4:0]  up_page;

  // Interlink-in frame on its way into a class queue
  logic        dn_track;
  logic        dn_done;
  logic        dn_hsr;
  logic [1:0]  dn_class;
  logic        dn_push;
  logic        dn_eligible;
  logic [3:0]  dn_full;
  logic        dn_top_valid;
  logic [1:0]  dn_top_class;
  logic [4:0]  dn_top_page;
  logic        dn_top_hsr;
  logic        dn_pop;
  logic        dn_cut;
  logic [7:0]  dn_read;
  logic        dn_short;
  logic [1:0]  dn_recent;
  logic [5:0]  up_need;
  logic        up_hold;
  logic        tx_together;

  // Interlink scheduler
  logic [4:0]  pick_page;
  logic [1:0]  pick_class;
  logic [15:0] pick_seq;
  logic        pick_hsr;
  logic        pick_waiting [2];
  logic        pick_read_request;
  logic [8:0]  pick_read_address;
  logic        pick_read_grant;
  logic        pick_read_done;
  logic        il_start [2];

  // SRAM port
  localparam logic [2:0] RX_SLACK = 3'd3;
  localparam logic [2:0] TX_SLACK = 3'd3;
  localparam logic [2:0] HEAD_SLACK = 3'd1;
  localparam logic [2:0] IDLE_SLACK = 3'd7;
  logic [2:0]  rx_spacing [2];
  logic        rx_timed [2];
  logic        rx_due [2];
  logic [2:0]  rx_slack [2];
  logic [2:0]  tx_slack [2];
  logic [2:0]  head_slack [2];
  logic        up_started;
  logic [3:0]  up_behind;
  logic [2:0]  up_slack;
  logic [6:0]  due_request;
  logic [2:0]  due_slack [7];
  logic [6:0]  due_grant;
  logic        any_due;
  logic        any_head;
  logic        extra_request [2];
  logic        extra_grant [2];
  logic        up_grant;
  logic        access;
  logic        access_write;
  logic [8:0]  access_address;
  logic [63:0] access_data;
  logic [1:0]  read_reader;
  logic        read_any;
  logic        tx_joint;
  logic [2:0]  tx_joint_slack;
  logic        read_both;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_din;
  logic [63:0] sram_dout;

  // Read pipeline: stage 1 is the SRAM cycle, stage 2 the read data cycle
  logic        p1_valid;
  logic        p1_head;
  logic        p1_pick;
  logic [1:0]  p1_reader;
  logic        p1_both;
  logic        p1_first;
  logic        p1_last;
  logic        p1_abort;
  logic        p1_known;
  logic [4:0]  p1_page;
  logic [1:0]  p1_frame;
  logic        p2_valid;
  logic        p2_head;
  logic        p2_pick;
  logic [1:0]  p2_reader;
  logic        p2_both;
  logic        p2_first;
  logic        p2_last;
  logic        p2_abort;
  logic [10:0] p2_length;
  logic        p2_known;
  logic        p2_good;
  logic        p2_interlink;
  logic        p2_hsr;
  logic [15:0] p2_seq;
  logic [1:0]  p2_class;
  logic        p2_vlan;
  logic        p2_tag;
  logic        p2_trailer;
  logic        rd_valid;
  logic        rd_head;
  logic        rd_pick;
  logic [1:0]  rd_reader;
  logic        rd_both;

  // Events
  logic [2:0]  drop_pending;
  logic [2:0]  drop_new;
  logic [4:0]  drop_seen;

  assign rx_length = '{a_qw_length, b_qw_length};
  assign rx_good = '{a_qw_good, b_qw_good};
  assign rx_decision = '{a_qw_decision, b_qw_decision};
  assign rx_class = '{a_qw_class, b_qw_class};
  assign rx_vlan = '{a_qw_vlan, b_qw_vlan};
  assign rx_tag = '{a_qw_tag, b_qw_tag};
  assign rx_trailer = '{a_qw_trailer, b_qw_trailer};
  assign rx_hsr = '{a_qw_hsr, b_qw_hsr};
  assign lk_valid = '{a_lk_valid, b_lk_valid};
  assign lk_commit = '{a_lk_commit, b_lk_commit};
  assign lk_class = '{a_lk_class, b_lk_class};
  assign tx_idle = '{txa_idle, txb_idle};

  // ---------------------------------------------------------------- writers

  // Shares: 24 pages for each receive port, a maximum frame that waits at
  // the uplink and the 11 pages that the port can begin meanwhile; 12 (HSR)
  // or 6 (PRP) for interlink-in
  assign share[0] = 6'd24;
  assign share[1] = 6'd24;
  assign share[DOWN] = cfg_hsr ? 6'd12 : 6'd6;

  // Interlink-in starts no frame while the previous one waits for its class queue
  assign w_valid[0] = a_qw_valid && !rx_hold[0];
  assign w_valid[1] = b_qw_valid && !rx_hold[1];
  assign w_valid[DOWN] = dn_qw_valid && !(dn_track && !w_active[DOWN]);
  assign w_last[0] = a_qw_last;
  assign w_last[1] = b_qw_last;
  assign w_last[DOWN] = dn_qw_last;

  for (genvar w = 0; w < 3; w++) begin : g_writer
    // The share check is registered, with room for one or for two more
    // pages, the second for a writer that took a page in the cycle before.
    // A page freed in the same cycle is counted one cycle late.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        share_one[w] <= 1'b0;
        share_two[w] <= 1'b0;
        took_page[w] <= 1'b0;
      end else begin
        share_one[w] <= held[w] + 6'd1 <= share[w];
        share_two[w] <= held[w] + 6'd2 <= share[w];
        took_page[w] <= w_alloc[w];
      end
    end

    assign w_page_free[w] = free_valid && (took_page[w] ? share_two[w] : share_one[w]);
    assign w_page_now[w] = w_active[w] ? w_first[w] : free_page;
    assign w_no_page_now[w] = w_active[w] ? !w_first_valid[w] : !w_write[w];

    lre_q_writer #(
      .DOWN (w == DOWN)
    ) u_writer (
      .clk            (clk),
      .rst_n          (rst_n),
      .word_valid     (w_valid[w]),
      .word_last      (w_last[w]),
      .word_take      (w_take[w]),
      .word_lost      (w_lost_out[w]),
      .request        (w_request[w]),
      .grant          (w_grant[w]),
      .write          (w_write[w]),
      .address        (w_address[w]),
      .page_free      (w_page_free[w]),
      .free_page      (free_page),
      .alloc          (w_alloc[w]),
      .alloc_first    (w_alloc_first[w]),
      .alloc_owner    (w_alloc_owner[w]),
      .alloc_previous (w_alloc_previous[w]),
      .active         (w_active[w]),
      .first_valid    (w_first_valid[w]),
      .first          (w_first[w]),
      .words          (w_words[w]),
      .lost           (w_lost[w]),
      .start          (w_start[w]),
      .finish         (w_finish[w]),
      .lose           (w_lose[w])
    );
  end

  assign a_qw_ready = w_take[0];
  assign b_qw_ready = w_take[1];
  assign dn_qw_ready = w_take[DOWN];
  assign a_qw_lost = w_lost_out[0];
  assign b_qw_lost = w_lost_out[1];

  // One writer at most allocates in a cycle, the one holding the slot
  always_comb begin
    alloc = 1'b0;
    alloc_input = 2'd0;
    alloc_first = 1'b0;
    alloc_owner = 5'd0;
    alloc_previous = 5'd0;
    alloc_hold = 1'b0;
    alloc_refs = 3'b000;
    for (int w = 0; w < 3; w++) begin
      if (w_alloc[w]) begin
        alloc = 1'b1;
        alloc_input = 2'(w);
        alloc_first = w_alloc_first[w];
        alloc_owner = w_alloc_owner[w];
        alloc_previous = w_alloc_previous[w];
      end
    end
    if (w_alloc[DOWN]) begin
      alloc_refs = 3'b011;
    end
    for (int p = 0; p < 2; p++) begin
      if (w_alloc[p]) begin
        alloc_hold = 1'b1;
        alloc_refs[1 - p] = forward_now[p];
      end
    end
  end

  // --------------------------------------------------------- frame records

  // End record of the writer that writes its last word, and a writer that
  // loses its frame
  always_comb begin
    record_end = 1'b0;
    record_page = w_page_now[DOWN];
    record_end_length = dn_qw_length;
    record_end_good = dn_qw_good;
    record_lose = 1'b0;
    record_lose_page = w_first[DOWN];
    for (int w = 0; w < 3; w++) begin
      if (w_write[w] && w_last[w]) begin
        record_end = 1'b1;
      end
      if (w_lose[w] && w_first_valid[w]) begin
        record_lose = 1'b1;
      end
      if (w_lose[w]) begin
        record_lose_page = w_first[w];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (w_write[p]) begin
        record_page = w_page_now[p];
        record_end_length = rx_length[p];
        record_end_good = rx_good[p];
      end
    end
  end

  // The first page's allocation clears the length, a loss marks it, and the
  // last word writes it. They come from the one granted writer, and at a
  // one-word frame's allocation the last word wins.
  assign record_write = (alloc && alloc_first) || record_lose || record_end;
  assign record_index = record_lose ? record_lose_page : record_page;
  assign record_write_length = record_end ? record_end_length : (record_lose ? LOST_LENGTH : 11'd0);

  always_ff @(posedge clk) begin
    if (record_write) begin
      record_length[record_index] <= record_write_length;
    end
    if (record_end) begin
      record_good[record_index] <= record_end_good;
    end
    if (record_end && !w_write[DOWN]) begin
      record_vlan[record_index] <= w_write[1] ? rx_vlan[1] : rx_vlan[0];
      record_tag[record_index] <= w_write[1] ? rx_tag[1] : rx_tag[0];
      record_trailer[record_index] <= w_write[1] ? rx_trailer[1] : rx_trailer[0];
    end
  end

  // One writer a cycle, the SRAM port's grant
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0({w_write[2], w_write[1], w_write[0]}));
      assert ($onehot0({w_lose[2], w_lose[1], w_lose[0]}));
    end
  end

  // ---------------------------------------------------------------- pages

  lre_q_pages u_pages (
    .clk            (clk),
    .rst_n          (rst_n),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .alloc          (alloc),
    .alloc_input    (alloc_input),
    .alloc_first    (alloc_first),
    .alloc_owner    (alloc_owner),
    .alloc_previous (alloc_previous),
    .alloc_hold     (alloc_hold),
    .alloc_refs     (alloc_refs),
    .leave          (leave),
    .leave_page     (leave_page),
    .leave_readers  (leave_readers),
    .finish         (finish),
    .finish_owner   (finish_owner),
    .finish_readers (finish_readers),
    .decide         (decide_pages),
    .decide_owner   (decide_owner),
    .decide_deliver (decide_deliver),
    .forward        (forward),
    .forward_owner  (forward_owner),
    .forward_reader (forward_reader),
    .next_of        (next_of),
    .next_page      (next_page),
    .held           (held)
  );

  // ------------------------------------------------ verdicts and pass-through

  for (genvar p = 0; p < 2; p++) begin : g_port
    // The engine answers a port's lookups in the order they were made, so a
    // verdict belongs to the oldest lookup of either kind. A PRP verdict only
    // retires its entry.
    assign lk_answer[p] = vd_valid && vd_port == 1'(p);
    assign verdict_here[p] = lk_answer[p] && lk_pending[p] && !lk_prp[p];
    assign verdict_forward[p] = vd_code != DUPLICATE;
    assign verdict_apply[p] = verdict_here[p] && lk_bound[p];
    assign verdict_stash[p] = verdict_here[p] && !lk_bound[p];

    // A verdict that came before the frame's first word is applied at it
    assign stash_now[p] = stash_valid[p] ? stash_forward[p] : (verdict_stash[p] && verdict_forward[p]);
    assign stash_apply[p] = w_start[p] && lk_pending[p] && !lk_bound[p]
                         && (stash_valid[p] || verdict_stash[p]);

    // Fast start: the unit is idle, nothing else waits for it, its head
    // register holds word 0 of this very frame and word 1 has been read.
    // Word 1 then reaches the unit by the cycle after the start, in time for
    // the MAC's third take.
    assign fast[p] = verdict_apply[p] && verdict_forward[p] && !lk_no_page[p] && fast_ready[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fast_ready[p] <= 1'b0;
      end else begin
        fast_ready[p] <= lk_pending[p] && lk_bound[p] && !lk_no_page[p]
                      && head_loaded[1 - p] && head_second[1 - p] && head_page[1 - p] == lk_page[p]
                      && !r_active[1 - p] && !r_start[1 - p] && !pt_valid[1 - p]
                      && !pick_waiting[1 - p] && tx_idle[1 - p] && !in_flight[1 - p];
      end
    end

    // Otherwise the frame waits in the unit's class queue, or is dropped
    // for that unit when the class queue is full
    assign verdict_pass[p] = verdict_apply[p] && verdict_forward[p] && !lk_no_page[p] && !fast[p];
    assign stash_pass[p] = stash_apply[p] && stash_now[p] && w_write[p];
    assign pass_push[p] = (verdict_pass[p] || stash_pass[p]) && !pt_full[1 - p][lk_frame_class[p]];
    assign pass_drop[p] = (verdict_pass[p] || stash_pass[p]) && pt_full[1 - p][lk_frame_class[p]];

    assign pt_push[1 - p] = pass_push[p];
    assign pt_push_class[1 - p] = lk_frame_class[p];
    assign pt_push_page[1 - p] = verdict_apply[p] ? lk_page[p] : free_page;

    // Pages of the frame being written carry the other unit's reference
    assign forward_now[p] = frame_forward[p] || (stash_pass[p] && pass_push[p]);

    // Lookup list. Only the newest lookup can still wait for its frame's first
    // word, since a later tag word comes after every word of that frame. A PRP
    // lookup leaves after its frame's last word and enters bound, without a page.
    assign lk_pending[p] = lk_count[p] != 2'd0;
    assign lk_bound[p] = lk_list_bound[p][0];
    assign lk_page[p] = lk_list_page[p][0];
    assign lk_no_page[p] = lk_list_no_page[p][0];
    assign lk_frame_class[p] = lk_list_class[p][0];
    assign lk_prp[p] = lk_list_prp[p][0];
    assign lk_push[p] = lk_valid[p];
    assign lk_pop[p] = (lk_answer[p] && lk_pending[p]) || stash_apply[p];
    assign lk_slot[p] = lk_count[p] - 2'(lk_pop[p]);
    assign lk_newest[p] = lk_slot[p] - 2'd1;
    assign lk_bind[p] = w_start[p] && lk_pending[p] && !stash_apply[p]
                     && !lk_list_bound[p][lk_count[p] - 2'd1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lk_count[p] <= 2'd0;
        stash_valid[p] <= 1'b0;
        stash_forward[p] <= 1'b0;
        frame_forward[p] <= 1'b0;
      end else begin
        lk_count[p] <= lk_count[p] + 2'(lk_push[p]) - 2'(lk_pop[p]);
        if ((lk_push[p] && !lk_commit[p]) || lk_pop[p]) begin
          stash_valid[p] <= 1'b0;
        end else if (verdict_stash[p]) begin
          stash_valid[p] <= 1'b1;
        end
        if (verdict_stash[p]) begin
          stash_forward[p] <= verdict_forward[p];
        end

        if (w_finish[p]) begin
          frame_forward[p] <= 1'b0;
        end else if (stash_pass[p] && pass_push[p]) begin
          frame_forward[p] <= 1'b1;
        end else if ((pass_push[p] || fast[p]) && w_active[p] && w_first[p] == lk_page[p]) begin
          frame_forward[p] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < LOOKUPS - 1; i++) begin
        if (lk_pop[p]) begin
          lk_list_bound[p][i] <= lk_list_bound[p][i + 1];
          lk_list_page[p][i] <= lk_list_page[p][i + 1];
          lk_list_no_page[p][i] <= lk_list_no_page[p][i + 1];
          lk_list_class[p][i] <= lk_list_class[p][i + 1];
          lk_list_prp[p][i] <= lk_list_prp[p][i + 1];
        end
      end
      for (int i = 0; i < LOOKUPS; i++) begin
        if (lk_bind[p] && lk_newest[p] == 2'(i)) begin
          lk_list_bound[p][i] <= 1'b1;
          lk_list_page[p][i] <= free_page;
          lk_list_no_page[p][i] <= !w_write[p];
        end
        if (lk_push[p] && lk_slot[p] == 2'(i)) begin
          lk_list_bound[p][i] <= w_active[p] || w_start[p] || lk_commit[p];
          lk_list_page[p][i] <= w_page_now[p];
          lk_list_no_page[p][i] <= w_no_page_now[p] || lk_commit[p];
          lk_list_class[p][i] <= lk_class[p];
          lk_list_prp[p][i] <= lk_commit[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(lk_push[p] && lk_count[p] == 2'(LOOKUPS) && !lk_pop[p]));
        assert (!(lk_answer[p] && !lk_pending[p]));
      end
    end

  end

  assign txa_fast_start = fast[1];
  assign txb_fast_start = fast[0];

  // A verdict reaches the pages at once; a stashed one sets the reference
  // bit through the allocation of the frame's first page instead.
  always_comb begin
    forward = 1'b0;
    forward_owner = 5'd0;
    forward_reader = 2'd0;
    for (int p = 0; p < 2; p++) begin
      if (verdict_apply[p] && verdict_forward[p] && !lk_no_page[p] && (fast[p] || !pt_full[1 - p][lk_frame_class[p]])) begin
        forward = 1'b1;
        forward_owner = lk_page[p];
        forward_reader = 2'(1 - p);
      end
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_pass_queue
    lre_q_class u_pass (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (pt_push[t]),
      .push_class (pt_push_class[t]),
      .push_page  (pt_push_page[t]),
      .full       (pt_full[t]),
      .pop        (pt_pop[t]),
      .top_valid  (pt_valid[t]),
      .top_class  (pt_class[t]),
      .top_page   (pt_page[t])
    );
  end

  // Head register of each transmit unit, words 0 and 1 of the other port's
  // latest frame, each read once it is written. A fast start waits for the
  // grant of word 1, so word 1 enters the unit's buffer ahead of every later
  // word of the frame, which the reader asks for only after the start.
  for (genvar t = 0; t < 2; t++) begin : g_head
    // Mode of the other port's frame, sampled by the parser at its first word
    always_ff @(posedge clk) begin
      if (w_start[1 - t]) begin
        rx_frame_hsr[1 - t] <= rx_hsr[1 - t];
      end
    end

    // Word 1 is read even when its frame has ended
    assign head_writing[t] = w_active[1 - t] && w_first_valid[1 - t] && w_first[1 - t] == head_page[t];
    assign head_want[t] = !head_inflight[t]
                       && ((!head_first[t] && rx_frame_hsr[1 - t] && w_active[1 - t] && w_first_valid[1 - t] && !w_lost[1 - t]
                            && w_words[1 - t] != 8'd0 && !r_active[t])
                           || (head_first[t] && !head_second[t] && (!head_writing[t] || w_words[1 - t] >= 8'd2)));
    assign head_inflight[t] = (p1_valid && p1_head && p1_reader == 2'(t))
                           || (p2_valid && p2_head && p2_reader == 2'(t));

    // The request is registered and skips the cycle after its own grant,
    // whose state it has not seen yet
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_wait[t] <= 1'b0;
      end else begin
        head_wait[t] <= head_want[t] && !head_grant[t];
      end
    end

    assign head_request[t] = head_wait[t];
    assign head_address[t] = head_first[t] ? {head_page[t], 4'd1} : {w_first[1 - t], 4'd0};

    // A new frame may reuse the page number of the one in the register, so
    // its start clears the register's state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_first[t] <= 1'b0;
        head_second[t] <= 1'b0;
        head_loaded[t] <= 1'b0;
      end else begin
        if (w_start[1 - t]) begin
          head_first[t] <= 1'b0;
          head_second[t] <= 1'b0;
        end else if (head_grant[t]) begin
          head_first[t] <= 1'b1;
          head_second[t] <= head_first[t];
        end
        if (w_start[1 - t] || (head_grant[t] && !head_first[t])) begin
          head_loaded[t] <= 1'b0;
        end else if (rd_valid && rd_head && rd_first && rd_reader == 2'(t) && head_first[t]) begin
          head_loaded[t] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_grant[t] && !head_first[t]) begin
        head_page[t] <= w_first[1 - t];
      end
    end
  end

  // ------------------------------------------------------ delivery decisions

  for (genvar p = 0; p < 2; p++) begin : g_decision
    // Pacing: the writer takes no word of the port while its lookups or
    // undecided frames are at their limit, so no list overflows
    assign rx_hold[p] = dq_count[p] == 3'(DECISIONS)
                     || lk_count[p] >= 2'(HOLD_LOOKUPS);

    assign dq_push[p] = w_finish[p];
    assign dq_write[p] = dq_read[p] + dq_count[p][1:0];
    assign dl_push[p] = dl_valid && dl_port == 1'(p);
    assign decide_engine[p] = dq_kind[p][dq_read[p]] == DECIDE_HSR
                           || (dq_kind[p][dq_read[p]] == DECIDE_PRP && !dq_lost[p][dq_read[p]]);
    assign decide_ready[p] = dq_count[p] != 3'd0 && (!decide_engine[p] || dl_count[p] != 3'd0);
    assign dl_pop[p] = decide && decide_port == 1'(p) && decide_engine[p];
    assign dl_slot[p] = dl_count[p] - 3'(dl_pop[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dq_read[p] <= 2'd0;
        dq_count[p] <= 3'd0;
        dl_count[p] <= 3'd0;
      end else begin
        dq_count[p] <= dq_count[p] + 3'(dq_push[p]) - 3'(decide && decide_port == 1'(p));
        if (decide && decide_port == 1'(p)) begin
          dq_read[p] <= dq_read[p] + 2'd1;
        end
        dl_count[p] <= dl_count[p] + 3'(dl_push[p]) - 3'(dl_pop[p]);
      end
    end

    // Decisions of the engine in arrival order, oldest at bit 0
    always_ff @(posedge clk) begin
      for (int i = 0; i < DECISIONS - 1; i++) begin
        if (dl_pop[p]) begin
          dl_list[p][i] <= dl_list[p][i + 1];
        end
      end
      for (int i = 0; i < DECISIONS; i++) begin
        if (dl_push[p] && dl_slot[p] == 3'(i)) begin
          dl_list[p][i] <= dl_deliver;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (dq_push[p]) begin
        dq_page[p][dq_write[p]] <= w_page_now[p];
        dq_no_page[p][dq_write[p]] <= w_no_page_now[p];
        dq_kind[p][dq_write[p]] <= rx_decision[p];
        dq_good[p][dq_write[p]] <= rx_good[p];
        dq_lost[p][dq_write[p]] <= w_lost[p] || w_lose[p];
        dq_class[p][dq_write[p]] <= rx_class[p];
      end
    end

    // Checked out of reset only: a random start may hold anything before it
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(dq_push[p] && dq_count[p] == 3'(DECISIONS) && !(decide && decide_port == 1'(p))));
        assert (!(dl_push[p] && dl_count[p] == 3'(DECISIONS) && !dl_pop[p]));
      end
    end
  end

  // One decision a cycle, the ports taking turns
  assign decide_port = decide_ready[1] && (!decide_ready[0] || decide_turn);
  assign decide = decide_ready[0] || decide_ready[1];
  assign head_index = dq_read[decide_port];
  assign head_engine = decide_engine[decide_port];
  assign head_deliver = !dq_no_page[decide_port][head_index] && !dq_lost[decide_port][head_index]
                     && (head_engine ? dl_list[decide_port][0]
                                     : dq_kind[decide_port][head_index] == DECIDE_DELIVER);
  assign up_push = decide && head_deliver;
  assign decide_owner = dq_page[decide_port][head_index];
  assign decide_deliver = up_push;

  // A frame that never got its first page has no owner number of its own. Its
  // decision stays away from the page table, where it would free the pages of
  // the frame that holds that number now.
  assign decide_pages = decide && !dq_no_page[decide_port][head_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_turn <= 1'b0;
      evt_dup <= 1'b0;
    end else begin
      if (decide) begin
        decide_turn <= !decide_port;
      end
      evt_dup <= decide && head_engine && !dl_list[decide_port][0]
              && dq_good[decide_port][head_index] && !dq_lost[decide_port][head_index];
    end
  end

  lre_q_list u_up_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (up_push),
    .push_class (dq_class[decide_port][head_index]),
    .push_page  (decide_owner),
    .pop        (up_pop),
    .top_valid  (up_valid),
    .top_class  (up_class),
    .top_page   (up_page)
  );

  // ------------------------------------------------------------ interlink-in

  assign dn_eligible = dn_done || w_lost[DOWN] || w_lose[DOWN]
                    || (!dn_hsr && w_words[DOWN] >= 8'(PRP_START_WORDS));
  assign dn_push = dn_track && dn_eligible && !dn_full[dn_class];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_track <= 1'b0;
      dn_done <= 1'b0;
    end else begin
      if (dn_push) begin
        dn_track <= 1'b0;
      end else if (w_alloc[DOWN] && w_alloc_first[DOWN]) begin
        dn_track <= 1'b1;
      end
      // A one-word frame ends at the allocation of its first page, before
      // dn_track is set. A later page never counts, because a PRP frame
      // pushed at 48 words has dn_track low while it is still written.
      if (dn_push) begin
        dn_done <= 1'b0;
      end else if (w_finish[DOWN] && (dn_track || (w_alloc[DOWN] && w_alloc_first[DOWN]))) begin
        dn_done <= 1'b1;
      end
    end
  end

  // The frame's first page stays in the writer until the push, since the
  // writer starts no frame while dn_track is set
  always_ff @(posedge clk) begin
    if (w_alloc[DOWN] && w_alloc_first[DOWN]) begin
      dn_class <= dn_qw_class;
      dn_hsr <= cfg_hsr;
    end
  end

  // The frame's mode travels with its page, for the pick and the transmit units
  lre_q_class #(
    .BITS (6)
  ) u_down_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (dn_push),
    .push_class (dn_class),
    .push_page  ({dn_hsr, w_first[DOWN]}),
    .full       (dn_full),
    .pop        (dn_pop),
    .top_valid  (dn_top_valid),
    .top_class  (dn_top_class),
    .top_page   ({dn_top_hsr, dn_top_page})
  );

  lre_q_pick u_pick (
    .clk          (clk),
    .rst_n        (rst_n),
    .top_valid    (dn_top_valid),
    .top_class    (dn_top_class),
    .top_page     (dn_top_page),
    .top_hsr      (dn_top_hsr),
    .pop          (dn_pop),
    .pick_page    (pick_page),
    .pick_class   (pick_class),
    .pick_seq     (pick_seq),
    .pick_hsr     (pick_hsr),
    .start_a      (il_start[0]),
    .start_b      (il_start[1]),
    .waiting_a    (pick_waiting[0]),
    .waiting_b    (pick_waiting[1]),
    .seq_take     (seq_take),
    .seq_value    (seq_value),
    .read_request (pick_read_request),
    .read_address (pick_read_address),
    .read_grant   (pick_read_grant),
    .read_done    (pick_read_done),
    .read_address_bytes ({rd_data[63:48], rd_data[31:0]}),
    .ins_valid    (ins_valid),
    .ins_ready    (ins_ready),
    .ins_bucket   (ins_bucket),
    .ins_rem      (ins_rem),
    .ins_seq      (ins_seq),
    .ins_written  (ins_written)
  );

  // ---------------------------------------------------------------- readers

  // Transmit units: the fast start first, then by class, pass-through ahead
  // of an interlink frame of the same class
  for (genvar t = 0; t < 2; t++) begin : g_tx_start
    logic take_pass;
    logic take_pick;
    assign take_pass = pt_valid[t] && (!pick_waiting[t] || pt_class[t] >= pick_class);
    assign take_pick = pick_waiting[t] && !take_pass;
    assign r_start[t] = fast[1 - t] || (!r_active[t] && (take_pass || take_pick));
    assign r_start_fast[t] = fast[1 - t];
    assign r_start_page[t] = fast[1 - t] ? lk_page[1 - t] : (take_pass ? pt_page[t] : pick_page);
    assign r_start_source[t] = (fast[1 - t] || take_pass) ? 2'(1 - t) : 2'(DOWN);
    assign pt_pop[t] = !fast[1 - t] && !r_active[t] && take_pass;
    assign il_start[t] = !fast[1 - t] && !r_active[t] && take_pick;

    // Interlink frames are the ones read from interlink-in
    assign r_interlink[t] = r_source[t] == 2'(DOWN);
    assign r_seq[t] = tx_seq[t];
    assign r_hsr[t] = tx_hsr[t];
    assign r_class[t] = 2'd0;

    always_ff @(posedge clk) begin
      if (r_start[t]) begin
        tx_seq[t] <= pick_seq;
        tx_hsr[t] <= pick_hsr;
      end
    end
  end

  // While the transmit units read a PRP frame that is sent cut-through word
  // by word each on its own, a burst of interlink-out takes every slot that
  // interlink-in could use, one queue word for each 32 bytes of the uplink
  // frame. Interlink-out then starts no frame while interlink-in catches up,
  // until the transmit units have the words that they send during the burst
  // in hand, two of them in their buffers. A writer that asked for a slot
  // within the last four cycles is catching up, since at line rate it asks
  // every eight. A push may change the frame at the head, so it holds the
  // start for a cycle while interlink-in is behind. Units that read the
  // frame together, at the same word, leave interlink-in its slot beside a
  // burst, and interlink-out does not wait for them.
  always_comb begin
    dn_read = 8'd0;
    for (int t = 0; t < 2; t++) begin
      if (r_active[t] && r_interlink[t] && r_first[t] == w_first[DOWN] && r_count[t] > dn_read) begin
        dn_read = r_count[t];
      end
    end
  end

  assign up_need = 6'((record_length[up_page] + 11'd31) >> 5);
  assign tx_together = r_active[0] && r_active[1] && r_interlink[0] && r_interlink[1]
                    && r_first[0] == r_first[1] && r_count[0] == r_count[1];
  assign dn_short = dn_cut && !tx_together && (w_request[DOWN] || dn_recent != 2'd0)
                 && (w_words[DOWN] + 8'(TX_BUFFER_WORDS) < dn_read + 8'(up_need) || up_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_cut <= 1'b0;
      dn_recent <= 2'd0;
      up_hold <= 1'b0;
    end else begin
      if (w_request[DOWN]) begin
        dn_recent <= 2'd3;
      end else if (dn_recent != 2'd0) begin
        dn_recent <= dn_recent - 2'd1;
      end
      if (w_finish[DOWN] || w_lose[DOWN]) begin
        dn_cut <= 1'b0;
      end else if (dn_push && !dn_done && !w_lost[DOWN]) begin
        dn_cut <= 1'b1;
      end
      up_hold <= dn_short;
    end
  end

  assign r_start[UP] = !r_active[UP] && up_valid && !up_hold;
  assign r_start_fast[UP] = 1'b0;
  assign r_start_page[UP] = up_page;
  assign r_start_source[UP] = NO_SOURCE;
  assign up_pop = r_start[UP];

  assign r_interlink[UP] = 1'b0;
  assign r_seq[UP] = 16'd0;
  assign r_hsr[UP] = 1'b0;
  assign r_class[UP] = up_frame_class;

  always_ff @(posedge clk) begin
    if (r_start[UP]) begin
      up_frame_class <= up_class;
    end
  end

  assign r_take[0] = txa_rd_take;
  assign r_take[1] = txb_rd_take;
  assign r_take[UP] = up_rd_take;

  for (genvar r = 0; r < 3; r++) begin : g_reader
    // Cut-through: a word is read only once written. An interlink frame
    // stays one word behind its writer, so its length is known by the word
    // that carries its FCS. Whether the writer is still on the frame after
    // this edge is registered, so the record is complete one cycle after
    // the last word's write.
    always_comb begin
      r_source_words[r] = 8'd0;
      r_source_next[r] = 1'b0;
      for (int w = 0; w < 3; w++) begin
        if (r_source[r] == 2'(w)) begin
          r_source_words[r] = w_words[w];
          r_source_next[r] = w_active[w] && w_first_valid[w] && w_first[w] == r_first[r] && !w_finish[w];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        r_source_active[r] <= 1'b0;
      end else begin
        r_source_active[r] <= r_source_next[r] && !r_start[r];
      end
    end

    // The frame record seen by the reader, registered: a word is taken as
    // the last only once the record of a finished frame is in here
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        r_fresh[r] <= 1'b0;
        r_complete[r] <= 1'b0;
        r_lost[r] <= 1'b0;
      end else begin
        r_fresh[r] <= r_start[r];
        r_complete[r] <= !r_source_active[r] && !r_start[r] && !r_fresh[r];
        r_lost[r] <= r_length[r] == LOST_LENGTH && !r_start[r];
      end
    end

    assign r_length[r] = record_length[r_first[r]];
    assign r_good[r] = record_good[r_first[r]];
    assign r_last_word_next[r] = 8'((r_length[r] - 11'd1) >> 3);

    always_ff @(posedge clk) begin
      r_last_word[r] <= r_last_word_next[r];
    end

    // Whether a word can be read is registered, so the SRAM port's requests
    // come from registers. It follows the reader's own grant at once and
    // the writer's words a cycle late, which only holds the reader back.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        r_available[r] <= 1'b0;
      end else if (r_start[r]) begin
        r_available[r] <= 1'b0;
      end else if (r_source_next[r]) begin
        r_available[r] <= r_grant[r] ? (r_interlink[r] ? r_count_ahead[r] + 8'd1 : r_count_ahead[r]) < r_source_words[r]
                                     : (r_interlink[r] ? r_count_ahead[r] : r_count[r]) < r_source_words[r];
      end else begin
        r_available[r] <= !r_source_active[r] && !r_fresh[r]
                       && (r_grant[r] ? r_count_ahead[r] : r_count[r]) <= r_last_word_next[r];
      end
    end

    assign r_cancel[r] = r_lost[r] && !r_fresh[r];
    assign r_last[r] = r_complete[r] && !r_source_active[r] && r_count[r] == r_last_word[r];

    lre_q_reader #(
      .ROOM (r == UP ? UP_BUFFER_WORDS : TX_BUFFER_WORDS)
    ) u_reader (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (r_start[r]),
      .start_fast   (r_start_fast[r]),
      .start_page   (r_start_page[r]),
      .start_source (r_start_source[r]),
      .active       (r_active[r]),
      .first        (r_first[r]),
      .page         (r_page[r]),
      .count        (r_count[r]),
      .count_ahead  (r_count_ahead[r]),
      .source       (r_source[r]),
      .available    (r_available[r]),
      .cancel       (r_cancel[r]),
      .request      (r_request[r]),
      .space        (r_space[r]),
      .grant        (r_grant[r]),
      .last         (r_last[r]),
      .next_page    (next_page),
      .address      (r_address[r]),
      .finish       (r_finish[r]),
      .leave        (r_leave[r]),
      .leave_page   (r_leave_page[r]),
      .take         (r_take[r])
    );
  end

  // ------------------------------------------------------------ SRAM port

  // Head reads, receive writes at line rate, transmit reads and
  // interlink-out reads carry a deadline and are served earliest deadline
  // first. Each holds its slack, the cycles that it can still wait, in a
  // register. A head read, a receive write or a transmit read starts at a
  // fixed slack and counts it down while it waits. Interlink-out takes its
  // slack from the words that it has in hand once its frame has started.
  // The scheduler's reads, interlink-in writes and receive writes above
  // line rate take the slots that no deadline wants.
  function automatic logic [2:0] countdown(input logic [2:0] slack);
    return slack == 3'd0 ? 3'd0 : slack - 3'd1;
  endfunction

  // Receive pacing: a port's write carries a deadline only once 8 cycles
  // have passed since its previous such write was first requested. A port
  // at line rate offers a queue word exactly every 8 cycles, so each of its
  // writes has one. A faster port writes its further words in free slots.
  for (genvar p = 0; p < 2; p++) begin : g_pace
    assign rx_due[p] = w_request[p] && (rx_timed[p] || rx_spacing[p] == 3'd7);
    assign extra_request[p] = w_request[p] && !rx_due[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_spacing[p] <= 3'd7;
        rx_timed[p] <= 1'b0;
      end else begin
        if (rx_due[p] && !rx_timed[p]) begin
          rx_spacing[p] <= 3'd0;
        end else if (rx_spacing[p] != 3'd7) begin
          rx_spacing[p] <= rx_spacing[p] + 3'd1;
        end
        rx_timed[p] <= rx_due[p] && !w_grant[p];
      end
    end
  end

  // Slack counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_slack <= '{RX_SLACK, RX_SLACK};
      tx_slack <= '{TX_SLACK, TX_SLACK};
      head_slack <= '{HEAD_SLACK, HEAD_SLACK};
      up_started <= 1'b0;
      up_behind <= 4'd0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        rx_slack[k] <= (rx_due[k] && !w_grant[k]) ? countdown(rx_slack[k]) : RX_SLACK;
        tx_slack[k] <= (r_request[k] && !r_grant[k]) ? countdown(tx_slack[k]) : TX_SLACK;
        head_slack[k] <= (head_request[k] && !head_grant[k]) ? countdown(head_slack[k]) : HEAD_SLACK;
      end
      if (r_start[UP]) begin
        up_started <= 1'b0;
        up_behind <= 4'(UP_BUFFER_WORDS) - r_space[UP] - 4'(r_take[UP]);
      end else if (r_take[UP] && up_behind != 4'd0) begin
        up_behind <= up_behind - 4'd1;
      end else if (r_take[UP]) begin
        up_started <= 1'b1;
      end
    end
  end

  // Interlink-out takes a queue word every two cycles once it streams, and
  // a read reaches its buffer four cycles after the grant. With L words in
  // hand or on their way its slack is 2L - 4 cycles. Its frame has started
  // with the first take after the words of the previous frame have gone,
  // and until then a read can wait.
  always_comb begin
    case (r_space[UP])
      4'd0, 4'd1, 4'd2: up_slack = 3'd7;
      4'd3:             up_slack = 3'd6;
      4'd4:             up_slack = 3'd4;
      4'd5:             up_slack = 3'd2;
      default:          up_slack = 3'd0;
    endcase
    if (!up_started) begin
      up_slack = IDLE_SLACK;
    end
  end

  // Both transmit units read the same interlink frame, and when they ask
  // for the same word in the same cycle one read serves both: its data goes
  // to both buffers and both readers move on. In PRP the two units send the
  // same frames at the same rate, so once they start a frame together every
  // word is read once, and interlink-in keeps one slot in eight beside a
  // burst of interlink-out (see the catch-up hold below).
  assign tx_joint = r_request[0] && r_request[1] && r_interlink[0] && r_interlink[1]
                 && r_first[0] == r_first[1] && r_count[0] == r_count[1]
                 && r_last[0] == r_last[1] && r_cancel[0] == r_cancel[1] && r_complete[0] == r_complete[1];
  assign tx_joint_slack = tx_slack[1] < tx_slack[0] ? tx_slack[1] : tx_slack[0];

  // Least slack first, ties in this order; a joint read takes transmit A's place
  assign due_request = {r_request[1] && !tx_joint, r_request[0], rx_due[1], rx_due[0],
                        r_request[UP], head_request[1], head_request[0]};
  assign due_slack = '{head_slack[0], head_slack[1], up_slack, rx_slack[0], rx_slack[1],
                       tx_joint ? tx_joint_slack : tx_slack[0], tx_slack[1]};
  assign any_due = due_request != 7'd0;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      due_grant[i] = due_request[i];
      for (int j = 0; j < 7; j++) begin
        if (j != i && due_request[j]
            && (due_slack[j] < due_slack[i] || (due_slack[j] == due_slack[i] && j < i))) begin
          due_grant[i] = 1'b0;
        end
      end
    end
  end

  assign head_grant[0] = due_grant[0];
  assign head_grant[1] = due_grant[1];
  assign any_head = head_grant[0] || head_grant[1];
  assign up_grant = due_grant[2];
  assign w_grant[0] = due_grant[3] || extra_grant[0];
  assign w_grant[1] = due_grant[4] || extra_grant[1];
  assign r_grant[0] = due_grant[5];
  assign r_grant[1] = due_grant[6] || (tx_joint && due_grant[5]);
  assign read_both = r_grant[0] && r_grant[1];
  assign r_grant[UP] = up_grant;
  assign pick_read_grant = pick_read_request && !any_due;
  assign w_grant[DOWN] = w_request[DOWN] && !any_due && !pick_read_request;
  assign extra_grant[0] = extra_request[0] && !any_due && !pick_read_request && !w_request[DOWN];
  assign extra_grant[1] = extra_request[1] && !extra_request[0] && !any_due && !pick_read_request
                       && !w_request[DOWN];

  // Granted reader, for the chain and record reads
  always_comb begin
    read_any = 1'b0;
    read_reader = 2'd0;
    for (int r = 0; r < 3; r++) begin
      if (r_grant[r]) begin
        read_any = 1'b1;
        read_reader = 2'(r);
      end
    end
  end

  assign next_of = r_page[read_reader];

  // Access of the cycle
  always_comb begin
    access = 1'b0;
    access_write = 1'b0;
    access_address = 9'd0;
    access_data = dn_qw_data;
    for (int t = 0; t < 2; t++) begin
      if (head_grant[t]) begin
        access = 1'b1;
        access_address = head_address[t];
      end
    end
    for (int r = 0; r < 3; r++) begin
      if (r_grant[r] && !r_cancel[r]) begin
        access = 1'b1;
        access_address = r_address[r];
      end
    end
    if (pick_read_grant) begin
      access = 1'b1;
      access_address = pick_read_address;
    end
    for (int w = 0; w < 3; w++) begin
      if (w_write[w]) begin
        access = 1'b1;
        access_write = 1'b1;
        access_address = w_address[w];
      end
    end
    if (w_write[0]) begin
      access_data = a_qw_data;
    end else if (w_write[1]) begin
      access_data = b_qw_data;
    end
  end

  // SRAM inputs come straight from registers without reset; srst_n gates the enable
  always_ff @(posedge clk) begin
    sram_enable <= access;
    sram_write <= access_write;
    sram_address <= access_address;
    sram_din <= access_data;
  end

  lre_sram_512x64 u_sram (
    .clk  (clk),
    .men  (sram_enable && srst_n),
    .wen  (sram_write),
    .ren  (!sram_write),
    .addr (sram_address),
    .din  (sram_din),
    .dout (sram_dout)
  );

  // Page table updates of the granted reader, or of both transmit readers
  // after a joint read, which leave the same page and end the same frame
  always_comb begin
    leave = 1'b0;
    leave_page = 5'd0;
    leave_readers = 3'd0;
    finish = 1'b0;
    finish_owner = 5'd0;
    finish_readers = 3'd0;
    for (int r = 0; r < 3; r++) begin
      if (r_leave[r]) begin
        leave = 1'b1;
        leave_page = r_leave_page[r];
        leave_readers[r] = 1'b1;
      end
      if (r_finish[r]) begin
        finish = 1'b1;
        finish_owner = r_first[r];
        finish_readers[r] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ read words

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      p1_valid <= any_head || read_any || pick_read_grant;
      p2_valid <= p1_valid;
      rd_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_head <= any_head;
    p1_pick <= pick_read_grant;
    p1_reader <= any_head ? {1'b0, head_grant[1]} : read_reader;
    p1_both <= read_both;
    p1_first <= any_head ? !(head_grant[0] ? head_address[0][0] : head_address[1][0])
                         : r_count[read_reader] == 8'd0;
    p1_last <= r_last[read_reader];
    p1_abort <= r_cancel[read_reader];
    p1_known <= r_complete[read_reader];
    p1_page <= r_first[read_reader];

    p2_head <= p1_head;
    p2_pick <= p1_pick;
    p2_reader <= p1_reader;
    p2_both <= p1_both;
    p2_first <= p1_first;
    p2_last <= p1_last;
    p2_abort <= p1_abort;
    p2_known <= p1_known;

    // Fields of the whole frame are taken a cycle after the grant. A reader
    // that ended its frame at the grant starts the next one one edge later
    // at the earliest, and with a known length the record no longer moves.
    p2_length <= r_length[p1_frame];
    p2_good <= r_good[p1_frame];
    p2_interlink <= r_interlink[p1_frame];
    p2_seq <= r_seq[p1_frame];
    p2_class <= r_class[p1_frame];
    p2_hsr <= r_hsr[p1_frame];
    p2_vlan <= record_vlan[p1_page];
    p2_tag <= record_tag[p1_page];
    p2_trailer <= record_trailer[p1_page];

    rd_first <= p2_first;
    rd_last <= p2_last;
    rd_abort <= p2_abort;
    rd_length <= p2_length;
    rd_length_known <= p2_known;
    rd_good <= p2_good;
    rd_interlink <= p2_interlink;
    rd_hsr <= p2_hsr;
    rd_seq <= p2_seq;
    rd_class <= p2_class;
    rd_vlan <= p2_vlan;
    rd_tag <= p2_tag;
    rd_trailer <= p2_trailer;

    // Read data is registered at the pin face with nothing in front
    rd_data <= sram_dout;
    rd_head <= p2_head;
    rd_pick <= p2_pick;
    rd_reader <= p2_reader;
    rd_both <= p2_both;
  end

  assign pick_read_done = rd_valid && rd_pick;
  assign p1_frame = p1_reader[1] ? 2'(UP) : {1'b0, p1_reader[0]};

  // Words on their way to a transmit unit, which is not idle yet
  for (genvar t = 0; t < 2; t++) begin : g_flight
    assign in_flight[t] = (p1_valid && !p1_head && !p1_pick && (p1_reader == 2'(t) || p1_both))
                       || (p2_valid && !p2_head && !p2_pick && (p2_reader == 2'(t) || p2_both))
                       || (rd_valid && !rd_head && !rd_pick && (rd_reader == 2'(t) || rd_both));
  end
  // A joint read is named by transmit B and goes to both units
  assign txa_rd_valid = rd_valid && !rd_head && !rd_pick && (rd_reader == 2'd0 || rd_both);
  assign txb_rd_valid = rd_valid && !rd_head && !rd_pick && rd_reader == 2'd1;
  assign up_rd_valid = rd_valid && !rd_pick && rd_reader == 2'(UP);
  assign txa_rd_head = rd_valid && rd_head && rd_reader == 2'd0;
  assign txb_rd_head = rd_valid && rd_head && rd_reader == 2'd1;

  // ----------------------------------------------------------------- events

  // Drops are registered where they happen and counted a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 5'd0;
    end else begin
      drop_seen <= {pass_drop[1], pass_drop[0], w_lose[2], w_lose[1], w_lose[0]};
    end
  end

  always_comb begin
    drop_new = 3'd0;
    for (int k = 0; k < 5; k++) begin
      drop_new = drop_new + 3'(drop_seen[k]);
    end
  end

  // Drops of one cycle leave as one pulse a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 3'd0;
      evt_drop <= 1'b0;
    end else begin
      drop_pending <= drop_pending + drop_new - 3'(drop_pending != 3'd0);
      evt_drop <= drop_pending != 3'd0;
    end
  end

endmodule
