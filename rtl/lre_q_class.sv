// Class queues of one output: four FIFOs of frame pages, served class 3 first.
// Bits above the page carry more of the frame where BITS asks for them.
module lre_q_class #(
  parameter int BITS = 5
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            push,
  input  logic [1:0]      push_class,
  input  logic [BITS-1:0] push_page,
  output logic [3:0]      full,

  input  logic            pop,
  output logic            top_valid,
  output logic [1:0]      top_class,
  output logic [BITS-1:0] top_page
);

  logic [BITS-1:0] entry [4][4];
  logic [1:0] read_pointer [4];
  logic [2:0] count [4];
  logic [3:0] filled;
  logic [1:0] write_pointer [4];
  logic [2:0] count_up [4];
  logic [2:0] count_down [4];

  for (genvar c = 0; c < 4; c++) begin : g_flag
    assign filled[c] = count[c] != 3'd0;
    assign full[c] = count[c][2];
    assign write_pointer[c] = read_pointer[c] + count[c][1:0];
    assign count_up[c] = count[c] + 3'd1;
    assign count_down[c] = count[c] - 3'd1;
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
  assign top_page = entry[top_class][read_pointer[top_class]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        read_pointer[c] <= 2'd0;
        count[c] <= 3'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (pop && top_class == 2'(c)) begin
          read_pointer[c] <= read_pointer[c] + 2'd1;
        end
        // One up or one down, picked late from counts worked out early
        case ({push && push_class == 2'(c), pop && top_class == 2'(c)})
          2'b10: count[c] <= count_up[c];
          2'b01: count[c] <= count_down[c];
          default: count[c] <= count[c];
        endcase
      end
    end
  end

  // The page is written into the free slot of every class that has one,
  // and only the push counts it, so the late push never reaches the entries
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!full[c]) begin
        entry[c][write_pointer[c]] <= push_page;
      end
    end
  end

  // A push into a full class is the caller's fault
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (!full[push_class]);
    end
  end

endmodule
