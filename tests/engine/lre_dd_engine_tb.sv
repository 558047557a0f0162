// Unit testbench of the duplicate-discard engine
`timescale 1ns / 1ps

module lre_dd_engine_tb #(
  parameter int WAYS = 4
);

  localparam int BUCKETS = 256;
  localparam int READY_LIMIT = 300;
  localparam int RANDOM_OPS = 3000;
  localparam int REPLACE_OPS = 2000;
  localparam int INSERT_OPS = 800;

  localparam logic [1:0] NEW = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] DUPLICATE = 2'd2;
  localparam bit PORT_A = 1'b0;
  localparam bit PORT_B = 1'b1;

  // Clock and engine

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        srst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] cfg_age_period = 16'd0;
  logic [4:0]  cfg_forget_age = 5'd0;
  logic        a_lk_valid = 1'b0;
  logic        a_lk_commit = 1'b0;
  logic [7:0]  a_lk_bucket = '0;
  logic [39:0] a_lk_rem = '0;
  logic [15:0] a_lk_seq = '0;
  logic        a_end_valid = 1'b0;
  logic        a_end_good = 1'b0;
  logic        b_lk_valid = 1'b0;
  logic        b_lk_commit = 1'b0;
  logic [7:0]  b_lk_bucket = '0;
  logic [39:0] b_lk_rem = '0;
  logic [15:0] b_lk_seq = '0;
  logic        b_end_valid = 1'b0;
  logic        b_end_good = 1'b0;
  logic        ins_valid = 1'b0;
  logic        ins_ready;
  logic [7:0]  ins_bucket = '0;
  logic [39:0] ins_rem = '0;
  logic [15:0] ins_seq = '0;
  logic        ins_written;
  logic        vd_valid;
  logic        vd_port;
  logic [1:0]  vd_code;
  logic        dl_valid;
  logic        dl_port;
  logic        dl_deliver;
  logic        ready;

  lre_dd_engine #(.WAYS(WAYS)) dut (.*);

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function automatic string code_name(logic [1:0] code);
    case (code)
      NEW: return "new";
      PENDING: return "pending";
      DUPLICATE: return "duplicate";
      default: return "invalid";
    endcase
  endfunction

  // Reference model: table, looked-up frames, in-flight records and decisions

  class Frame;
    bit          port;
    logic [7:0]  bucket;
    logic [39:0] rem;
    logic [15:0] seq;
    bit          commit;
    logic [1:0]  verdict;
    bit          end_seen;
    bit          ended;
    bit          good;
    bit          dropped;
    bit          pending_allowed;
    int          decision = -1;
    Frame        waiting_on;
  endclass

  class Reference;
    logic        valid  [BUCKETS][WAYS];
    logic [39:0] rem    [BUCKETS][WAYS];
    logic [15:0] newest [BUCKETS][WAYS];
    int          rank   [BUCKETS][WAYS];
    logic [31:0] window [BUCKETS][WAYS];

    Frame issued [2][$];
    Frame frames [2][$];
    Frame records [2];
    int   expected_decisions [2][$];
    string failures [$];

    int verdict_count = 0;
    int pending_count = 0;
    int duplicate_count = 0;
    int decision_count = 0;
    int insert_count = 0;

    function void clear();
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        for (int way = 0; way < WAYS; way++) begin
          valid[bucket][way] = 1'b0;
          rank[bucket][way] = way;
          window[bucket][way] = '0;
        end
      end
      for (int port = 0; port < 2; port++) begin
        issued[port].delete();
        frames[port].delete();
        expected_decisions[port].delete();
        records[port] = null;
      end
    endfunction

    function int match(logic [7:0] bucket, logic [39:0] remainder);
      for (int way = 0; way < WAYS; way++) begin
        if (valid[bucket][way] && rem[bucket][way] == remainder) return way;
      end
      return -1;
    endfunction

    function logic [1:0] lookup(logic [7:0] bucket, logic [39:0] remainder, logic [15:0] seq);
      int way = match(bucket, remainder);
      logic [15:0] distance;
      if (way < 0) return NEW;
      distance = seq - newest[bucket][way];
      if (distance == 16'd0) return DUPLICATE;
      if (distance >= 16'd65505) return window[bucket][way][16'd0 - distance] ? DUPLICATE : NEW;
      return NEW;
    endfunction

    // A commit whose verdict is duplicate writes nothing
    function void commit(logic [7:0] bucket, logic [39:0] remainder, logic [15:0] seq);
      int way;
      int old_rank;
      int best_rank = -1;
      logic [15:0] distance;
      if (lookup(bucket, remainder, seq) == DUPLICATE) return;
      way = match(bucket, remainder);
      if (way < 0) begin
        for (int candidate = 0; candidate < WAYS; candidate++) begin
          if (!valid[bucket][candidate] && rank[bucket][candidate] > best_rank) begin
            best_rank = rank[bucket][candidate];
            way = candidate;
          end
        end
        if (way < 0) begin
          for (int candidate = 0; candidate < WAYS; candidate++) begin
            if (rank[bucket][candidate] == WAYS - 1) way = candidate;
          end
        end
        valid[bucket][way] = 1'b1;
        rem[bucket][way] = remainder;
        newest[bucket][way] = seq;
        window[bucket][way] = 32'd1;
      end else begin
        distance = seq - newest[bucket][way];
        if (distance < 16'd32768) begin
          window[bucket][way] = distance >= 16'd32 ? 32'd1 : (window[bucket][way] << distance) | 32'd1;
          newest[bucket][way] = seq;
        end else if (distance >= 16'd65505) begin
          window[bucket][way][16'd0 - distance] = 1'b1;
        end else begin
          window[bucket][way] = 32'd1;
          newest[bucket][way] = seq;
        end
      end
      old_rank = rank[bucket][way];
      for (int other = 0; other < WAYS; other++) begin
        if (rank[bucket][other] < old_rank) rank[bucket][other]++;
      end
      rank[bucket][way] = 0;
    endfunction

    function bit same_key(Frame x, Frame y);
      return x.bucket == y.bucket && x.rem == y.rem && x.seq == y.seq;
    endfunction

    function void drain(bit port);
      while (frames[port].size() != 0 && frames[port][0].decision >= 0) begin
        expected_decisions[port].push_back(frames[port][0].decision);
        void'(frames[port].pop_front());
      end
    endfunction

    function void close_record(Frame frame);
      if (records[frame.port] == frame) records[frame.port] = null;
    endfunction

    // Settles the copies waiting on this frame (the bench makes no third copy)
    function void decide(Frame frame, bit deliver);
      Frame waiting;
      bit other = !frame.port;
      frame.decision = deliver;
      close_record(frame);
      if (frame.verdict == DUPLICATE) return;
      for (int index = 0; index < frames[other].size(); index++) begin
        waiting = frames[other][index];
        if (waiting.waiting_on != frame) continue;
        waiting.waiting_on = null;
        if (frame.good) begin
          waiting.dropped = 1'b1;
          if (waiting.ended && waiting.decision < 0) begin
            waiting.decision = 0;
            close_record(waiting);
          end
        end else begin
          waiting.verdict = NEW;
          if (waiting.ended && waiting.good && waiting.decision < 0) begin
            commit(waiting.bucket, waiting.rem, waiting.seq);
            waiting.decision = 1;
            close_record(waiting);
          end
        end
      end
      drain(other);
    endfunction

    function void apply_end(Frame frame);
      frame.ended = 1'b1;
      if (frame.verdict == DUPLICATE || !frame.good) begin
        decide(frame, 1'b0);
      end else if (frame.verdict == NEW) begin
        commit(frame.bucket, frame.rem, frame.seq);
        decide(frame, 1'b1);
      end else if (frame.dropped) begin
        decide(frame, 1'b0);
      end
      drain(frame.port);
    endfunction

    // End of the port's last frame, taken after that frame's verdict
    function void end_frame(bit port, bit good);
      Frame frame;
      if (issued[port].size() != 0) begin
        frame = issued[port][issued[port].size() - 1];
        frame.end_seen = 1'b1;
        frame.good = good;
      end else if (frames[port].size() != 0) begin
        frame = frames[port][frames[port].size() - 1];
        frame.good = good;
        apply_end(frame);
      end
    endfunction

    function void take_verdict(bit port, logic [1:0] code);
      Frame frame;
      logic [1:0] table_verdict;
      logic [1:0] expected;
      if (issued[port].size() == 0) begin
        failures.push_back($sformatf("verdict on port %0d without a request taken while ready", port));
        return;
      end
      frame = issued[port].pop_front();
      table_verdict = lookup(frame.bucket, frame.rem, frame.seq);
      if (frame.commit) begin
        expected = table_verdict;
        if (expected == NEW) commit(frame.bucket, frame.rem, frame.seq);
        frame.decision = expected == NEW;
        frame.ended = 1'b1;
      end else begin
        if (table_verdict == DUPLICATE) begin
          expected = DUPLICATE;
        end else if (records[!port] != null && same_key(records[!port], frame)) begin
          expected = PENDING;
          frame.waiting_on = records[!port];
        end else begin
          expected = NEW;
        end
        if (expected != DUPLICATE) records[port] = frame;
      end
      if (code == PENDING && expected == NEW && frame.pending_allowed) begin
        pending_count++;
      end else if (code != expected) begin
        failures.push_back($sformatf("port %0d bucket %02h rem %010h seq %0d: verdict %s, expected %s",
                                     port, frame.bucket, frame.rem, frame.seq, code_name(code),
                                     code_name(expected)));
      end
      frame.verdict = expected;
      frames[port].push_back(frame);
      if (frame.end_seen) apply_end(frame);
      drain(port);

      verdict_count++;
      if (expected == PENDING) pending_count++;
      if (expected == DUPLICATE) duplicate_count++;
    endfunction

    function void take_decision(bit port, bit deliver);
      int expected;
      decision_count++;
      if (expected_decisions[port].size() == 0) begin
        failures.push_back($sformatf("delivery decision on port %0d with no frame decided", port));
        return;
      end
      expected = expected_decisions[port].pop_front();
      if (deliver != expected[0]) begin
        failures.push_back($sformatf("port %0d delivery decision %0d, expected %0d", port, deliver, expected));
      end
    endfunction

    function void take_insert(logic [7:0] bucket, logic [39:0] remainder, logic [15:0] seq);
      commit(bucket, remainder, seq);
      insert_count++;
    endfunction

    // Forget lookups that will never be answered, so later phases can go on
    function void clear_requests();
      for (int port = 0; port < 2; port++) begin
        issued[port].delete();
        frames[port].delete();
        expected_decisions[port].delete();
        records[port] = null;
      end
    endfunction

    function bit idle();
      return issued[0].size() == 0 && issued[1].size() == 0;
    endfunction
  endclass

  Reference model = new;

  bit measuring = 1'b0;
  int unsigned measure_first = 0;
  int unsigned measure_last = 0;
  int measure_ops = 0;

  function automatic void count_operation();
    if (!measuring) return;
    if (measure_ops == 0) measure_first = cycle;
    measure_last = cycle;
    measure_ops++;
  endfunction

  // Monitor: outputs are sampled between edges, in the order the engine gave them

  always @(negedge clk) begin
    if (rst_n) begin
      if (!ready && (vd_valid || dl_valid)) fail("verdict or decision before ready");
      if (!ready && ins_valid && ins_ready) fail("insert taken before ready");
      if (trace && vd_valid) $display("TRACE %0d verdict port %0d %s", cycle, vd_port, code_name(vd_code));
      if (trace && dl_valid) $display("TRACE %0d decision port %0d deliver %0d", cycle, dl_port, dl_deliver);
      if (trace && ins_valid && ins_ready) $display("TRACE %0d insert taken %02h %010h %0d", cycle, ins_bucket, ins_rem, ins_seq);
      if (vd_valid) begin
        model.take_verdict(vd_port, vd_code);
        count_operation();
      end
      if (dl_valid) model.take_decision(dl_port, dl_deliver);
      if (ins_valid && ins_ready && ready) begin
        model.take_insert(ins_bucket, ins_rem, ins_seq);
        count_operation();
      end
      while (model.failures.size() != 0) fail(model.failures.pop_front());
    end
  end

  // Drivers: inputs change just after an edge, as from the parser's registers

  task automatic next_cycle();
    @(posedge clk);
    #1;
    a_lk_valid = 1'b0;
    b_lk_valid = 1'b0;
    a_end_valid = 1'b0;
    b_end_valid = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic send_lookup(bit port, logic [7:0] bucket, logic [39:0] rem, logic [15:0] seq,
                             bit commit, bit end_now = 1'b0, bit end_good = 1'b0);
    Frame frame = new;
    frame.port = port;
    frame.bucket = bucket;
    frame.rem = rem;
    frame.seq = seq;
    frame.commit = commit;
    frame.end_seen = end_now;
    frame.good = end_good;
    if (ready) model.issued[port].push_back(frame);
    if (trace) begin
      $display("TRACE %0d request port %0d bucket %02h rem %010h seq %0d commit %0d end %0d good %0d%s",
               cycle, port, bucket, rem, seq, commit, end_now, end_good, ready ? "" : " before ready");
    end
    if (port == PORT_A) begin
      a_lk_valid = 1'b1;
      a_lk_commit = commit;
      a_lk_bucket = bucket;
      a_lk_rem = rem;
      a_lk_seq = seq;
      a_end_valid = end_now;
      a_end_good = end_good;
    end else begin
      b_lk_valid = 1'b1;
      b_lk_commit = commit;
      b_lk_bucket = bucket;
      b_lk_rem = rem;
      b_lk_seq = seq;
      b_end_valid = end_now;
      b_end_good = end_good;
    end
  endtask

  // End of the port's last HSR frame; the model takes it after that frame's verdict
  task automatic send_end(bit port, bit good);
    if (trace) $display("TRACE %0d end port %0d good %0d", cycle, port, good);
    model.end_frame(port, good);
    if (port == PORT_A) begin
      a_end_valid = 1'b1;
      a_end_good = good;
    end else begin
      b_end_valid = 1'b1;
      b_end_good = good;
    end
  endtask

  // Lookup whose frame ends bad on its tag word: a verdict that changes nothing
  task automatic probe(bit port, logic [7:0] bucket, logic [39:0] rem, logic [15:0] seq);
    send_lookup(port, bucket, rem, seq, 1'b0, 1'b1, 1'b0);
  endtask

  task automatic settle();
    int guard = 0;
    do begin
      next_cycle();
      guard++;
    end while (!model.idle() && guard < 200);
    wait_cycles(12);
    if (!model.idle()) begin
      fail("lookups without a verdict");
      model.issued[0].delete();
      model.issued[1].delete();
    end
  endtask

  task automatic expect_quiet_decisions();
    for (int port = 0; port < 2; port++) begin
      if (model.expected_decisions[port].size() != 0) begin
        fail($sformatf("port %0d: %0d delivery decisions missing", port, model.expected_decisions[port].size()));
        model.expected_decisions[port].delete();
      end
    end
  endtask

  // Reset, with requests offered before ready

  int unsigned ready_cycles;

  task automatic apply_reset(int low_cycles);
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    srst_n = 1'b0;
    a_lk_valid = 1'b0;
    b_lk_valid = 1'b0;
    a_end_valid = 1'b0;
    b_end_valid = 1'b0;
    ins_valid = 1'b0;
    repeat (low_cycles - 1) @(posedge clk);
    #1;
    rst_n = 1'b1;
    srst_n = 1'b1;

    model.clear();
  endtask

  task automatic await_ready();
    int unsigned release_cycle = cycle;
    ins_valid = 1'b1;
    ins_bucket = 8'hE0;
    ins_rem = 40'hEE_0000_0001;
    ins_seq = 16'd1;
    wait_cycles(10);
    if (!ready) begin
      send_lookup(PORT_A, 8'hE1, 40'hEE_0000_0002, 16'd1, 1'b1);
      send_lookup(PORT_B, 8'hE1, 40'hEE_0000_0003, 16'd1, 1'b0, 1'b1, 1'b1);
    end else begin
      fail("ready 10 cycles after reset, before the table can have been cleared");
    end
    while (!ready && cycle - release_cycle < READY_LIMIT + 100) next_cycle();
    ins_valid = 1'b0;
    ready_cycles = cycle - release_cycle;
    if (!ready) fail("ready never rose after reset");
    else if (ready_cycles > READY_LIMIT) fail($sformatf("ready took %0d cycles", ready_cycles));
    wait_cycles(20);

    // the requests offered before ready left no trace
    probe(PORT_A, 8'hE1, 40'hEE_0000_0002, 16'd1);
    next_cycle();
    probe(PORT_B, 8'hE1, 40'hEE_0000_0003, 16'd1);
    settle();
  endtask

  // Random traffic: both ports look up back to back on a few full buckets. Each
  // port sends its next request in the cycle after its verdict, the earliest a
  // port with one waiting lookup may, so the engine is fed at its full rate.

  bit [15:0] last_seq [2][8][8];

  function automatic logic [15:0] next_seq(logic [15:0] last);
    int choice = $urandom_range(99);
    if (choice < 35) return last + 16'd1;
    if (choice < 50) return last;
    if (choice < 65) return last - 16'($urandom_range(1, 34));
    if (choice < 80) return last + 16'($urandom_range(2, 40));
    return 16'($urandom);
  endfunction

  bit traffic_stop = 1'b0;
  int fresh = 0;

  task automatic random_traffic(int total, int bucket_count, int sources, int hsr_percent, bit replace_only);
    int sent = 0;
    int unsigned last_count = model.verdict_count;
    int unsigned last_progress = cycle;
    bit abandoned = 1'b0;
    while (!traffic_stop && !abandoned && (sent < total || !model.idle())) begin
      next_cycle();
      if (model.verdict_count != last_count || !ready) begin
        last_count = model.verdict_count;
        last_progress = cycle;
      end else if (cycle - last_progress > 100) begin
        fail("no verdict for 100 cycles, traffic abandoned");
        abandoned = 1'b1;
      end
      for (int port = 0; port < 2; port++) begin
        if (model.issued[port].size() == 0 && sent < total) begin
          int bucket_index = $urandom_range(bucket_count - 1);
          int source = $urandom_range(sources - 1);
          logic [7:0] bucket = 8'h20 + 8'(bucket_index);
          logic [39:0] rem;
          logic [15:0] seq;
          if (traffic_stop || abandoned) break;
          if (replace_only) begin
            fresh++;
            rem = {4'(port) + 4'h1, 4'h0, 32'(fresh)};
            seq = 16'(fresh);
            send_lookup(port[0], bucket, rem, seq, 1'b1);
          end else begin
            rem = {4'(port) + 4'h1, 4'h0, 24'h5A5A00, 8'(source)};
            seq = next_seq(last_seq[port][bucket_index][source]);
            last_seq[port][bucket_index][source] = seq;
            if ($urandom_range(99) < hsr_percent) probe(port[0], bucket, rem, seq);
            else send_lookup(port[0], bucket, rem, seq, 1'b1);
          end
          sent++;
        end
      end
    end
    if (abandoned) model.clear_requests();
  endtask

  // The newest sources of the replacement run are kept, the ones before are gone
  task automatic probe_replaced();
    for (int id = fresh - WAYS - 3; id <= fresh; id++) begin
      for (int port = 0; port < 2; port++) begin
        probe(port[0], 8'h20, {4'(port) + 4'h1, 4'h0, 32'(id)}, 16'(id));
        settle();
      end
    end
  endtask

  function automatic real measured_rate();
    if (measure_ops < 2) return 0.0;
    return real'(measure_ops - 1) / real'(measure_last - measure_first);
  endfunction

  // Directed cases

  task automatic fill_bucket(logic [7:0] bucket, logic [39:0] base);
    for (int way = 0; way < WAYS; way++) begin
      send_lookup(PORT_A, bucket, base + 40'(way), 16'd100, 1'b1);
      settle();
    end
  endtask

  task automatic rule_cases();
    logic [7:0] bucket = 8'h05;
    logic [39:0] source = 40'h12_3456_7890;
    logic [15:0] sequences [$] = '{16'd100, 16'd100, 16'd101, 16'd100, 16'd99, 16'd99, 16'd70, 16'd70,
                                   16'd69, 16'd101, 16'd109, 16'd140, 16'd109, 16'd65535, 16'd0,
                                   16'd65535, 16'd32000, 16'd32000};
    foreach (sequences[index]) begin
      send_lookup(PORT_A, bucket, source, sequences[index], 1'b1);
      settle();
    end

    // replacement order: the least recently committed way goes
    fill_bucket(8'h06, 40'h60_0000_0000);
    send_lookup(PORT_B, 8'h06, 40'h60_0000_0000, 16'd101, 1'b1);
    settle();
    for (int extra = 0; extra < WAYS + 2; extra++) begin
      send_lookup(PORT_B, 8'h06, 40'h61_0000_0000 + 40'(extra), 16'd7, 1'b1);
      settle();
      for (int way = 0; way < WAYS; way++) begin
        probe(PORT_A, 8'h06, 40'h60_0000_0000 + 40'(way), 16'd100);
        settle();
      end
    end
  endtask

  task automatic forwarding_cases();
    // one source, both copies in consecutive lookups
    send_lookup(PORT_A, 8'h30, 40'h30_0000_0001, 16'd5, 1'b1);
    send_lookup(PORT_B, 8'h30, 40'h30_0000_0001, 16'd5, 1'b1);
    settle();

    // two new sources in one full bucket back to back take different ways
    fill_bucket(8'h31, 40'h31_0000_0000);
    send_lookup(PORT_A, 8'h31, 40'h31_1000_0000, 16'd9, 1'b1);
    send_lookup(PORT_B, 8'h31, 40'h31_2000_0000, 16'd9, 1'b1);
    settle();
    for (int way = 0; way < WAYS; way++) begin
      probe(PORT_A, 8'h31, 40'h31_0000_0000 + 40'(way), 16'd100);
      settle();
    end
    probe(PORT_A, 8'h31, 40'h31_1000_0000, 16'd9);
    next_cycle();
    probe(PORT_B, 8'h31, 40'h31_2000_0000, 16'd9);
    settle();

    // a window update then a newer sequence, back to back
    send_lookup(PORT_A, 8'h30, 40'h30_0000_0001, 16'd3, 1'b1);
    send_lookup(PORT_B, 8'h30, 40'h30_0000_0001, 16'd3, 1'b1);
    settle();
    send_lookup(PORT_A, 8'h30, 40'h30_0000_0001, 16'd6, 1'b1);
    send_lookup(PORT_B, 8'h30, 40'h30_0000_0001, 16'd7, 1'b1);
    settle();
    probe(PORT_A, 8'h30, 40'h30_0000_0001, 16'd6);
    next_cycle();
    probe(PORT_B, 8'h30, 40'h30_0000_0001, 16'd5);
    next_cycle();
    next_cycle();
    probe(PORT_A, 8'h30, 40'h30_0000_0001, 16'd4);
    settle();
  endtask

  // Both copies looked up in one cycle; the arbiter picks which one is first
  task automatic hsr_copy(bit first_good, bit second_good, bit second_ends_first, logic [15:0] seq);
    logic [39:0] source = 40'h40_0000_0000 + 40'(seq);
    bit second;
    send_lookup(PORT_A, 8'h40, source, seq, 1'b0);
    send_lookup(PORT_B, 8'h40, source, seq, 1'b0);
    settle();
    second = model.records[PORT_A] != null && model.records[PORT_A].waiting_on != null ? PORT_A : PORT_B;
    if (second_ends_first) begin
      send_end(second, second_good);
      wait_cycles(3);
      send_end(!second, first_good);
    end else begin
      send_end(!second, first_good);
      send_end(second, second_good);
    end
    settle();
    probe(PORT_A, 8'h40, source, seq);
    settle();
  endtask

  task automatic hsr_cases();
    int pending_before = model.pending_count;

    // both copies in flight, every order of ends
    hsr_copy(1'b1, 1'b1, 1'b0, 16'd1);
    hsr_copy(1'b0, 1'b1, 1'b0, 16'd2);
    hsr_copy(1'b1, 1'b0, 1'b0, 16'd3);
    hsr_copy(1'b0, 1'b0, 1'b0, 16'd4);
    hsr_copy(1'b1, 1'b1, 1'b1, 16'd5);
    hsr_copy(1'b0, 1'b1, 1'b1, 16'd6);
    if (model.pending_count - pending_before != 6) fail($sformatf("%0d pending verdicts, expected 6", model.pending_count - pending_before));

    // first copy ends good before the second is looked up
    send_lookup(PORT_A, 8'h41, 40'h41_0000_0001, 16'd1, 1'b0);
    settle();
    send_end(PORT_A, 1'b1);
    settle();
    send_lookup(PORT_B, 8'h41, 40'h41_0000_0001, 16'd1, 1'b0);
    settle();
    send_end(PORT_B, 1'b1);
    settle();

    // abort on the tag word, then the good copy on the other port
    send_lookup(PORT_A, 8'h42, 40'h42_0000_0001, 16'd1, 1'b0, 1'b1, 1'b0);
    settle();
    send_lookup(PORT_B, 8'h42, 40'h42_0000_0001, 16'd1, 1'b0);
    settle();
    send_end(PORT_B, 1'b1);
    settle();
    probe(PORT_A, 8'h42, 40'h42_0000_0001, 16'd1);
    settle();

    // Abort on the tag word with the other copy's lookup right behind it. The
    // cycle in which the end closes the record is not fixed, so pending is
    // accepted too, as long as the copy is then delivered.
    send_lookup(PORT_A, 8'h43, 40'h43_0000_0001, 16'd1, 1'b0, 1'b1, 1'b0);
    next_cycle();
    next_cycle();
    send_lookup(PORT_B, 8'h43, 40'h43_0000_0001, 16'd1, 1'b0);
    model.issued[PORT_B][0].pending_allowed = 1'b1;
    settle();
    send_end(PORT_B, 1'b1);
    settle();

    // A waiting copy keeps its port's decisions in order. The engine may hold
    // the port's next lookup until the first copy ends, because the waiting
    // copy may still need its commit.
    send_lookup(PORT_A, 8'h44, 40'h44_0000_0001, 16'd1, 1'b0);
    next_cycle();
    send_lookup(PORT_B, 8'h44, 40'h44_0000_0001, 16'd1, 1'b0);
    settle();
    send_end(PORT_B, 1'b1);
    settle();
    send_lookup(PORT_B, 8'h45, 40'h45_0000_0001, 16'd1, 1'b0);
    wait_cycles(20);
    send_end(PORT_A, 1'b1);
    settle();
    send_end(PORT_B, 1'b1);
    settle();
  endtask

  task automatic insert_traffic(int total);
    int taken_before = model.insert_count;
    int sent = 0;
    measure_ops = 0;
    measuring = 1'b1;
    ins_valid = 1'b1;
    ins_bucket = 8'h50;
    ins_rem = 40'h50_0000_0000;
    ins_seq = 16'd1;
    while (model.insert_count - taken_before < total) begin
      next_cycle();
      if (model.insert_count - taken_before > sent) begin
        sent = model.insert_count - taken_before;
        ins_bucket = 8'h50 + 8'(sent % 2);
        ins_rem = 40'h50_0000_0000 + 40'(sent);
        ins_seq = 16'(sent);
      end
      if (model.issued[PORT_A].size() == 0) begin
        send_lookup(PORT_A, 8'h52, 40'h52_0000_0000 + 40'(sent % 6), 16'(sent), 1'b1);
      end
    end
    ins_valid = 1'b0;
    measuring = 1'b0;
    settle();
    for (int index = total - 2 * WAYS - 2; index < total; index++) begin
      probe(PORT_A, 8'h50 + 8'(index % 2), 40'h50_0000_0000 + 40'(index), 16'(index));
      settle();
    end
  endtask

  task automatic aging_case();
    send_lookup(PORT_A, 8'h60, 40'h60_0000_0001, 16'd1, 1'b1);
    settle();
    cfg_age_period = 16'd1;
    cfg_forget_age = 5'd2;
    wait_cycles(50);
    probe(PORT_A, 8'h60, 40'h60_0000_0001, 16'd1);
    settle();
    wait_cycles(4000);
    model.clear();
    probe(PORT_A, 8'h60, 40'h60_0000_0001, 16'd1);
    settle();
    cfg_age_period = 16'd0;
  endtask

  // Sequence

  real replace_rate;
  real random_rate;
  real insert_rate;
  real figure;

  initial begin
    apply_reset(4);
    await_ready();
    $display("INFO ready %0d cycles after reset", ready_cycles);

    rule_cases();
    forwarding_cases();
    hsr_cases();
    expect_quiet_decisions();

    measure_ops = 0;
    measuring = 1'b1;
    random_traffic(REPLACE_OPS, 1, 1, 0, 1'b1);
    measuring = 1'b0;
    replace_rate = measured_rate();
    settle();
    probe_replaced();

    measure_ops = 0;
    measuring = 1'b1;
    random_traffic(RANDOM_OPS, 2, 5, 25, 1'b0);
    measuring = 1'b0;
    random_rate = measured_rate();
    settle();
    expect_quiet_decisions();

    insert_traffic(INSERT_OPS);
    insert_rate = measured_rate();
    expect_quiet_decisions();

    // reset in the middle of traffic, at its minimum length
    traffic_stop = 1'b0;
    fork
      random_traffic(100000, 2, 5, 25, 1'b0);
      begin
        repeat (150) @(posedge clk);
        apply_reset(4);
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    await_ready();
    random_traffic(600, 2, 5, 25, 1'b0);
    settle();
    expect_quiet_decisions();

    aging_case();
    expect_quiet_decisions();

    figure = replace_rate < random_rate ? replace_rate : random_rate;
    $display("INFO lookups with replacement: %0.3f operations per cycle", replace_rate);
    $display("INFO mixed lookups, commits and probes: %0.3f operations per cycle", random_rate);
    $display("INFO port A lookups with inserts: %0.3f operations per cycle", insert_rate);
    $display("INFO %0d verdicts (%0d pending, %0d duplicate), %0d decisions, %0d inserts",
             model.verdict_count, model.pending_count, model.duplicate_count, model.decision_count,
             model.insert_count);
    $display("FIGURE engine_ops_per_cycle %0.3f", figure);
    if (replace_rate < 0.5) fail($sformatf("lookups with replacement at %0.3f operations per cycle", replace_rate));
    if (random_rate < 0.5) fail($sformatf("mixed lookups at %0.3f operations per cycle", random_rate));
    if (insert_rate < 0.5) fail($sformatf("lookups with inserts at %0.3f operations per cycle", insert_rate));

    if (errors != 0) begin
      $display("BENCH FAIL: %0d checks failed", errors);
      $error("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: time-out");
    $error("BENCH FAIL");
    $finish;
  end

endmodule
