// Counter snapshots from the core (clk) to the register file (hclk).
// A SNAPSHOT request raises req with the pair number. The core side copies that
// pair's counters into a holding register without reset and then raises ack,
// and the synchronized ack loads the pair's readable registers on hclk.
module lre_cdc_stats (
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Register file side (hclk)
  input  logic [3:0]            snapshot,
  output logic [3:0]            snapshot_busy,
  output logic [3:0][7:0][31:0] snap_count,
  output logic [3:0][15:0]      snap_seq,

  // Core side (clk)
  input  logic [3:0][7:0][31:0] count,
  input  logic [3:0][15:0]      seq_value
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } phase_t;

  phase_t     phase;
  logic       req;
  logic       ack;
  logic       req_sync;
  logic       ack_sync;
  logic       req_seen;
  logic       copied;
  logic       copy;
  logic       hold_clk;
  logic [1:0] current_pair;
  logic [1:0] next_pair;
  logic [3:0] pending;
  logic [3:0] in_flight;
  logic [3:0] start_mask;
  logic       start;

  logic [7:0][31:0] hold_count;
  logic [15:0]      hold_seq;

  // Crossings
  lre_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Leaves reset high so that a new request waits for the old ack to drop
  lre_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_sync)
  );

  // Requests
  always_comb begin
    next_pair = 2'd0;
    for (int pair = 3; pair >= 0; pair--) begin
      if (pending[pair]) begin
        next_pair = 2'(pair);
      end
    end
  end

  assign start      = (phase == IDLE) && !ack_sync && (pending != 4'd0);
  assign start_mask = start ? (4'd1 << next_pair) : 4'd0;
  assign in_flight  = (phase != IDLE) ? (4'd1 << current_pair) : 4'd0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending <= '0;
    end else begin
      pending <= (pending | snapshot) & ~start_mask;
    end
  end

  assign snapshot_busy = pending | in_flight;

  // Handshake, hclk side
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase        <= IDLE;
      req          <= 1'b0;
      current_pair <= 2'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase        <= REQUEST;
            req          <= 1'b1;
            current_pair <= next_pair;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            phase <= RELEASE;
            req   <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Handshake, clk side. The copy waits one cycle after the synchronized req
  // so that the pair number has settled, and ack follows the copy by a cycle.
  assign copy = req_sync && req_seen && !copied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      copied   <= 1'b0;
      ack      <= 1'b0;
    end else begin
      req_seen <= req_sync;
      copied   <= copy || (copied && req_sync);
      ack      <= copied && req_sync;
    end
  end

  // Holding register
  lre_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_mode),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_count <= count[current_pair];
    hold_seq   <= seq_value[current_pair];
  end

  // Readable registers
  for (genvar pair = 0; pair < 4; pair++) begin : g_readable
    logic             readable_clk;
    logic [7:0][31:0] readable_count;
    logic [15:0]      readable_seq;

    lre_clock_gate u_readable_gate (
      .clk         (hclk),
      .enable      ((phase == REQUEST) && ack_sync && (current_pair == pair)),
      .test_enable (test_mode),
      .gclk        (readable_clk)
    );

    always_ff @(posedge readable_clk or negedge hresetn) begin
      if (!hresetn) begin
        readable_count <= '0;
        readable_seq   <= '0;
      end else begin
        readable_count <= hold_count;
        readable_seq   <= hold_seq;
      end
    end

    assign snap_count[pair] = readable_count;
    assign snap_seq[pair]   = readable_seq;
  end

endmodule
