// Directed slice cases: queue shares, page reuse, engine order and interlink tags
`timescale 1ns/1ps

module lre_slice_check_tb;

  import lre_tb_pkg::*;

  localparam int PORT_A = 0;
  localparam int PORT_B = 1;
  localparam int DOWN = 2;
  localparam int UP = 2;
  localparam bit [47:0] NODE = 48'h02_00_5E_00_00_01;

  real period_ns = 8.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Inputs, indexed A, B, interlink down
  logic [31:0] in_tdata[3];
  logic [3:0]  in_tkeep[3];
  logic        in_tlast[3];
  logic        in_tuser[3];
  logic [1:0]  in_class[3];
  logic        in_tvalid[3];
  logic        in_tready[3];

  // Outputs, indexed A, B, interlink up
  logic [31:0] out_tdata[3];
  logic [3:0]  out_tkeep[3];
  logic        out_tlast[3];
  logic [1:0]  out_tuser[3];
  logic        out_tvalid[3];
  logic        out_tready[3];

  logic        seq_take;
  logic [15:0] seq_value = 16'd0;
  logic        take_delayed = 1'b0;
  logic        cfg_loaded = 1'b0;
  logic        cfg_hsr = 1'b1;
  logic        evt_rx_a;
  logic        evt_rx_b;
  logic        evt_err_a;
  logic        evt_err_b;
  logic        evt_dup;
  logic        evt_drop;
  logic        evt_up;
  logic        evt_dn;
  logic [7:0]  scan_out;
  logic        a_tx_tuser;
  logic        b_tx_tuser;

  lre_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_rx_tdata      (in_tdata[0]),
    .a_rx_tkeep      (in_tkeep[0]),
    .a_rx_tlast      (in_tlast[0]),
    .a_rx_tuser      (in_tuser[0]),
    .a_rx_tvalid     (in_tvalid[0]),
    .a_rx_tready     (in_tready[0]),
    .a_tx_tdata      (out_tdata[0]),
    .a_tx_tkeep      (out_tkeep[0]),
    .a_tx_tlast      (out_tlast[0]),
    .a_tx_tuser      (a_tx_tuser),
    .a_tx_tvalid     (out_tvalid[0]),
    .a_tx_tready     (out_tready[0]),
    .b_rx_tdata      (in_tdata[1]),
    .b_rx_tkeep      (in_tkeep[1]),
    .b_rx_tlast      (in_tlast[1]),
    .b_rx_tuser      (in_tuser[1]),
    .b_rx_tvalid     (in_tvalid[1]),
    .b_rx_tready     (in_tready[1]),
    .b_tx_tdata      (out_tdata[1]),
    .b_tx_tkeep      (out_tkeep[1]),
    .b_tx_tlast      (out_tlast[1]),
    .b_tx_tuser      (b_tx_tuser),
    .b_tx_tvalid     (out_tvalid[1]),
    .b_tx_tready     (out_tready[1]),
    .il_up_tdata     (out_tdata[2]),
    .il_up_tkeep     (out_tkeep[2]),
    .il_up_tlast     (out_tlast[2]),
    .il_up_tuser     (out_tuser[2]),
    .il_up_tvalid    (out_tvalid[2]),
    .il_up_tready    (out_tready[2]),
    .il_dn_tdata     (in_tdata[2]),
    .il_dn_tkeep     (in_tkeep[2]),
    .il_dn_tlast     (in_tlast[2]),
    .il_dn_tuser     (in_class[2]),
    .il_dn_tvalid    (in_tvalid[2]),
    .il_dn_tready    (in_tready[2]),
    .seq_take        (seq_take),
    .seq_value       (seq_value),
    .cfg_loaded      (cfg_loaded),
    .cfg_hsr         (cfg_hsr),
    .cfg_node_addr   (NODE),
    .cfg_class_map   (16'hFA50),
    .cfg_age_period  (16'd0),
    .cfg_forget_age  (5'd0),
    .cfg_reboot_time (16'd0),
    .evt_rx_a        (evt_rx_a),
    .evt_rx_b        (evt_rx_b),
    .evt_err_a       (evt_err_a),
    .evt_err_b       (evt_err_b),
    .evt_dup         (evt_dup),
    .evt_drop        (evt_drop),
    .evt_up          (evt_up),
    .evt_dn          (evt_dn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  assign out_tuser[0] = {1'b0, a_tx_tuser};
  assign out_tuser[1] = {1'b0, b_tx_tuser};

  // Clock and cycle count
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(negedge clk)
    cycle++;

  // Sequence counter of the top: plus one, two cycles after each take
  bit [15:0] takes[$];
  bit [15:0] seq_base = 16'hFFFA;

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_value <= seq_base;
      take_delayed <= 1'b0;
    end else begin
      take_delayed <= seq_take;
      if (take_delayed)
        seq_value <= seq_value + 16'd1;
      if (seq_take)
        takes.push_back(seq_value);
    end
  end

  // Frames waiting at each input
  // Frames of one stream. Queues are changed through a handle held in a variable, because this
  // simulator loses a push to a queue reached through a variable array index.
  class lane_c;
    bytes_t data[$];
    bit [1:0] class_id[$];
    longint at[$];
    bit abort[$];
    bytes_t gathering;
  endclass

  lane_c send[3];
  lane_c got[3];
  lane_c ring[2];
  int pace[3] = '{4, 4, 1};
  int gap[3] = '{20, 20, 1};
  int word_index[3] = '{0, 0, 0};
  longint next_word[3] = '{0, 0, 0};
  longint taken_words[3] = '{0, 0, 0};
  longint frames_in[3] = '{0, 0, 0};
  longint last_in[3] = '{0, 0, 0};

  function automatic void offer(int port, bytes_t data, bit [1:0] class_id, longint at);
    lane_c lane;
    lane = send[port];
    lane.data.push_back(data);
    lane.class_id.push_back(class_id);
    lane.at.push_back(at);
  endfunction

  for (genvar i = 0; i < 3; i++) begin : g_driver
    always @(posedge clk) begin
      bytes_t frame;
      int words;
      int base;
      logic [31:0] data;
      logic [3:0] keep;
      lane_c lane;
      lane = send[i];
      if (!rst_n) begin
        in_tvalid[i] <= 1'b0;
        in_tlast[i] <= 1'b0;
        in_tuser[i] <= 1'b0;
        word_index[i] = 0;
      end else begin
        if (in_tvalid[i] && in_tready[i]) begin
          note($sformatf("input %0d word %0d taken, last %0d, %0d queued, %0d bytes", i, word_index[i], in_tlast[i],
                         lane.data.size(), lane.data[0].size()));
          taken_words[i]++;
          last_in[i] = cycle;
          in_tvalid[i] <= 1'b0;
          if (in_tlast[i]) begin
            void'(lane.data.pop_front());
            void'(lane.class_id.pop_front());
            void'(lane.at.pop_front());
            word_index[i] = 0;
            frames_in[i]++;
            next_word[i] = cycle + gap[i];
          end else begin
            word_index[i]++;
            next_word[i] = cycle + pace[i];
          end
        end
        if (!(in_tvalid[i] && !in_tready[i]) && lane.data.size() > 0 && cycle + 1 >= next_word[i]
            && cycle + 1 >= lane.at[0]) begin
          frame = lane.data[0];
          words = (frame.size() + 3) / 4;
          begin
            base = 4 * word_index[i];
            data = '0;
            keep = '0;
            for (int b = 0; b < 4; b++)
              if (base + b < frame.size()) begin
                data[8*b +: 8] = frame[base + b];
                keep[b] = 1'b1;
              end
            in_tdata[i] <= data;
            in_tkeep[i] <= keep;
            in_tlast[i] <= word_index[i] == words - 1;
            in_tuser[i] <= 1'b0;
            in_class[i] <= lane.class_id[0];
            in_tvalid[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Outputs: collect frames, check stream rules
  bit in_frame[3] = '{0, 0, 0};
  bit [1:0] frame_class[3];
  bit hold[3] = '{0, 0, 0};
  longint last_out[3] = '{0, 0, 0};
  longint next_take[3] = '{0, 0, 0};
  int drops = 0;

  // Finished frames go to plain queues, one per output
  bytes_t got_a[$];
  bytes_t got_b[$];
  bytes_t got_up[$];
  bit [1:0] got_up_class[$];
  bit abort_a[$];
  bit abort_b[$];

  function automatic void record(int o, bytes_t frame, bit [1:0] class_id, bit abort);
    case (o)
      0: begin
        got_a.push_back(frame);
        abort_a.push_back(abort);
      end
      1: begin
        got_b.push_back(frame);
        abort_b.push_back(abort);
      end
      default: begin
        got_up.push_back(frame);
        got_up_class.push_back(class_id);
      end
    endcase
  endfunction

  for (genvar o = 0; o < 3; o++) begin : g_sink
    always @(posedge clk) begin
      lane_c lane;
      bytes_t complete;
      lane = got[o];
      if (!rst_n) begin
        out_tready[o] <= 1'b0;
        in_frame[o] = 0;
        lane.gathering.delete();
      end else begin
        if (in_frame[o] && !out_tvalid[o])
          fail($sformatf("output %0d dropped tvalid inside a frame", o));
        if (out_tvalid[o] && out_tready[o]) begin
          last_out[o] = cycle;
          note($sformatf("output %0d word %h keep %b last %0d user %0d", o, out_tdata[o], out_tkeep[o], out_tlast[o],
                         out_tuser[o]));

          // A MAC takes one word every four cycles and leaves the gap after a frame
          next_take[o] = cycle + (out_tlast[o] ? 24 : 4);
          if (!in_frame[o])
            frame_class[o] = out_tuser[o];
          else if (o == UP && out_tuser[o] != frame_class[o])
            fail("il_up_tuser changed inside a frame");
          in_frame[o] = 1;
          for (int b = 0; b < 4; b++)
            if (out_tkeep[o][b])
              lane.gathering.push_back(out_tdata[o][8*b +: 8]);
          if (!out_tlast[o] && out_tkeep[o] != 4'hF)
            fail($sformatf("output %0d tkeep %b before tlast", o, out_tkeep[o]));
          if (out_tlast[o]) begin
            complete = lane.gathering;
            record(o, complete, frame_class[o], o != UP && out_tuser[o][0]);
            lane.gathering.delete();
            in_frame[o] = 0;
          end
        end
        out_tready[o] <= !hold[o] && (o == UP || cycle + 1 >= next_take[o]);
      end
    end
  end

  int duplicates = 0;
  int bad_ends = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (evt_drop)
        drops++;
      if (evt_dup)
        duplicates++;
      if (evt_err_a)
        bad_ends++;
      if (evt_err_b)
        bad_ends++;
    end

  // Expectations
  bytes_t want_up[$];          // frames on il_up
  bit [1:0] want_up_class[$];
  bytes_t down_sent[$];        // interlink frames, as sent on il_dn
  int down_checked = 0;
  int marker = 1;
  rng_c random;
  string test;

  function automatic bit [1:0] class_of(bytes_t frame);
    bit [2:0] pcp;
    pcp = pcp_of(frame);
    return 2'(16'hFA50 >> (2 * pcp));
  endfunction

  // Source in a chosen bucket
  function automatic bit [47:0] source_in(bit [7:0] bucket, bit [39:0] upper);
    bit [47:0] m;
    m = {upper, 8'd0};
    m[7:0] = bucket ^ table_c::bucket_of(m);
    return m;
  endfunction

  function automatic bytes_t next_hsr(bit [47:0] source, bit [15:0] seq, bit vlan, bit [2:0] pcp, int length);
    marker++;
    return hsr_frame(48'h01_15_4E_00_01_00, source, seq, vlan, pcp, length, 32'(marker));
  endfunction

  function automatic bytes_t next_plain(bit [47:0] source, bit vlan, bit [2:0] pcp, int length);
    marker++;
    return plain_frame(48'h01_15_4E_00_02_00, source, vlan, pcp, length, 32'(marker));
  endfunction

  function automatic void expect_ring(int port, bytes_t frame);
    lane_c lane;
    lane = ring[port];
    lane.data.push_back(frame);
  endfunction

  // HSR ring frame from one port: forwarded, and delivered when deliver is set
  function automatic void ring_hsr(int port, bytes_t frame, bit deliver, longint at);
    offer(port, frame, 2'd0, at);
    expect_ring(1 - port, frame);
    if (deliver) begin
      want_up.push_back(add_fcs(hsr_remove(strip_fcs(frame))));
      want_up_class.push_back(class_of(frame));
    end
  endfunction

  function automatic void ring_prp(int port, bytes_t frame, bit deliver, longint at);
    offer(port, frame, 2'd0, at);
    if (deliver) begin
      want_up.push_back(add_fcs(prp_remove(strip_fcs(frame))));
      want_up_class.push_back(class_of(frame));
    end
  endfunction

  function automatic void interlink(bytes_t frame, bit [1:0] class_id, longint at);
    offer(DOWN, frame, class_id, at);
    down_sent.push_back(frame);
  endfunction

  // Reset and configuration
  task automatic start(bit hsr);
    rst_n = 1'b0;
    cfg_loaded = 1'b0;
    cfg_hsr = hsr;
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    cfg_loaded = 1'b1;
    while (!in_tready[0])
      @(posedge clk);
  endtask

  // Wait until every input is empty and every output has been quiet for a while. Quiet counts from the
  // call and from the last input word at the earliest, because a held output has an old last_out and a
  // stored frame leaves only after its last word came in.
  task automatic settle(int quiet);
    longint last;
    longint called;
    called = cycle;
    while (1) begin
      @(posedge clk);
      last = called;
      for (int i = 0; i < 3; i++) begin
        last = last > last_out[i] ? last : last_out[i];
        last = last > last_in[i] ? last : last_in[i];
      end
      if (send[0].data.size() == 0 && send[1].data.size() == 0 && send[2].data.size() == 0
          && !in_tvalid[0] && !in_tvalid[1] && !in_tvalid[2] && !in_frame[0] && !in_frame[1] && !in_frame[2]
          && cycle > last + quiet)
        break;
    end
  endtask

  function automatic int find_frame(ref bytes_t list[$], bytes_t frame);
    foreach (list[i])
      if (same_bytes(list[i], frame))
        return i;
    return -1;
  endfunction

  // Compare what came out with what was expected, then forget both
  task automatic check(string name);
    int at;
    int index;
    int order[2];
    int interlink_seen[2];
    bytes_t body;
    bit [15:0] seq;
    bit [15:0] down_seq[2][$];
    bytes_t want[$];
    bytes_t frames[$];
    bit aborts[$];
    lane_c lane;

    // Uplink: every expected frame once, with its class
    foreach (got_up[i]) begin
      at = find_frame(want_up, got_up[i]);
      if (at < 0) begin
        fail($sformatf("%s: unexpected il_up frame %s", name, describe(got_up[i])));
      end else begin
        if (got_up_class[i] != want_up_class[at])
          fail($sformatf("%s: il_up class %0d, expected %0d", name, got_up_class[i], want_up_class[at]));
        want_up.delete(at);
        want_up_class.delete(at);
      end
    end
    foreach (want_up[i])
      fail($sformatf("%s: il_up frame missing: %s", name, describe(want_up[i])));
    want_up.delete();
    want_up_class.delete();

    // Ring ports: pass-through frames as sent, interlink frames with their tag or trailer
    for (int p = 0; p < 2; p++) begin
      interlink_seen[p] = 0;
      want = ring[p].data;
      if (p == 0) begin
        frames = got_a;
        aborts = abort_a;
      end else begin
        frames = got_b;
        aborts = abort_b;
      end
      foreach (frames[i]) begin
        if (aborts[i])
          fail($sformatf("%s: transmit %s aborted a frame: %s", name, p ? "B" : "A", describe(frames[i])));
        at = find_frame(want, frames[i]);
        if (at >= 0) begin
          want.delete(at);
          continue;
        end
        if (cfg_hsr) begin
          seq = hsr_seq(frames[i]);
          body = hsr_remove(strip_fcs(frames[i]));
        end else begin
          void'(prp_trailer(frames[i], p, seq));
          body = prp_remove(strip_fcs(frames[i]));
        end
        index = -1;
        foreach (down_sent[d])
          if (same_bytes(strip_fcs(down_sent[d]), body))
            index = d;
        if (index < 0) begin
          fail($sformatf("%s: unexpected frame on transmit %s: %s", name, p ? "B" : "A", describe(frames[i])));
          continue;
        end
        if (cfg_hsr)
          body = add_fcs(hsr_insert(strip_fcs(down_sent[index]), seq, 4'd0));
        else
          body = add_fcs(prp_append(strip_fcs(down_sent[index]), seq, p));
        if (!same_bytes(body, frames[i]))
          fail($sformatf("%s: interlink frame on transmit %s is %s, expected %s", name, p ? "B" : "A",
                         describe(frames[i]), describe(body)));
        if (interlink_seen[p] >= takes.size())
          fail($sformatf("%s: transmit %s sent more interlink frames than seq_take pulses", name, p ? "B" : "A"));
        else if (seq != takes[interlink_seen[p]])
          fail($sformatf("%s: transmit %s interlink frame %0d carries sequence %0d, taken %0d", name, p ? "B" : "A",
                         interlink_seen[p], seq, takes[interlink_seen[p]]));
        interlink_seen[p]++;
      end
      foreach (want[i])
        fail($sformatf("%s: pass-through frame missing on transmit %s: %s", name, p ? "B" : "A", describe(want[i])));
      if (interlink_seen[p] != down_sent.size())
        fail($sformatf("%s: transmit %s sent %0d interlink frames of %0d", name, p ? "B" : "A",
                       interlink_seen[p], down_sent.size()));
    end
    if (takes.size() != down_sent.size())
      fail($sformatf("%s: %0d seq_take pulses for %0d interlink frames", name, takes.size(), down_sent.size()));
    $display("%s: %0d up, %0d on A, %0d on B, %0d interlink", name, got_up.size(), got_a.size(),
             got_b.size(), down_sent.size());
    got_a.delete();
    got_b.delete();
    got_up.delete();
    got_up_class.delete();
    abort_a.delete();
    abort_b.delete();
    lane = ring[0];
    lane.data.delete();
    lane = ring[1];
    lane.data.delete();
    down_sent.delete();
    takes.delete();
  endtask

  // Interlink frames of every length class, with and without VLAN, on both ports
  task automatic case_interlink(bit hsr);
    int lengths[6] = '{64, 65, 66, 67, 301, 1522};
    start(hsr);
    foreach (lengths[i])
      for (int vlan = 0; vlan < 2; vlan++)
        interlink(next_plain(48'h02_DD_00_00_10_00 + 48'(2 * i + vlan), vlan[0], 3'(i), lengths[i]), 2'(i % 4), 0);
    settle(300);
    check(hsr ? "interlink hsr" : "interlink prp");

    // Frames back to back while one transmit port is held
    for (int p = 0; p < 2; p++) begin
      hold[p] = 1;
      for (int i = 0; i < 4; i++)
        interlink(next_plain(48'h02_DD_00_00_20_00 + 48'(4 * p + i), i[0], 3'd0, 64 + 40 * i), 2'd0, 0);
      repeat (400) @(posedge clk);
      hold[p] = 0;
      settle(300);
      check($sformatf("interlink %s, %s held", hsr ? "hsr" : "prp", p ? "B" : "A"));
    end

    // Frames back to back that end at every byte of a queue word
    for (int i = 0; i < 16; i++)
      interlink(next_plain(48'h02_DD_00_00_40_00 + 48'(i), i / 8 == 1, 3'd0, 64 + i), 2'd0, 0);
    settle(300);
    check(hsr ? "interlink hsr lengths" : "interlink prp lengths");
  endtask

  // Ring frames with and without VLAN, and copies on both ports
  task automatic case_ring();
    bytes_t frame;
    bytes_t other;
    start(1);
    for (int i = 0; i < 8; i++) begin
      frame = next_hsr(48'h02_AA_00_00_00_00 + 48'(i), 16'(100 + i), i[0], 3'(i), 64 + 37 * i);
      ring_hsr(i % 2, frame, 1, 0);
    end
    settle(300);
    check("ring single");

    // Copies of one frame, with different payloads so that the delivered one shows the order
    for (int i = 0; i < 8; i++) begin
      frame = next_hsr(48'h02_AB_00_00_00_00 + 48'(i), 16'(7 + i), i[1], 3'd4, 72);
      other = next_hsr(48'h02_AB_00_00_00_00 + 48'(i), 16'(7 + i), i[1], 3'd4, 72);
      offer(PORT_A, frame, 0, cycle + 10);
      offer(PORT_B, other, 0, cycle + 10);
      expect_ring(1, frame);
      expect_ring(0, other);

      // Simultaneous tag words: A first, because B was the port served last
      want_up.push_back(add_fcs(hsr_remove(strip_fcs(frame))));
      want_up_class.push_back(class_of(frame));
      settle(150);
    end
    check("ring copies");

    // Copies with tag words apart by two or more cycles: the earlier one is delivered
    for (int i = 0; i < 8; i++) begin
      int lead;
      lead = 2 + i / 2;
      frame = next_hsr(48'h02_AC_00_00_00_00 + 48'(i), 16'(300 + i), 0, 3'd0, 80);
      other = next_hsr(48'h02_AC_00_00_00_00 + 48'(i), 16'(300 + i), 0, 3'd0, 80);
      offer(PORT_A, frame, 0, cycle + 10 + (i[0] ? lead : 0));
      offer(PORT_B, other, 0, cycle + 10 + (i[0] ? 0 : lead));
      expect_ring(1, frame);
      expect_ring(0, other);
      want_up.push_back(add_fcs(hsr_remove(strip_fcs(i[0] ? other : frame))));
      want_up_class.push_back(2'd0);
      settle(150);
    end
    check("ring copies apart");
  endtask

  // Commits arriving close together: their order sets which way a third source replaces
  task automatic case_order();
    bytes_t frame;
    bit [47:0] first;
    bit [47:0] second;
    bit [47:0] third;
    int early;
    int late;
    start(1);
    for (int offset = 0; offset < 8; offset++) begin
      early = offset % 2;
      late = 1 - early;
      first = source_in(8'(16 + offset), 40'h02_C0_00_00_00 + 40'(offset));
      second = source_in(8'(16 + offset), 40'h02_C1_00_00_00 + 40'(offset));
      third = source_in(8'(16 + offset), 40'h02_C2_00_00_00 + 40'(offset));

      // The early port's frame ends 1 to 4 cycles before the late port's
      ring_hsr(early, next_hsr(first, 16'd1, 0, 3'd0, 64), 1, cycle + 10);
      ring_hsr(late, next_hsr(second, 16'd1, 0, 3'd0, 64), 1, cycle + 11 + offset / 2);
      settle(100);
      ring_hsr(PORT_A, next_hsr(third, 16'd1, 0, 3'd0, 64), 1, 0);
      settle(100);

      // The first source was the least recent, so the third replaced it and the second stays
      offer(PORT_B, next_hsr(second, 16'd1, 0, 3'd0, 64), 0, 0);
      settle(100);
      ring_hsr(PORT_A, next_hsr(first, 16'd1, 0, 3'd0, 64), 1, 0);
      settle(100);
    end
    check("commit order");

    // Ends in one cycle, where A's commit goes first, and one cycle apart, each at four slot phases
    for (int offset = 0; offset < 12; offset++) begin
      int lead;
      int shift;
      bit a_first;
      lead = offset / 4 - 1;
      shift = offset % 4;
      a_first = lead >= 0;
      first = source_in(8'(48 + offset), 40'h02_C3_00_00_00 + 40'(offset));
      second = source_in(8'(48 + offset), 40'h02_C4_00_00_00 + 40'(offset));
      third = source_in(8'(48 + offset), 40'h02_C5_00_00_00 + 40'(offset));
      ring_hsr(PORT_A, next_hsr(a_first ? first : second, 16'd1, 0, 3'd0, 64), 1, cycle + 10 + shift + (lead < 0));
      ring_hsr(PORT_B, next_hsr(a_first ? second : first, 16'd1, 0, 3'd0, 64), 1, cycle + 10 + shift + (lead > 0));
      settle(100);
      ring_hsr(PORT_A, next_hsr(third, 16'd1, 0, 3'd0, 64), 1, 0);
      settle(100);
      offer(PORT_B, next_hsr(second, 16'd1, 0, 3'd0, 64), 0, 0);
      settle(100);
      ring_hsr(PORT_A, next_hsr(first, 16'd1, 0, 3'd0, 64), 1, 0);
      settle(100);
    end
    check("commit order close");
  endtask

  // Receive shares of 14 pages with the uplink held, then every page back
  task automatic case_shares(bit hsr);
    bytes_t frame;
    int baseline;
    start(hsr);
    hold[UP] = 1;
    for (int p = 0; p < 2; p++) begin
      if (hsr) begin
        ring_hsr(p, next_hsr(48'h02_E0_00_00_00_00 + 48'(p), 16'd1, 0, 3'd0, 1528), 1, 0);
        ring_hsr(p, next_hsr(48'h02_E1_00_00_00_00 + 48'(p), 16'd1, 0, 3'd0, 256), 1, 0);
        frame = next_hsr(48'h02_E2_00_00_00_00 + 48'(p), 16'd1, 0, 3'd0, 64);
      end else begin
        ring_prp(p, prp_frame(48'h01_15_4E_00_01_00, 48'h02_E0_00_00_00_00 + 48'(p), 16'd1, 0, 3'd0, 1528, 1, p), 1, 0);
        ring_prp(p, prp_frame(48'h01_15_4E_00_01_00, 48'h02_E1_00_00_00_00 + 48'(p), 16'd1, 0, 3'd0, 256, 2, p), 1, 0);
        frame = prp_frame(48'h01_15_4E_00_01_00, 48'h02_E2_00_00_00_00 + 48'(p), 16'd1, 0, 3'd0, 64, 3, p);
      end

      // No page is left for the third frame
      offer(p, frame, 0, 0);
    end
    baseline = drops;
    while (send[0].data.size() != 0 || send[1].data.size() != 0)
      @(posedge clk);
    repeat (300) @(posedge clk);
    if (got_up.size() != 0)
      fail("shares: il_up sent a frame while held");
    if (drops - baseline != 2)
      fail($sformatf("shares: %0d frames dropped with both receive shares full, expected 2", drops - baseline));
    hold[UP] = 0;
    settle(300);
    check(hsr ? "receive shares hsr" : "receive shares prp");

    // Interlink-in share: 12 pages in HSR, 8 in PRP, while both ports are held
    hold[0] = 1;
    hold[1] = 1;
    interlink(next_plain(48'h02_DD_00_00_30_00, 0, 3'd0, 1522), 2'd0, 0);
    interlink(next_plain(48'h02_DD_00_00_30_01, 0, 3'd0, 200), 2'd0, 0);
    baseline = int'(taken_words[DOWN]);
    repeat (1500) @(posedge clk);
    if (hsr && taken_words[DOWN] - baseline < 381)
      fail($sformatf("shares: %0d words taken on il_dn with 12 pages free", taken_words[DOWN] - baseline));
    if (hsr && taken_words[DOWN] - baseline > 381 + 10)
      fail($sformatf("shares: %0d words taken on il_dn beyond the 12-page share", taken_words[DOWN] - baseline));
    if (!hsr && (taken_words[DOWN] - baseline < 240 || taken_words[DOWN] - baseline > 264))
      fail($sformatf("shares: %0d words taken on il_dn with an 8-page share", taken_words[DOWN] - baseline));
    hold[0] = 0;
    hold[1] = 0;
    settle(400);
    check(hsr ? "interlink share hsr" : "interlink share prp");

    // Every page came back: a maximum frame on each port and an interlink frame of 8 pages use all 32.
    // In HSR the shares add up to 36 pages, so the interlink frame is kept to 1000 bytes there.
    baseline = drops;
    for (int p = 0; p < 2; p++)
      if (hsr)
        ring_hsr(p, next_hsr(48'h02_E4_00_00_00_00 + 48'(p), 16'd9, 0, 3'd0, 1528), 1, 0);
      else
        ring_prp(p, prp_frame(48'h01_15_4E_00_01_00, 48'h02_E4_00_00_00_00 + 48'(p), 16'd9, 0, 3'd0, 1528, 4, p),
                 1, 0);
    interlink(next_plain(48'h02_DD_00_00_30_02, 1, 3'd0, hsr ? 1000 : 1522), 2'd1, 0);
    settle(400);
    if (drops != baseline)
      fail($sformatf("shares: %0d frames dropped with 32 pages in use", drops - baseline));
    check(hsr ? "after shares hsr" : "after shares prp");

    // Two maximum frames back to back on one port: the second starts in the 2 spare pages of the share
    // while the first waits for the uplink.
    for (int p = 0; p < 2; p++) begin
      baseline = drops;
      for (int i = 0; i < 2; i++)
        if (hsr)
          ring_hsr(p, next_hsr(48'h02_E5_00_00_00_00 + 48'(2 * p + i), 16'd9, 0, 3'd0, 1528), 1, 0);
        else
          ring_prp(p, prp_frame(48'h01_15_4E_00_01_00, 48'h02_E5_00_00_00_00 + 48'(2 * p + i), 16'd9, 0, 3'd0,
                                1528, 5 + i, p), 1, 0);
      settle(400);
      if (drops != baseline)
        fail($sformatf("shares: %0d frames dropped of two back to back on one port", drops - baseline));
      check(hsr ? "back to back hsr" : "back to back prp");
    end
  endtask

  // Case S3 of the design review: two maximum PRP copies and a maximum interlink frame at once. Two receive
  // frames of 12 pages and the interlink share of 8 fit in the 32 pages, so nothing is lost and one copy is
  // counted as a duplicate. A later start keeps the interlink frame at its full share while the copies take
  // their last pages.
  task automatic case_s3();
    bytes_t frame;
    bytes_t other;
    int lag[5] = '{0, 400, 800, 1100, 1300};
    int drop_base;
    int duplicate_base;
    int bad_base;
    start(0);
    foreach (lag[i]) begin
      drop_base = drops;
      duplicate_base = duplicates;
      bad_base = bad_ends;
      frame = prp_frame(48'h01_15_4E_00_01_00, 48'h02_5C_00_00_00_00 + 48'(i), 16'(500 + i), 0, 3'd0, 1528,
                        32'(600 + i), PORT_A);
      other = prp_frame(48'h01_15_4E_00_01_00, 48'h02_5C_00_00_00_00 + 48'(i), 16'(500 + i), 0, 3'd0, 1528,
                        32'(600 + i), PORT_B);
      ring_prp(PORT_A, frame, 1, cycle + 10);
      ring_prp(PORT_B, other, 0, cycle + 10);
      interlink(next_plain(48'h02_DD_00_00_50_00 + 48'(i), 0, 3'd0, 1522), 2'd0, cycle + 10 + lag[i]);
      settle(400);
      if (drops != drop_base)
        fail($sformatf("s3 lag %0d: %0d frames dropped", lag[i], drops - drop_base));
      if (bad_ends != bad_base)
        fail($sformatf("s3 lag %0d: %0d bad frame ends", lag[i], bad_ends - bad_base));
      if (duplicates - duplicate_base != 1)
        fail($sformatf("s3 lag %0d: %0d duplicates counted, expected 1", lag[i], duplicates - duplicate_base));
      check($sformatf("s3 lag %0d", lag[i]));
    end
  endtask

  // A held transmit port: one frame in the unit, four in its class 3 queue, the next one dropped for that
  // port but still delivered, and a class 0 frame behind them
  task automatic case_queues();
    bytes_t frame;
    int drop_base;
    start(1);
    for (int p = 0; p < 2; p++) begin
      drop_base = drops;
      hold[1 - p] = 1;
      for (int i = 0; i < 7; i++) begin
        frame = next_hsr(48'h02_7C_00_00_00_00 + 48'(8 * p + i), 16'(40 + i), 1, i == 6 ? 3'd0 : 3'd6, 64 + 8 * i);
        if (i == 5) begin
          offer(p, frame, 0, 0);
          want_up.push_back(add_fcs(hsr_remove(strip_fcs(frame))));
          want_up_class.push_back(class_of(frame));
        end else begin
          ring_hsr(p, frame, 1, 0);
        end
      end
      while (send[p].data.size() != 0)
        @(posedge clk);
      repeat (100) @(posedge clk);
      hold[1 - p] = 0;
      settle(300);
      if (drops - drop_base != 1)
        fail($sformatf("queues: %0d drops with a full class queue, expected 1", drops - drop_base));
      check(p ? "class queue of transmit A" : "class queue of transmit B");
    end
  endtask

  // Frame records: tagged and untagged frames take the first 20 pages in turn while the uplink is held. The
  // rounds swap the kinds and then the ports, so every page holds each kind from each port once.
  task automatic case_records();
    bytes_t frame;
    int port;
    longint base;
    start(1);
    for (int round = 0; round < 4; round++) begin
      hold[UP] = 1;
      base = cycle + 10;
      for (int i = 0; i < 10; i++) begin
        port = (i + round / 2) % 2;
        if ((i + round) % 2 == 0) begin
          frame = next_hsr(48'h02_9C_00_00_00_00 + 48'(16 * round + i), 16'(70 + i), 1, 3'(2 * (i % 4)), 200);
          ring_hsr(port, frame, 1, base + 60 * i);
        end else begin
          frame = next_plain(48'h02_9D_00_00_00_00 + 48'(16 * round + i), 1, 3'(2 * (i % 4)), 200);
          offer(port, frame, 0, base + 60 * i);
          want_up.push_back(frame);
          want_up_class.push_back(class_of(frame));
        end
      end
      while (send[0].data.size() != 0 || send[1].data.size() != 0)
        @(posedge clk);
      repeat (100) @(posedge clk);
      hold[UP] = 0;
      settle(300);
      check($sformatf("records round %0d", round));
    end
  endtask

  // Receive words in every cycle, the frames of a burst one cycle apart, so a verdict can come before the
  // head read of a frame's second queue word. The uplink is held during each burst, because the queue port
  // is scheduled for ring streams at line rate and interlink-out would otherwise run short of slots.
  task automatic case_fast();
    int lengths[8] = '{64, 129, 130, 131, 132, 133, 260, 261};
    start(1);
    for (int p = 0; p < 2; p++) begin
      pace[p] = 1;
      gap[p] = 1;
      for (int burst = 0; burst < 8; burst++) begin
        hold[UP] = 1;
        for (int i = 0; i < 3; i++)
          ring_hsr(p, next_hsr(48'h02_FA_00_00_00_00 + 48'(64 * p + 8 * burst + i), 16'(200 + i),
                               (burst + i) % 3 == 0, 3'd0, lengths[(burst + i) % 8]), 1, 0);
        while (send[p].data.size() != 0)
          @(posedge clk);
        hold[UP] = 0;
        settle(150);
      end
      pace[p] = 4;
      gap[p] = 20;
      check(p ? "fast input on B" : "fast input on A");
    end
  endtask

  // An interlink frame too long for the queue takes its sequence number and is skipped by both transmit
  // units, while a ring frame for one of them arrives at each cycle around the skip
  task automatic case_skip();
    longint base;
    int drop_base;
    start(1);
    for (int i = 0; i < 48; i++) begin
      drop_base = drops;
      base = cycle + 10;
      offer(DOWN, next_plain(48'h02_DD_00_00_60_00 + 48'(i), 0, 3'd0, 1600), 2'd0, base);
      ring_hsr(i % 2, next_hsr(48'h02_5A_00_00_00_00 + 48'(i), 16'(900 + i), 0, 3'd0, 64), 1, base + 360 + i / 2);
      settle(100);
      if (drops - drop_base != 1)
        fail($sformatf("skip %0d: %0d drops for a frame over 12 pages", i, drops - drop_base));
      if (takes.size() != 1)
        fail($sformatf("skip %0d: %0d seq_take pulses for one lost interlink frame", i, takes.size()));
      takes.delete();
      check($sformatf("skip %0d", i));
    end
  endtask

  // Long mixed run in HSR: pages, records and class queues are reused many times
  task automatic case_reuse();
    bytes_t frame;
    bytes_t other;
    int length;
    start(1);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 24; i++) begin
        length = random.range(64, 420);
        frame = next_hsr(48'h02_F0_00_00_00_00 + 48'(round), 16'(1000 + 24 * round + i), random.chance(50),
                         3'(random.range(0, 7)), length);
        if (random.chance(30)) begin
          other = frame;
          offer(PORT_A, frame, 0, 0);
          offer(PORT_B, other, 0, 0);
          expect_ring(1, frame);
          expect_ring(0, other);
          want_up.push_back(add_fcs(hsr_remove(strip_fcs(frame))));
          want_up_class.push_back(class_of(frame));
          while (send[0].data.size() != 0 || send[1].data.size() != 0)
            @(posedge clk);
        end else begin
          ring_hsr(random.range(0, 1), frame, 1, 0);
        end
        while (send[0].data.size() != 0 || send[1].data.size() != 0)
          @(posedge clk);
        repeat (length / 4) @(posedge clk);
        if (i % 4 == 0)
          interlink(next_plain(48'h02_DD_00_01_00_00 + 48'(24 * round + i), random.chance(50), 3'd0,
                               random.range(64, 300)), 2'd0, 0);
      end
      settle(300);
      check($sformatf("reuse round %0d", round));
    end
  endtask

  // Watchdog
  initial begin
    longint limit;
    limit = 400000;
    while (cycle < limit)
      @(posedge clk);
    $display("ERROR: watchdog at cycle %0d in test %s", cycle, test);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test))
      test = "interlink";
    random = new(64'h5EED_0001);
    for (int i = 0; i < 3; i++) begin
      send[i] = new;
      got[i] = new;
    end
    ring[0] = new;
    ring[1] = new;
    for (int i = 0; i < 3; i++) begin
      in_tvalid[i] = 1'b0;
      in_tdata[i] = '0;
      in_tkeep[i] = '0;
      in_tlast[i] = 1'b0;
      in_tuser[i] = 1'b0;
      in_class[i] = '0;
    end
    case (test)
      "interlink": begin
        case_interlink(1);
        case_interlink(0);
      end
      "ring": case_ring();
      "order": case_order();
      "shares": begin
        case_shares(0);
        case_shares(1);
      end
      "reuse": case_reuse();
      "s3": case_s3();
      "queues": case_queues();
      "records": case_records();
      "fast": case_fast();
      "skip": case_skip();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
