// Per-pair event counters on the core clock
module lre_stats (
  input  logic                 clk,
  input  logic                 rst_n,

  // Event pulses of each slice, in register order:
  // rx_a, rx_b, err_a, err_b, dup, drop, up, dn
  input  logic [3:0][7:0]      event_pulse,

  output logic [3:0][7:0][31:0] count
);

  logic [3:0][7:0] event_seen;

  // Slice pins land in a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= event_pulse;
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    for (genvar index = 0; index < 8; index++) begin : g_counter
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[pair][index] <= '0;
        end else if (event_seen[pair][index]) begin
          count[pair][index] <= count[pair][index] + 32'd1;
        end
      end
    end
  end

endmodule
