// Class queues of interlink-out: four lists of frames, served class 3 first.
// Each list is linked through its frames' first pages, which no other frame
// holds while the frame waits, so the lists together hold every frame that
// has pages and a class never refuses one.
module lre_q_list (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [1:0] push_class,
  input  logic [4:0] push_page,

  input  logic       pop,
  output logic       top_valid,
  output logic [1:0] top_class,
  output logic [4:0] top_page
);

  logic [4:0] next [32];
  logic [4:0] head [4];
  logic [4:0] tail [4];
  logic [3:0] filled;
  logic [3:0] push_here;
  logic [3:0] pop_here;
  logic [3:0] single;
  logic [4:0] top_next;

  for (genvar c = 0; c < 4; c++) begin : g_flag
    assign push_here[c] = push && push_class == 2'(c);
    assign pop_here[c] = pop && top_class == 2'(c);
    assign single[c] = head[c] == tail[c];
  end

  // Highest class waiting
  always_comb begin
    top_class = 2'd0;
    for (int c = 1; c < 4; c++) begin
      if (filled[c]) begin
        top_class = 2'(c);
      end
    end
  end

  assign top_valid = |filled;
  assign top_page = head[top_class];
  assign top_next = next[top_page];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        filled[c] <= push_here[c] || (filled[c] && !(pop_here[c] && single[c]));
      end
    end
  end

  // A push onto a list whose only frame leaves in the same cycle starts the list again
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (push_here[c]) begin
        tail[c] <= push_page;
      end
      if (pop_here[c]) begin
        head[c] <= single[c] ? push_page : top_next;
      end else if (push_here[c] && !filled[c]) begin
        head[c] <= push_page;
      end
    end
    if (push && filled[push_class] && !(pop_here[push_class] && single[push_class])) begin
      next[tail[push_class]] <= push_page;
    end
  end

  // A frame's first page is in one list at most
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      for (int c = 0; c < 4; c++) begin
        assert (!(filled[c] && (head[c] == push_page || tail[c] == push_page)));
      end
    end
  end

endmodule
