// Duplicate-discard engine behind the slice's reset synchronizer, for the
// equivalence check
module lre_dd_engine_env #(
  parameter int WAYS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] cfg_age_period,
  input  logic [4:0]  cfg_forget_age,
  input  logic        a_lk_valid,
  input  logic        a_lk_commit,
  input  logic [7:0]  a_lk_bucket,
  input  logic [39:0] a_lk_rem,
  input  logic [15:0] a_lk_seq,
  input  logic        a_end_valid,
  input  logic        a_end_good,
  input  logic        b_lk_valid,
  input  logic        b_lk_commit,
  input  logic [7:0]  b_lk_bucket,
  input  logic [39:0] b_lk_rem,
  input  logic [15:0] b_lk_seq,
  input  logic        b_end_valid,
  input  logic        b_end_good,
  input  logic        ins_valid,
  output logic        ins_ready,
  input  logic [7:0]  ins_bucket,
  input  logic [39:0] ins_rem,
  input  logic [15:0] ins_seq,
  output logic        ins_written,
  output logic        vd_valid,
  output logic        vd_port,
  output logic [1:0]  vd_code,
  output logic        dl_valid,
  output logic        dl_port,
  output logic        dl_deliver,
  output logic        ready
);

  logic core_rst_n;
  logic sram_rst_n;

  // Resets after the first one reach the engine as they do in the slice
  lre_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .srst_n_out (sram_rst_n)
  );

  lre_dd_engine #(
    .WAYS (WAYS)
  ) u_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .srst_n         (sram_rst_n),
    .test_mode      (test_mode),
    .cfg_age_period (cfg_age_period),
    .cfg_forget_age (cfg_forget_age),
    .a_lk_valid     (a_lk_valid),
    .a_lk_commit    (a_lk_commit),
    .a_lk_bucket    (a_lk_bucket),
    .a_lk_rem       (a_lk_rem),
    .a_lk_seq       (a_lk_seq),
    .a_end_valid    (a_end_valid),
    .a_end_good     (a_end_good),
    .b_lk_valid     (b_lk_valid),
    .b_lk_commit    (b_lk_commit),
    .b_lk_bucket    (b_lk_bucket),
    .b_lk_rem       (b_lk_rem),
    .b_lk_seq       (b_lk_seq),
    .b_end_valid    (b_end_valid),
    .b_end_good     (b_end_good),
    .ins_valid      (ins_valid),
    .ins_ready      (ins_ready),
    .ins_bucket     (ins_bucket),
    .ins_rem        (ins_rem),
    .ins_seq        (ins_seq),
    .ins_written    (ins_written),
    .vd_valid       (vd_valid),
    .vd_port        (vd_port),
    .vd_code        (vd_code),
    .dl_valid       (dl_valid),
    .dl_port        (dl_port),
    .dl_deliver     (dl_deliver),
    .ready          (ready)
  );

endmodule
