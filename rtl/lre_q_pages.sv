// Page table of the frame queue. A page stays allocated while its frame
// waits for a delivery decision (hold) or while a reader still has to pass
// it (one reference bit per reader). Every page records the first page of
// its frame as owner, so a decision or a reader's end reaches all pages of
// a frame in one cycle; the first page is only freed with the whole frame,
// which keeps owner numbers unique. Updates are registered and applied one
// cycle later, so the lowest free page skips the page taken in the cycle
// before; only the chain link is written at once for the readers.
module lre_q_pages (
  input  logic       clk,
  input  logic       rst_n,

  // Allocation of the lowest free page, linked behind the previous page
  output logic       free_valid,
  output logic [4:0] free_page,
  input  logic       alloc,
  input  logic [1:0] alloc_input,
  input  logic       alloc_first,
  input  logic [4:0] alloc_owner,
  input  logic [4:0] alloc_previous,
  input  logic       alloc_hold,
  input  logic [2:0] alloc_refs,

  // Readers moved off a page that is not the first of its frame, one bit
  // a reader: both transmit readers leave a page together after a joint read
  input  logic       leave,
  input  logic [4:0] leave_page,
  input  logic [2:0] leave_readers,

  // Readers ended a frame, one bit a reader
  input  logic       finish,
  input  logic [4:0] finish_owner,
  input  logic [2:0] finish_readers,

  // Delivery decision of a receive frame
  input  logic       decide,
  input  logic [4:0] decide_owner,
  input  logic       decide_deliver,

  // A pass-through frame was handed to a transmit reader
  input  logic       forward,
  input  logic [4:0] forward_owner,
  input  logic [1:0] forward_reader,

  // Next page of a frame
  input  logic [4:0] next_of,
  output logic [4:0] next_page,

  // Pages held per input (receive A, receive B, interlink-in)
  output logic [5:0] held [3]
);

  localparam int READER_UP = 2;

  logic [31:0] hold;
  logic [2:0]  refs [32];
  logic [4:0]  owner [32];
  logic [4:0]  next [32];
  logic [1:0]  source [32];
  logic [31:0] used;
  logic [4:0]  new_owner;
  logic [31:0] taken;
  logic [31:0] member;
  logic [4:0]  frame [32];
  logic [31:0] hold_next;
  logic [2:0]  refs_next [32];
  logic        pending;
  logic [4:0]  pending_page;
  logic [31:0] taken_page;

  // Registered updates
  logic        alloc_q;
  logic [4:0]  alloc_page_q;
  logic [1:0]  alloc_input_q;
  logic [4:0]  alloc_owner_q;
  logic        alloc_hold_q;
  logic [2:0]  alloc_refs_q;
  logic        leave_q;
  logic [4:0]  leave_page_q;
  logic [2:0]  leave_readers_q;
  logic        finish_q;
  logic [4:0]  finish_owner_q;
  logic [2:0]  finish_readers_q;
  logic        decide_q;
  logic [4:0]  decide_owner_q;
  logic        decide_deliver_q;
  logic        forward_q;
  logic [4:0]  forward_owner_q;
  logic [1:0]  forward_reader_q;

  for (genvar p = 0; p < 32; p++) begin : g_used
    assign used[p] = hold[p] || refs[p] != 3'd0;
  end

  // Lowest free page, not counting the one taken in the cycle before
  for (genvar p = 0; p < 32; p++) begin : g_pending
    assign taken_page[p] = used[p] || (pending && pending_page == 5'(p));
  end

  always_comb begin
    free_page = 5'd0;
    for (int p = 31; p >= 0; p--) begin
      if (!taken_page[p]) begin
        free_page = 5'(p);
      end
    end
  end

  assign free_valid = !(&taken_page);
  assign next_page = next[next_of];

  // Share count, the page taken in the cycle before included
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      held[i] = 6'(alloc_q && alloc_input_q == 2'(i));
      for (int p = 0; p < 32; p++) begin
        held[i] = held[i] + 6'(used[p] && source[p] == 2'(i));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_q <= 1'b0;
      leave_q <= 1'b0;
      finish_q <= 1'b0;
      decide_q <= 1'b0;
      forward_q <= 1'b0;
    end else begin
      alloc_q <= alloc;
      leave_q <= leave;
      finish_q <= finish;
      decide_q <= decide;
      forward_q <= forward;
    end
  end

  always_ff @(posedge clk) begin
    alloc_page_q <= free_page;
    alloc_input_q <= alloc_input;
    alloc_owner_q <= new_owner;
    alloc_hold_q <= alloc_hold;
    alloc_refs_q <= alloc_refs;
    leave_page_q <= leave_page;
    leave_readers_q <= leave_readers;
    finish_owner_q <= finish_owner;
    finish_readers_q <= finish_readers;
    decide_owner_q <= decide_owner;
    decide_deliver_q <= decide_deliver;
    forward_owner_q <= forward_owner;
    forward_reader_q <= forward_reader;
  end

  assign pending = alloc_q;
  assign pending_page = alloc_page_q;

  // Control bits. A page allocated together with a broadcast of its own
  // frame takes the broadcast, so a verdict that meets the allocation of a
  // frame's second page is not lost.
  assign new_owner = alloc_first ? free_page : alloc_owner;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      taken[p] = alloc_q && alloc_page_q == 5'(p);
      member[p] = taken[p] || used[p];
      frame[p] = taken[p] ? alloc_owner_q : owner[p];
      hold_next[p] = taken[p] ? alloc_hold_q : hold[p];
      refs_next[p] = taken[p] ? alloc_refs_q : refs[p];
      if (decide_q && member[p] && frame[p] == decide_owner_q) begin
        hold_next[p] = 1'b0;
        refs_next[p][READER_UP] = refs_next[p][READER_UP] || decide_deliver_q;
      end
      if (forward_q && member[p] && frame[p] == forward_owner_q) begin
        refs_next[p][forward_reader_q] = 1'b1;
      end
      if (finish_q && member[p] && frame[p] == finish_owner_q) begin
        refs_next[p] = refs_next[p] & ~finish_readers_q;
      end
      if (leave_q && leave_page_q == 5'(p)) begin
        refs_next[p] = refs_next[p] & ~leave_readers_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      for (int p = 0; p < 32; p++) begin
        refs[p] <= 3'd0;
      end
    end else begin
      hold <= hold_next;
      for (int p = 0; p < 32; p++) begin
        refs[p] <= refs_next[p];
      end
    end
  end

  // Owner with the control bits, chain link at once
  always_ff @(posedge clk) begin
    if (alloc_q) begin
      owner[alloc_page_q] <= alloc_owner_q;
      source[alloc_page_q] <= alloc_input_q;
    end
    if (alloc && !alloc_first) begin
      next[alloc_previous] <= free_page;
    end
  end

endmodule
