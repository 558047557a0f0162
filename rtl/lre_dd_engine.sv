// Duplicate-discard engine of one pair. Its WAYS way macros and their window macros are
// single-port and always share one address, so the engine runs one operation every two
// cycles, a read slot followed by a write slot. The arbiter takes lookups first, then
// commits and inserts in arrival order, then the sweep, and drives the SRAM address
// straight from the chosen request. The update takes one cycle from the registered read
// data, and the previous write register stands in for it when two operations in a row
// use the same bucket.
module lre_dd_engine #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        test_mode,

  input  logic [15:0] cfg_age_period,
  input  logic [4:0]  cfg_forget_age,

  input  logic        a_lk_valid,
  input  logic        a_lk_commit,
  input  logic [7:0]  a_lk_bucket,
  input  logic [39:0] a_lk_rem,
  input  logic [15:0] a_lk_seq,
  input  logic        a_end_valid,
  input  logic        a_end_good,

  input  logic        b_lk_valid,
  input  logic        b_lk_commit,
  input  logic [7:0]  b_lk_bucket,
  input  logic [39:0] b_lk_rem,
  input  logic [15:0] b_lk_seq,
  input  logic        b_end_valid,
  input  logic        b_end_good,

  input  logic        ins_valid,
  output logic        ins_ready,
  input  logic [7:0]  ins_bucket,
  input  logic [39:0] ins_rem,
  input  logic [15:0] ins_seq,
  output logic        ins_written,

  output logic        vd_valid,
  output logic        vd_port,
  output logic [1:0]  vd_code,

  output logic        dl_valid,
  output logic        dl_port,
  output logic        dl_deliver,

  output logic        ready
);

  localparam int WINDOWS = (WAYS + 1) / 2;
  localparam logic [1:0] VERDICT_NEW = 2'd0;
  localparam logic [1:0] VERDICT_PENDING = 2'd1;
  localparam logic [1:0] VERDICT_DUPLICATE = 2'd2;

  // Slot phase and clear
  logic        phase;
  logic        clearing;
  logic [7:0]  clear_bucket;

  // Arbiter
  logic        lookup_a;
  logic        lookup_b;
  logic        last_lookup_b;
  logic        commit_a;
  logic        commit_b;
  logic        arrive_a;
  logic        arrive_b;
  logic        arrive_insert;
  logic        a_before_b;
  logic        a_before_insert;
  logic        b_before_insert;
  logic        oldest_a;
  logic        oldest_b;
  logic        oldest_insert;
  logic        slot_free;
  logic        pick_lookup_a;
  logic        pick_lookup_b;
  logic        pick_commit_a;
  logic        pick_commit_b;
  logic        pick_insert;
  logic        pick_sweep;
  logic        issue;
  logic [7:0]  issue_bucket;
  logic [39:0] issue_rem;
  logic [15:0] issue_seq;

  // Insert request
  logic        insert_full;
  logic [7:0]  insert_bucket;
  logic [39:0] insert_rem;
  logic [15:0] insert_seq;

  // Aging
  logic [9:0]  prescale;
  logic [15:0] period_count;
  logic        period_due;
  logic        tick;
  logic        sweep_active;
  logic [7:0]  sweep_bucket;

  // Operation in the pipeline
  logic        request_valid;
  logic        update_valid;
  logic        op_verdict;
  logic        op_commit;
  logic        op_record;
  logic        op_close;
  logic        op_sweep;
  logic        op_insert;
  logic        op_port;
  logic [7:0]  request_bucket;
  logic [39:0] request_rem;
  logic [15:0] request_seq;
  logic        forward_set;
  logic [7:0]  other_bucket;
  logic [39:0] other_rem;
  logic [15:0] other_seq;
  logic        key_match;

  // Decision
  logic [WAYS-1:0] lane_hit;
  logic [WAYS-1:0] lane_seen;
  logic [WAYS-1:0] lane_valid;
  logic [1:0]      lane_rank [WAYS];
  logic [WAYS-1:0] lane_target;
  logic [WAYS-1:0] lane_bump;
  logic [WAYS-1:0] candidate;
  logic [WAYS-1:0] victim;
  logic            lower [WAYS][WAYS];
  logic            any_hit;
  logic            table_seen;
  logic            commit_effective;
  logic            other_in_flight;
  logic            other_ended_good;
  logic            other_resolve;
  logic            other_good;
  logic            record_pending;
  logic            record_seen;
  logic [1:0]      verdict_code;
  logic            write_load;

  // Write slot
  logic        write_pending;
  logic        write_insert;
  logic [7:0]  write_bucket;

  // SRAM port
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] lane_word [WAYS];
  logic [31:0] lane_window [WAYS];
  logic [31:0] lane_read_window [WAYS];
  logic [63:0] way_din [WAYS];
  logic [63:0] way_dout [WAYS];
  logic [63:0] win_din [WINDOWS];
  logic [63:0] win_dout [WINDOWS];

  // Ports
  logic        a_wait;
  logic        a_lookup_commit;
  logic [7:0]  a_lookup_bucket;
  logic [39:0] a_lookup_rem;
  logic [15:0] a_lookup_seq;
  logic        a_commit_wait;
  logic        a_in_flight;
  logic        a_ended_good;
  logic        a_resolve;
  logic        a_resolve_good;
  logic [7:0]  a_record_bucket;
  logic [39:0] a_record_rem;
  logic [15:0] a_record_seq;
  logic        a_decide;
  logic        a_deliver;
  logic        b_wait;
  logic        b_lookup_commit;
  logic [7:0]  b_lookup_bucket;
  logic [39:0] b_lookup_rem;
  logic [15:0] b_lookup_seq;
  logic        b_commit_wait;
  logic        b_in_flight;
  logic        b_ended_good;
  logic        b_resolve;
  logic        b_resolve_good;
  logic [7:0]  b_record_bucket;
  logic [39:0] b_record_rem;
  logic [15:0] b_record_seq;
  logic        b_decide;
  logic        b_deliver;
  logic        b_held;
  logic        b_held_deliver;
  logic        b_has;
  logic        b_has_deliver;

  // Registers that drive the SRAM write have no asynchronous reset, so a reset in
  // mid-cycle cannot move the address, data or write enable of a write before its edge.
  // srst_n clears them at an edge instead.
  always_ff @(posedge clk) begin
    phase <= srst_n && !phase;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      clearing <= 1'b1;
      clear_bucket <= 8'd0;
    end else if (clearing) begin
      clearing <= clear_bucket != 8'hff;
      clear_bucket <= clear_bucket + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !clearing;
    end
  end

  // Per-port records. Requests offered during the clear are ignored.
  lre_dd_port u_port_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .lk_valid       (a_lk_valid && ready),
    .lk_commit      (a_lk_commit),
    .lk_bucket      (a_lk_bucket),
    .lk_rem         (a_lk_rem),
    .lk_seq         (a_lk_seq),
    .end_valid      (a_end_valid && ready),
    .end_good       (a_end_good),
    .lookup_issue   (pick_lookup_a),
    .commit_issue   (pick_commit_a),
    .verdict_valid  (update_valid && op_verdict && !op_port),
    .verdict_commit (op_commit),
    .verdict_code   (verdict_code),
    .commit_done    (update_valid && op_close && !op_port),
    .request_bucket (request_bucket),
    .request_rem    (request_rem),
    .request_seq    (request_seq),
    .other_resolve  (b_resolve),
    .other_good     (b_resolve_good),
    .lookup_wait    (a_wait),
    .lookup_commit  (a_lookup_commit),
    .lookup_bucket  (a_lookup_bucket),
    .lookup_rem     (a_lookup_rem),
    .lookup_seq     (a_lookup_seq),
    .commit_wait    (a_commit_wait),
    .commit_arrive  (arrive_a),
    .in_flight      (a_in_flight),
    .ended_good     (a_ended_good),
    .resolve        (a_resolve),
    .resolve_good   (a_resolve_good),
    .record_bucket  (a_record_bucket),
    .record_rem     (a_record_rem),
    .record_seq     (a_record_seq),
    .decide         (a_decide),
    .deliver        (a_deliver)
  );

  lre_dd_port u_port_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .lk_valid       (b_lk_valid && ready),
    .lk_commit      (b_lk_commit),
    .lk_bucket      (b_lk_bucket),
    .lk_rem         (b_lk_rem),
    .lk_seq         (b_lk_seq),
    .end_valid      (b_end_valid && ready),
    .end_good       (b_end_good),
    .lookup_issue   (pick_lookup_b),
    .commit_issue   (pick_commit_b),
    .verdict_valid  (update_valid && op_verdict && op_port),
    .verdict_commit (op_commit),
    .verdict_code   (verdict_code),
    .commit_done    (update_valid && op_close && op_port),
    .request_bucket (request_bucket),
    .request_rem    (request_rem),
    .request_seq    (request_seq),
    .other_resolve  (a_resolve),
    .other_good     (a_resolve_good),
    .lookup_wait    (b_wait),
    .lookup_commit  (b_lookup_commit),
    .lookup_bucket  (b_lookup_bucket),
    .lookup_rem     (b_lookup_rem),
    .lookup_seq     (b_lookup_seq),
    .commit_wait    (b_commit_wait),
    .commit_arrive  (arrive_b),
    .in_flight      (b_in_flight),
    .ended_good     (b_ended_good),
    .resolve        (b_resolve),
    .resolve_good   (b_resolve_good),
    .record_bucket  (b_record_bucket),
    .record_rem     (b_record_rem),
    .record_seq     (b_record_seq),
    .decide         (b_decide),
    .deliver        (b_deliver)
  );

  // Insert request register
  assign ins_ready = ready && !insert_full;
  assign arrive_insert = ins_valid && ins_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_full <= 1'b0;
    end else begin
      insert_full <= arrive_insert || (insert_full && !pick_insert);
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_insert) begin
      insert_bucket <= ins_bucket;
      insert_rem <= ins_rem;
      insert_seq <= ins_seq;
    end
  end

  // Age tick every cfg_age_period x 1024 cycles
  assign period_due = {1'b0, period_count} + 17'd1 >= {1'b0, cfg_age_period};
  assign tick = prescale == 10'h3ff && cfg_age_period != 16'd0 && period_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 10'd0;
      period_count <= 16'd0;
    end else begin
      prescale <= prescale + 10'd1;
      if (prescale == 10'h3ff) begin
        period_count <= period_due ? 16'd0 : period_count + 16'd1;
      end
    end
  end

  // Sweep pass, a tick during a pass is merged into it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_bucket <= 8'd0;
    end else begin
      if (sweep_active) begin
        sweep_active <= !(pick_sweep && sweep_bucket == 8'hff);
      end else begin
        sweep_active <= tick;
      end
      if (pick_sweep) begin
        sweep_bucket <= sweep_bucket + 8'd1;
      end
    end
  end

  // Arrival order of commits and inserts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_before_b <= 1'b0;
      a_before_insert <= 1'b0;
      b_before_insert <= 1'b0;
    end else begin
      if (arrive_a) begin
        a_before_b <= !b_commit_wait;
        a_before_insert <= !insert_full;
      end else begin
        if (arrive_b) begin
          a_before_b <= a_commit_wait;
        end
        if (arrive_insert) begin
          a_before_insert <= a_commit_wait;
        end
      end
      if (arrive_b) begin
        b_before_insert <= !insert_full;
      end else if (arrive_insert) begin
        b_before_insert <= b_commit_wait;
      end
    end
  end

  // Arbiter: lookups alternate, then the oldest commit or insert, then the sweep
  assign slot_free = ready && !phase;
  assign lookup_a = a_wait;
  assign lookup_b = b_wait;
  assign commit_a = a_commit_wait;
  assign commit_b = b_commit_wait;

  assign oldest_a = commit_a && (!commit_b || a_before_b) && (!insert_full || a_before_insert);
  assign oldest_b = commit_b && (!commit_a || !a_before_b) && (!insert_full || b_before_insert);
  assign oldest_insert = insert_full && (!commit_a || !a_before_insert) && (!commit_b || !b_before_insert);

  assign pick_lookup_a = slot_free && lookup_a && (!lookup_b || last_lookup_b);
  assign pick_lookup_b = slot_free && lookup_b && (!lookup_a || !last_lookup_b);
  assign pick_commit_a = slot_free && !lookup_a && !lookup_b && oldest_a;
  assign pick_commit_b = slot_free && !lookup_a && !lookup_b && oldest_b;
  assign pick_insert = slot_free && !lookup_a && !lookup_b && oldest_insert;
  assign pick_sweep = slot_free && !lookup_a && !lookup_b && !commit_a && !commit_b && !insert_full && sweep_active;
  assign issue = pick_lookup_a || pick_lookup_b || pick_commit_a || pick_commit_b || pick_insert || pick_sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lookup_b <= 1'b1;
    end else if (pick_lookup_a || pick_lookup_b) begin
      last_lookup_b <= pick_lookup_b;
    end
  end

  // Request of the chosen operation, one-hot select
  assign issue_bucket = ({8{pick_lookup_a}} & a_lookup_bucket)
                      | ({8{pick_lookup_b}} & b_lookup_bucket)
                      | ({8{pick_commit_a}} & a_record_bucket)
                      | ({8{pick_commit_b}} & b_record_bucket)
                      | ({8{pick_insert}} & insert_bucket)
                      | ({8{pick_sweep}} & sweep_bucket);
  assign issue_rem = ({40{pick_lookup_a}} & a_lookup_rem)
                   | ({40{pick_lookup_b}} & b_lookup_rem)
                   | ({40{pick_commit_a}} & a_record_rem)
                   | ({40{pick_commit_b}} & b_record_rem)
                   | ({40{pick_insert}} & insert_rem);
  assign issue_seq = ({16{pick_lookup_a}} & a_lookup_seq)
                   | ({16{pick_lookup_b}} & b_lookup_seq)
                   | ({16{pick_commit_a}} & a_record_seq)
                   | ({16{pick_commit_b}} & b_record_seq)
                   | ({16{pick_insert}} & insert_seq);

  // Edge 1: operation registered as the SRAMs read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      update_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_verdict <= pick_lookup_a || pick_lookup_b;
      op_commit <= (pick_lookup_a && a_lookup_commit) || (pick_lookup_b && b_lookup_commit) || pick_commit_a || pick_commit_b || pick_insert;
      op_record <= (pick_lookup_a && !a_lookup_commit) || (pick_lookup_b && !b_lookup_commit);
      op_close <= pick_commit_a || pick_commit_b;
      op_sweep <= pick_sweep;
      op_insert <= pick_insert;
      op_port <= pick_lookup_b || pick_commit_b;
      request_bucket <= issue_bucket;
      request_rem <= issue_rem;
      request_seq <= issue_seq;
    end
  end

  // Cycle after the read: forwarding and the other port's record
  assign forward_set = write_pending && write_bucket == request_bucket;
  assign other_bucket = op_port ? a_record_bucket : b_record_bucket;
  assign other_rem = op_port ? a_record_rem : b_record_rem;
  assign other_seq = op_port ? a_record_seq : b_record_seq;

  always_ff @(posedge clk) begin
    key_match <= other_bucket == request_bucket && other_rem == request_rem && other_seq == request_seq;
  end

  // Lanes
  for (genvar w = 0; w < WAYS; w++) begin : g_lane
    assign lane_read_window[w] = win_dout[w / 2][32 * (w % 2) +: 32];

    lre_dd_way u_lane (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_done     (request_valid),
      .read_word     (way_dout[w]),
      .read_window   (lane_read_window[w]),
      .forward_set   (forward_set),
      .request_rem   (request_rem),
      .request_seq   (request_seq),
      .request_sweep (op_sweep),
      .forget_age    (cfg_forget_age),
      .hit           (lane_hit[w]),
      .seen          (lane_seen[w]),
      .valid         (lane_valid[w]),
      .rank          (lane_rank[w]),
      .write_load    (write_load),
      .target        (lane_target[w]),
      .bump          (lane_bump[w]),
      .write_word    (lane_word[w]),
      .write_window  (lane_window[w])
    );
  end

  // Replacement: the invalid way of highest rank, else the way of highest rank
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int t = 0; t < WAYS; t++) begin
        lower[w][t] = lane_rank[w] < lane_rank[t];
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      candidate[w] = (&lane_valid) || !lane_valid[w];
    end
    for (int w = 0; w < WAYS; w++) begin
      victim[w] = candidate[w];
      for (int t = 0; t < WAYS; t++) begin
        if (t != w) begin
          victim[w] = victim[w] && (!candidate[t] || lower[t][w]);
        end
      end
    end
  end

  // Commit target and rank update
  assign any_hit = |lane_hit;
  assign table_seen = |(lane_hit & lane_seen);
  assign commit_effective = update_valid && op_commit && !table_seen;
  assign lane_target = commit_effective ? (any_hit ? lane_hit : victim) : '0;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lane_bump[w] = 1'b0;
      for (int t = 0; t < WAYS; t++) begin
        if (t != w) begin
          lane_bump[w] = lane_bump[w] || (lane_target[t] && lower[w][t]);
        end
      end
    end
  end

  // Verdict, with the other port's frame when the table has not seen the frame yet
  assign other_in_flight = op_port ? a_in_flight : b_in_flight;
  assign other_ended_good = op_port ? a_ended_good : b_ended_good;
  assign other_resolve = op_port ? a_resolve : b_resolve;
  assign other_good = op_port ? a_resolve_good : b_resolve_good;
  assign record_pending = op_record && key_match && other_in_flight && !other_resolve;
  assign record_seen = op_record && key_match && (other_ended_good || (other_resolve && other_good));

  always_comb begin
    if (table_seen || record_seen) begin
      verdict_code = VERDICT_DUPLICATE;
    end else if (record_pending) begin
      verdict_code = VERDICT_PENDING;
    end else begin
      verdict_code = VERDICT_NEW;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
      vd_port <= 1'b0;
      vd_code <= VERDICT_NEW;
    end else begin
      vd_valid <= update_valid && op_verdict;
      if (update_valid && op_verdict) begin
        vd_port <= op_port;
        vd_code <= verdict_code;
      end
    end
  end

  // Edge 3: write register of every commit, insert and sweep. An HSR lookup changes
  // nothing, so it neither loads the write register nor writes the macros.
  assign write_load = update_valid && (op_commit || op_sweep);

  // Write slot, without asynchronous reset like the phase
  always_ff @(posedge clk) begin
    write_pending <= write_load;
    if (write_load) begin
      write_bucket <= request_bucket;
      write_insert <= op_insert;
    end
  end

  // The insert is in the table from the edge that ends its write slot on.
  // The interlink scheduler holds its frame back from the ring until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_written <= 1'b0;
    end else begin
      ins_written <= write_pending && write_insert;
    end
  end

  // Delivery decisions, port A first when both come in one cycle
  assign b_has = b_held || b_decide;
  assign b_has_deliver = b_held ? b_held_deliver : b_deliver;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_valid <= 1'b0;
      dl_port <= 1'b0;
      dl_deliver <= 1'b0;
      b_held <= 1'b0;
      b_held_deliver <= 1'b0;
    end else begin
      dl_valid <= a_decide || b_has;
      dl_port <= !a_decide;
      dl_deliver <= a_decide ? a_deliver : b_has_deliver;
      b_held <= a_decide && b_has;
      b_held_deliver <= b_has_deliver;
    end
  end

  // SRAM port: the clear writes every cycle, otherwise reads and writes alternate. The
  // read address comes straight from the arbiter and can move when rst_n falls in
  // mid-cycle. Only a read is hit, and the clear rewrites the table after every reset.
  assign sram_write = clearing || phase;
  assign sram_enable = srst_n && (clearing || (phase ? write_pending : issue));
  assign sram_address = clearing ? clear_bucket : (phase ? write_bucket : issue_bucket);

  for (genvar w = 0; w < WAYS; w++) begin : g_way_din
    assign way_din[w] = clearing ? {57'd0, 2'(w), 5'd0} : lane_word[w];
  end

  for (genvar k = 0; k < WINDOWS; k++) begin : g_win_din
    if (2 * k + 1 < WAYS) begin : g_pair
      assign win_din[k] = clearing ? 64'd0 : {lane_window[2 * k + 1], lane_window[2 * k]};
    end else begin : g_single
      assign win_din[k] = clearing ? 64'd0 : {32'd0, lane_window[2 * k]};
    end
  end

  // Table macros, named for the floorplan
  lre_sram_256x64 u_way0 (
    .clk  (clk),
    .men  (sram_enable),
    .wen  (sram_write),
    .ren  (!sram_write),
    .addr (sram_address),
    .din  (way_din[0]),
    .dout (way_dout[0])
  );

  lre_sram_256x64 u_way1 (
    .clk  (clk),
    .men  (sram_enable),
    .wen  (sram_write),
    .ren  (!sram_write),
    .addr (sram_address),
    .din  (way_din[1]),
    .dout (way_dout[1])
  );

  if (WAYS > 2) begin : g_way2
    lre_sram_256x64 u_way2 (
      .clk  (clk),
      .men  (sram_enable),
      .wen  (sram_write),
      .ren  (!sram_write),
      .addr (sram_address),
      .din  (way_din[2]),
      .dout (way_dout[2])
    );
  end

  if (WAYS > 3) begin : g_way3
    lre_sram_256x64 u_way3 (
      .clk  (clk),
      .men  (sram_enable),
      .wen  (sram_write),
      .ren  (!sram_write),
      .addr (sram_address),
      .din  (way_din[3]),
      .dout (way_dout[3])
    );
  end

  lre_sram_256x64 u_win0 (
    .clk  (clk),
    .men  (sram_enable),
    .wen  (sram_write),
    .ren  (!sram_write),
    .addr (sram_address),
    .din  (win_din[0]),
    .dout (win_dout[0])
  );

  if (WAYS > 2) begin : g_win1
    lre_sram_256x64 u_win1 (
      .clk  (clk),
      .men  (sram_enable),
      .wen  (sram_write),
      .ren  (!sram_write),
      .addr (sram_address),
      .din  (win_din[1]),
      .dout (win_dout[1])
    );
  end

endmodule
