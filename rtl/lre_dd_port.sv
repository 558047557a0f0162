// In-flight record and delivery decisions of one ring port.
// The frame state follows each looked-up frame from its lookup to its decision and, for
// a delivered HSR frame, to the write of its commit. A copy found pending on the other
// port is settled when that port's frame ends. The port's next lookups and the ends of
// its frames wait in two small queues until the frame before them has settled; the
// frame queue paces the port before they can overflow.
module lre_dd_port #(
  parameter int LOOKUPS = 2,
  parameter int ENDS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Requests of the parser, fields valid with lk_valid only
  input  logic        lk_valid,
  input  logic        lk_commit,
  input  logic [7:0]  lk_bucket,
  input  logic [39:0] lk_rem,
  input  logic [15:0] lk_seq,
  input  logic        end_valid,
  input  logic        end_good,

  // Pipeline events of this port
  input  logic        lookup_issue,
  input  logic        commit_issue,
  input  logic        verdict_valid,
  input  logic        verdict_commit,
  input  logic [1:0]  verdict_code,
  input  logic        commit_done,
  input  logic [7:0]  request_bucket,
  input  logic [39:0] request_rem,
  input  logic [15:0] request_seq,

  // Frame of the other port settled in this cycle
  input  logic        other_resolve,
  input  logic        other_good,

  // To the arbiter
  output logic        lookup_wait,
  output logic        lookup_commit,
  output logic [7:0]  lookup_bucket,
  output logic [39:0] lookup_rem,
  output logic [15:0] lookup_seq,
  output logic        commit_wait,
  output logic        commit_arrive,

  // Record, as seen by the other port's lookups
  output logic        in_flight,
  output logic        ended_good,
  output logic        resolve,
  output logic        resolve_good,
  output logic [7:0]  record_bucket,
  output logic [39:0] record_rem,
  output logic [15:0] record_seq,

  // Delivery decision at this edge
  output logic        decide,
  output logic        deliver
);

  localparam logic [1:0] VERDICT_NEW = 2'd0;
  localparam logic [1:0] VERDICT_PENDING = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    FRESH,
    PENDING,
    DISCARD,
    PENDING_ENDED,
    COMMIT_WAIT,
    COMMIT_WRITE
  } state_t;

  localparam int LOOKUP_BITS = $clog2(LOOKUPS + 1);
  localparam int END_BITS = $clog2(ENDS + 1);

  state_t state;
  state_t next_state;

  // Waiting lookups and ends, oldest at index 0
  logic [LOOKUP_BITS-1:0] lookup_count;
  logic                         lookup_push;
  logic                         lookup_pop;
  logic [LOOKUP_BITS-1:0] lookup_slot;
  logic        held_commit [LOOKUPS];
  logic [7:0]  held_bucket [LOOKUPS];
  logic [39:0] held_rem [LOOKUPS];
  logic [15:0] held_seq [LOOKUPS];
  logic [END_BITS-1:0] end_count;
  logic                      end_push;
  logic                      end_pop;
  logic [END_BITS-1:0] end_slot;
  logic [ENDS-1:0]           end_queue;
  logic   end_apply;
  logic   end_ok;

  // End of the current frame, taken once its verdict is known
  assign end_apply = (state == FRESH || state == PENDING || state == DISCARD) && (end_count != '0 || end_valid);
  assign end_ok = end_count != '0 ? end_queue[0] : end_good;
  assign end_pop = end_apply && end_count != '0;
  assign end_push = end_valid && !(end_apply && end_count == '0);
  assign end_slot = end_count - END_BITS'(end_pop);

  // A lookup goes out in its own cycle when none waits, else the oldest goes first
  assign lookup_wait = (lk_valid || lookup_count != '0) && state == IDLE;
  assign lookup_commit = lookup_count != '0 ? held_commit[0] : lk_commit;
  assign lookup_bucket = lookup_count != '0 ? held_bucket[0] : lk_bucket;
  assign lookup_rem = lookup_count != '0 ? held_rem[0] : lk_rem;
  assign lookup_seq = lookup_count != '0 ? held_seq[0] : lk_seq;
  assign lookup_pop = lookup_issue && lookup_count != '0;
  assign lookup_push = lk_valid && !(lookup_issue && lookup_count == '0);
  assign lookup_slot = lookup_count - LOOKUP_BITS'(lookup_pop);

  assign commit_wait = state == COMMIT_WAIT;
  assign commit_arrive = next_state == COMMIT_WAIT && state != COMMIT_WAIT;
  assign in_flight = state == FRESH;
  assign ended_good = state == COMMIT_WAIT || state == COMMIT_WRITE;
  assign resolve = state == FRESH && end_apply;
  assign resolve_good = end_ok;

  always_comb begin
    next_state = state;
    decide = 1'b0;
    deliver = 1'b0;
    case (state)
      IDLE: begin
        if (lookup_issue) begin
          next_state = LOOKUP;
        end
      end
      LOOKUP: begin
        if (verdict_valid && verdict_commit) begin
          decide = 1'b1;
          deliver = verdict_code == VERDICT_NEW;
          next_state = IDLE;
        end else if (verdict_valid && verdict_code == VERDICT_NEW) begin
          next_state = FRESH;
        end else if (verdict_valid && verdict_code == VERDICT_PENDING) begin
          next_state = PENDING;
        end else if (verdict_valid) begin
          next_state = DISCARD;
        end
      end
      FRESH: begin
        if (end_apply) begin
          decide = 1'b1;
          deliver = end_ok;
          next_state = end_ok ? COMMIT_WAIT : IDLE;
        end
      end
      PENDING: begin
        if (end_apply && !end_ok) begin
          decide = 1'b1;
          next_state = IDLE;
        end else if (end_apply && other_resolve) begin
          decide = 1'b1;
          deliver = !other_good;
          next_state = other_good ? IDLE : COMMIT_WAIT;
        end else if (end_apply) begin
          next_state = PENDING_ENDED;
        end else if (other_resolve) begin
          next_state = other_good ? DISCARD : FRESH;
        end
      end
      PENDING_ENDED: begin
        if (other_resolve) begin
          decide = 1'b1;
          deliver = !other_good;
          next_state = other_good ? IDLE : COMMIT_WAIT;
        end
      end
      DISCARD: begin
        if (end_apply) begin
          decide = 1'b1;
          next_state = IDLE;
        end
      end
      COMMIT_WAIT: begin
        if (commit_issue) begin
          next_state = COMMIT_WRITE;
        end
      end
      default: begin
        if (commit_done) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lookup_count <= '0;
      end_count <= '0;
    end else begin
      state <= next_state;
      lookup_count <= lookup_count + LOOKUP_BITS'(lookup_push) - LOOKUP_BITS'(lookup_pop);
      end_count <= end_count + END_BITS'(end_push) - END_BITS'(end_pop);
    end
  end

  // Both queues shift toward index 0, so the oldest entry needs no read mux. A push
  // into the slot that a shift also fills takes that slot.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOKUPS - 1; i++) begin
      if (lookup_pop) begin
        held_commit[i] <= held_commit[i + 1];
        held_bucket[i] <= held_bucket[i + 1];
        held_rem[i] <= held_rem[i + 1];
        held_seq[i] <= held_seq[i + 1];
      end
    end
    for (int i = 0; i < LOOKUPS; i++) begin
      if (lookup_push && lookup_slot == LOOKUP_BITS'(i)) begin
        held_commit[i] <= lk_commit;
        held_bucket[i] <= lk_bucket;
        held_rem[i] <= lk_rem;
        held_seq[i] <= lk_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENDS - 1; i++) begin
      if (end_pop) begin
        end_queue[i] <= end_queue[i + 1];
      end
    end
    for (int i = 0; i < ENDS; i++) begin
      if (end_push && end_slot == END_BITS'(i)) begin
        end_queue[i] <= end_good;
      end
    end
  end

  // The frame queue holds the port's words before either queue can overflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookup_push && lookup_count == LOOKUP_BITS'(LOOKUPS) && !lookup_pop));
      assert (!(end_push && end_count == END_BITS'(ENDS) && !end_pop));
    end
  end

  // Key of the frame, kept for the other port's lookups and for the commit
  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      record_bucket <= request_bucket;
      record_rem <= request_rem;
      record_seq <= request_seq;
    end
  end

endmodule
