// One way of the duplicate-discard table, placed in the channel of its SRAM pair.
// It registers its way word and window at the macro pins, compares the remainder and
// takes the sequence difference locally, and sends only hit, seen, valid and rank to
// the decision logic. The decision comes back as target and bump, and the new word and
// window are built here into the write register.
module lre_dd_way (
  input  logic        clk,
  input  logic        test_mode,

  // Stage 2 load, one cycle after the read
  input  logic        read_done,
  input  logic [63:0] read_word,
  input  logic [31:0] read_window,
  input  logic        forward_set,
  input  logic [39:0] request_rem,
  input  logic [15:0] request_seq,
  input  logic        request_sweep,
  input  logic [4:0]  forget_age,

  // To the decision logic
  output logic        hit,
  output logic        seen,
  output logic        valid,
  output logic [1:0]  rank,

  // From the decision logic
  input  logic        write_load,
  input  logic        target,
  input  logic        bump,

  // Write register, also the forwarding source
  output logic [63:0] write_word,
  output logic [31:0] write_window
);

  logic        read_clk;
  logic        write_clk;
  logic [63:0] stored_word;
  logic [31:0] stored_window;
  logic        forward;

  logic [63:0] word;
  logic [31:0] window;
  logic [15:0] newest;
  logic [4:0]  age;
  logic [15:0] distance;
  logic [4:0]  position;
  logic        near;
  logic        behind;
  logic [31:0] target_window;
  logic [15:0] target_newest;
  logic [4:0]  aged;
  logic        forgotten;
  logic        keep_valid;
  logic [4:0]  keep_age;
  logic [1:0]  keep_rank;
  logic [63:0] next_word;
  logic [31:0] next_window;

  // Both register banks load only when an operation passes
  lre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  lre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  // Read data at the pins. The request registers hold from the issue to the
  // end of the update, since the next issue comes two cycles after this one.
  always_ff @(posedge read_clk) begin
    stored_word <= read_word;
    stored_window <= read_window;
    forward <= forward_set;
  end

  // Forwarding from the previous operation on this bucket
  assign word = forward ? write_word : stored_word;
  assign window = forward ? write_window : stored_window;

  assign valid = word[63];
  assign newest = word[22:7];
  assign rank = word[6:5];
  assign age = word[4:0];

  // Compare and sequence difference
  assign hit = valid && word[62:23] == request_rem;
  assign distance = request_seq - newest;
  assign position = newest[4:0] - request_seq[4:0];
  assign near = distance[15:5] == 11'd0;
  assign behind = (&distance[15:5]) && position != 5'd0;
  assign seen = request_seq == newest || (behind && window[position]);

  // Word and window of a committed way
  always_comb begin
    if (hit && behind) begin
      target_window = window | (32'd1 << position);
    end else if (hit && near) begin
      target_window = (window << distance[4:0]) | 32'd1;
    end else begin
      target_window = 32'd1;
    end
  end

  assign target_newest = hit && behind ? newest : request_seq;

  // Aging by the sweep
  assign aged = age == 5'd31 ? age : age + 5'd1;
  assign forgotten = forget_age != 5'd0 && aged >= forget_age;
  assign keep_valid = request_sweep ? valid && !forgotten : valid;
  assign keep_age = request_sweep && valid ? aged : age;
  assign keep_rank = bump ? rank + 2'd1 : rank;

  assign next_word = target ? {1'b1, request_rem, target_newest, 7'd0} : {keep_valid, word[62:7], keep_rank, keep_age};
  assign next_window = target ? target_window : window;

  always_ff @(posedge write_clk) begin
    write_word <= next_word;
    write_window <= next_window;
  end

endmodule
