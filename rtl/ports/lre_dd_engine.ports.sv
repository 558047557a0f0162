// Port list of the duplicate-discard engine, fixed for the engine and the
// datapath. Port p is a (receive A) or b (receive B).
module lre_dd_engine #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst_n,        // synchronized core reset
  input  logic        srst_n,       // synchronously asserted copy, gates the SRAM enables
  input  logic        test_mode,    // clock gate test enable

  // Configuration (quasi-static shadow, registered at the slice pins)
  input  logic [15:0] cfg_age_period,
  input  logic [4:0]  cfg_forget_age,

  // Requests of port A. a_lk_valid is a one-cycle pulse from a register of
  // the parser (edge 0). a_lk_commit = 1 for a PRP lookup+commit, 0 for an
  // HSR lookup. a_end_valid is a one-cycle pulse at the end of an HSR frame
  // whose lookup was requested (same cycle as a_lk_valid at the earliest),
  // with a_end_good. Every request is accepted; a port has at most one
  // lookup waiting to issue.
  input  logic        a_lk_valid,
  input  logic        a_lk_commit,
  input  logic [7:0]  a_lk_bucket,
  input  logic [39:0] a_lk_rem,
  input  logic [15:0] a_lk_seq,
  input  logic        a_end_valid,
  input  logic        a_end_good,

  // Requests of port B, as port A
  input  logic        b_lk_valid,
  input  logic        b_lk_commit,
  input  logic [7:0]  b_lk_bucket,
  input  logic [39:0] b_lk_rem,
  input  logic [15:0] b_lk_seq,
  input  logic        b_end_valid,
  input  logic        b_end_good,

  // Insert of an interlink frame (HSR), valid/ready
  input  logic        ins_valid,
  output logic        ins_ready,
  input  logic [7:0]  ins_bucket,
  input  logic [39:0] ins_rem,
  input  logic [15:0] ins_seq,

  // Verdict of each lookup, a register output valid one cycle (edge 3).
  // vd_code: 2'd0 new, 2'd1 pending, 2'd2 duplicate.
  output logic        vd_valid,
  output logic        vd_port,      // 0 = A, 1 = B
  output logic [1:0]  vd_code,

  // Delivery decision, one per looked-up frame in the order of that
  // port's frames: after the end (HSR) or with the verdict (PRP). Register
  // outputs; one decision per cycle at most.
  output logic        dl_valid,
  output logic        dl_port,
  output logic        dl_deliver,

  // Table cleared after reset, requests are taken
  output logic        ready
);
