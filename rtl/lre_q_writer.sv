// One writer of the frame queue (receive A, receive B or interlink-in).
// It writes one queue word per granted slot and takes a new page at every
// page boundary. A receive writer that finds no page loses the frame and
// drops its remaining words without slots; the interlink-in writer waits
// for a page instead and loses a frame only past the frame page limit.
module lre_q_writer #(
  parameter logic DOWN = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,

  // Word at the head of the unit's buffer
  input  logic       word_valid,
  input  logic       word_last,
  output logic       word_take,
  output logic       word_lost,

  // SRAM slot
  output logic       request,
  input  logic       grant,
  output logic       write,
  output logic [8:0] address,

  // Page allocation
  input  logic       page_free,
  input  logic [4:0] free_page,
  output logic       alloc,
  output logic       alloc_first,
  output logic [4:0] alloc_owner,
  output logic [4:0] alloc_previous,

  // Frame in progress
  output logic       active,
  output logic       first_valid,
  output logic [4:0] first,
  output logic [7:0] words,
  output logic       lost,

  // Frame events at this edge
  output logic       start,
  output logic       finish,
  output logic       lose
);

  import lre_pkg::*;

  logic [3:0] word;
  logic [3:0] pages_full;
  logic [4:0] page;
  logic [3:0] pages;
  logic       page_needed;
  logic       too_long;
  logic       can_write;
  logic       discard;

  assign page_needed = word == 4'd0;
  assign too_long = pages == 4'(FRAME_PAGES);
  assign can_write = !page_needed || (page_free && !too_long);
  assign discard = lost && word_valid;

  // Slot request
  always_comb begin
    if (DOWN) begin
      request = word_valid && !lost && (!page_needed || page_free || too_long);
    end else begin
      request = word_valid && !lost;
    end
  end

  assign write = grant && can_write;
  assign lose = grant && !can_write;
  assign word_take = grant || discard;
  assign word_lost = lost || lose;
  assign address = {page_needed ? free_page : page, word};

  assign alloc = write && page_needed;
  assign alloc_first = !active;
  assign alloc_owner = first;
  assign alloc_previous = page;

  assign start = word_take && !active;
  assign finish = word_take && word_last;

  // Words written so far, the word in the page below
  assign words = {pages_full, word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      first_valid <= 1'b0;
      lost <= 1'b0;
      word <= 4'd0;
      pages <= 4'd0;
      pages_full <= 4'd0;
    end else if (finish) begin
      active <= 1'b0;
      first_valid <= 1'b0;
      lost <= 1'b0;
      word <= 4'd0;
      pages <= 4'd0;
      pages_full <= 4'd0;
    end else if (word_take) begin
      active <= 1'b1;
      if (start) begin
        first_valid <= write;
      end
      if (lose) begin
        lost <= 1'b1;
      end
      if (write) begin
        word <= word + 4'd1;
        pages <= pages + 4'(page_needed);
        pages_full <= pages_full + 4'(word == 4'd15);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      page <= free_page;
      if (!active) begin
        first <= free_page;
      end
    end
  end

endmodule
