// Reset synchronizer: asynchronous assertion, release on a clk edge
module lre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic srst_n_out
);

  logic stage1;
  logic stage2;
  logic sync_assert;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Copy with synchronous assertion. It gates the SRAM enables, so an
  // asynchronous reset cannot cut a write short in the middle of a cycle.
  always_ff @(posedge clk) begin
    sync_assert <= stage2;
  end

  // Scan tester drives the resets directly
  assign rst_n_out  = test_mode ? rst_n_in : stage2;
  assign srst_n_out = test_mode ? rst_n_in : sync_assert;

endmodule
