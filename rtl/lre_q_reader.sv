// One reader of the frame queue (transmit A, transmit B or interlink-out).
// It walks the page chain of one frame at a time and reads a word only
// while its unit has room for it.
module lre_q_reader #(
  parameter int ROOM = 2
) (
  input  logic       clk,
  input  logic       rst_n,

  // Start of a frame; a fast start skips words 0 and 1, which are in the
  // head register or on their way, and word 1 takes a place in the unit's
  // buffer
  input  logic       start,
  input  logic       start_fast,
  input  logic [4:0] start_page,
  input  logic [1:0] start_source,

  // Frame in progress
  output logic       active,
  output logic [4:0] first,
  output logic [4:0] page,
  output logic [7:0] count,
  output logic [7:0] count_ahead,
  output logic [1:0] source,

  // SRAM slot. available and cancel come from the writer and the frame
  // record, last marks the granted word as the frame's last, and space is
  // the unit's free room less the words on their way.
  input  logic       available,
  input  logic       cancel,
  output logic       request,
  output logic [3:0] space,
  input  logic       grant,
  input  logic       last,
  input  logic [4:0] next_page,
  output logic [8:0] address,
  output logic       finish,
  output logic       leave,
  output logic [4:0] leave_page,

  // The unit took a word out of its buffer
  input  logic       take
);

  localparam int ROOM_BITS = $clog2(ROOM + 1);

  logic [3:0]           word;
  logic [ROOM_BITS-1:0] room;
  logic                 page_change;
  logic [4:0]           page_now;

  assign page_change = word == 4'd0 && count != 8'd0;
  assign page_now = page_change ? next_page : page;
  assign address = {page_now, word};
  assign request = active && room != '0 && (available || cancel);
  assign space = 4'(room);
  assign finish = grant && (last || cancel);
  assign leave = grant && !cancel && page_change && page != first;
  assign leave_page = page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= 4'd0;
      count <= 8'd0;
      count_ahead <= 8'd1;
      room <= ROOM_BITS'(ROOM);
    end else begin
      room <= room - ROOM_BITS'(grant) + ROOM_BITS'(take) - ROOM_BITS'(start_fast);
      if (start) begin
        active <= 1'b1;
        word <= {2'd0, start_fast, 1'b0};
        count <= {6'd0, start_fast, 1'b0};
        count_ahead <= {6'd0, start_fast, 1'b1};
      end else if (finish) begin
        active <= 1'b0;
      end else if (grant) begin
        word <= word + 4'd1;
        count <= count_ahead;
        count_ahead <= count_ahead + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      first <= start_page;
      page <= start_page;
      source <= start_source;
    end else if (grant) begin
      page <= page_now;
    end
  end

endmodule
