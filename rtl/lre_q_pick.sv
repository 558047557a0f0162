// Interlink scheduler. It picks the next interlink-in frame by class once
// both transmit units have started the previous pick, takes its sequence
// number and, in HSR, reads its source address from the queue and enters
// it into the table as an insert. An HSR frame is offered to the transmit
// units only once the engine has written its insert.
module lre_q_pick (
  input  logic        clk,
  input  logic        rst_n,

  // Highest interlink-in class queue
  input  logic        top_valid,
  input  logic [1:0]  top_class,
  input  logic [4:0]  top_page,
  input  logic        top_hsr,
  output logic        pop,

  // Picked frame, offered to both transmit readers
  output logic [4:0]  pick_page,
  output logic [1:0]  pick_class,
  output logic [15:0] pick_seq,
  output logic        pick_hsr,
  input  logic        start_a,
  input  logic        start_b,
  output logic        waiting_a,
  output logic        waiting_b,

  // Sequence number: take feeds the pin register, value comes from one
  output logic        seq_take,
  input  logic [15:0] seq_value,

  // Source address reads, words 0 and 1 of the first page. The bytes are
  // frame bytes 6 and 7 of word 0 and bytes 8 to 11 of word 1.
  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic        read_grant,
  input  logic        read_done,
  input  logic [47:0] read_address_bytes,

  // Table insert
  output logic        ins_valid,
  input  logic        ins_ready,
  output logic [7:0]  ins_bucket,
  output logic [39:0] ins_rem,
  output logic [15:0] ins_seq,
  input  logic        ins_written
);

  import lre_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    SEQUENCE,
    CAPTURE,
    READ_LOW,
    READ_HIGH,
    ADDRESS,
    INSERT,
    WRITE
  } state_t;

  state_t      state;
  logic        started_a;
  logic        started_b;
  logic [1:0]  gap;
  logic        second;
  logic [47:0] source;
  logic        ready;

  // Next pick once both units have the previous one and the top has seen
  // three cycles go by since the last take
  assign pop = state == IDLE && top_valid && (started_a || !ready) && (started_b || !ready) && gap == 2'd0;
  assign seq_take = pop;
  assign waiting_a = ready && !started_a;
  assign waiting_b = ready && !started_b;

  assign read_request = state == READ_LOW || state == READ_HIGH;
  assign read_address = {pick_page, 3'd0, state == READ_HIGH};

  assign ins_valid = state == INSERT;
  assign ins_bucket = mac_bucket(source);
  assign ins_rem = source[47:8];
  assign ins_seq = pick_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      started_a <= 1'b0;
      started_b <= 1'b0;
      gap <= 2'd0;
      second <= 1'b0;
    end else begin
      if (pop) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      if (pop) begin
        ready <= 1'b0;
        started_a <= 1'b0;
        started_b <= 1'b0;
      end else begin
        started_a <= started_a || start_a;
        started_b <= started_b || start_b;
      end

      case (state)
        IDLE: begin
          if (pop) begin
            state <= SEQUENCE;
          end
        end
        SEQUENCE: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          ready <= !pick_hsr;
          state <= pick_hsr ? READ_LOW : IDLE;
        end
        READ_LOW: begin
          if (read_grant) begin
            state <= READ_HIGH;
          end
        end
        READ_HIGH: begin
          if (read_grant) begin
            state <= ADDRESS;
          end
        end
        ADDRESS: begin
          if (read_done && second) begin
            state <= INSERT;
          end
        end
        INSERT: begin
          if (ins_ready) begin
            state <= WRITE;
          end
        end
        default: begin
          if (ins_written) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end
      endcase

      if (read_done) begin
        second <= !second;
      end
    end
  end

  // No transmit unit starts an HSR pick while its insert is on its way to the table
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((start_a || start_b) && pick_hsr && state != IDLE && state != SEQUENCE && state != CAPTURE));
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pick_page <= top_page;
      pick_class <= top_class;
      pick_hsr <= top_hsr;
    end
    if (state == CAPTURE) begin
      pick_seq <= seq_value;
    end
    if (read_done && !second) begin
      source[47:32] <= {read_address_bytes[39:32], read_address_bytes[47:40]};
    end
    if (read_done && second) begin
      source[31:0] <= {read_address_bytes[7:0], read_address_bytes[15:8], read_address_bytes[23:16],
                       read_address_bytes[31:24]};
    end
  end

endmodule
