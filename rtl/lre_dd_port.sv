// In-flight record and delivery decisions of one ring port.
// The frame state follows each looked-up frame from its lookup to its decision and, for
// a delivered HSR frame, to the write of its commit. A copy found pending on the other
// port is settled when that port's frame ends. The end of a frame is always taken after
// its verdict, so ends that arrive early wait in a two-entry queue.
module lre_dd_port (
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

  state_t state;
  state_t next_state;
  logic   lookup_held;
  logic        held_commit;
  logic [7:0]  held_bucket;
  logic [39:0] held_rem;
  logic [15:0] held_seq;
  logic [1:0] end_count;
  logic   end_first_good;
  logic   end_second_good;
  logic   end_apply;
  logic   end_ok;

  // End of the current frame, taken once its verdict is known. Two ends can wait: a runt
  // can end on its tag word while the previous frame still waits for its verdict.
  assign end_apply = (state == FRESH || state == PENDING || state == DISCARD) && (end_count != 2'd0 || end_valid);
  assign end_ok = end_count != 2'd0 ? end_first_good : end_good;

  // A lookup goes out in its own cycle when it can, else from the held copy
  assign lookup_wait = (lk_valid || lookup_held) && state == IDLE;
  assign lookup_commit = lookup_held ? held_commit : lk_commit;
  assign lookup_bucket = lookup_held ? held_bucket : lk_bucket;
  assign lookup_rem = lookup_held ? held_rem : lk_rem;
  assign lookup_seq = lookup_held ? held_seq : lk_seq;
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
      lookup_held <= 1'b0;
      end_count <= 2'd0;
      end_first_good <= 1'b0;
      end_second_good <= 1'b0;
    end else begin
      state <= next_state;
      lookup_held <= (lk_valid || lookup_held) && !lookup_issue;
      end_count <= end_count + {1'b0, end_valid} - {1'b0, end_apply};
      if (end_apply && end_count == 2'd2) begin
        end_first_good <= end_second_good;
      end else if (end_apply && end_count == 2'd1) begin
        end_first_good <= end_good;
      end else if (end_valid && end_count == 2'd0) begin
        end_first_good <= end_good;
      end
      if (end_valid) begin
        end_second_good <= end_good;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      held_commit <= lk_commit;
      held_bucket <= lk_bucket;
      held_rem <= lk_rem;
      held_seq <= lk_seq;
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
