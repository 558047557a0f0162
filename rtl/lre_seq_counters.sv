// Per-pair sequence counters
module lre_seq_counters (
  input  logic             clk,
  input  logic             rst_n,

  // Slice pins
  input  logic [3:0]       seq_take,
  output logic [3:0][15:0] seq_value,

  // Sequence set from a configuration transfer
  input  logic [3:0]       seq_load,
  input  logic [15:0]      seq_load_value
);

  logic [3:0] take_seen;

  // Slice pins land in a register. The slice samples seq_value in the cycle
  // of its pin, so a take that meets a load has its increment dropped here,
  // and the counter holds the loaded value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen <= '0;
    end else begin
      take_seen <= seq_take & ~seq_load;
    end
  end

  // Load, then the registered take
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seq_value[pair] <= '0;
      end else if (seq_load[pair]) begin
        seq_value[pair] <= seq_load_value;
      end else if (take_seen[pair]) begin
        seq_value[pair] <= seq_value[pair] + 16'd1;
      end
    end
  end

endmodule
