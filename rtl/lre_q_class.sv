// Class queues of one output: four FIFOs of frame pages, served class 3 first
module lre_q_class (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [1:0] push_class,
  input  logic [4:0] push_page,
  output logic [3:0] full,

  input  logic       pop,
  output logic       top_valid,
  output logic [1:0] top_class,
  output logic [4:0] top_page
);

  logic [4:0] entry [4][4];
  logic [1:0] read_pointer [4];
  logic [2:0] count [4];
  logic [3:0] filled;
  logic [1:0] write_pointer;

  for (genvar c = 0; c < 4; c++) begin : g_flag
    assign filled[c] = count[c] != 3'd0;
    assign full[c] = count[c][2];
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
  assign write_pointer = read_pointer[push_class] + count[push_class][1:0];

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
        count[c] <= count[c]
                  + 3'(push && push_class == 2'(c))
                  - 3'(pop && top_class == 2'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[push_class][write_pointer] <= push_page;
    end
  end

  // A push into a full class is the caller's fault
  always_ff @(posedge clk) begin
    if (push) begin
      assert (!full[push_class]);
    end
  end

endmodule
