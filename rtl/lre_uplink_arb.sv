// Uplink arbiter between the four slices and the 32-bit uplink.
// Every slice pin lands in a capture register, and a three-entry buffer per
// stream lets tready come from a register while still taking a word a cycle.
// Upward, whole frames are picked by class (3 first) and round robin within a
// class. Downward, each frame is steered by the tdest of its first word.
module lre_uplink_arb (
  input  logic             clk,
  input  logic             rst_n,

  // Interlink out of the slices
  input  logic [3:0][31:0] il_up_tdata,
  input  logic [3:0][3:0]  il_up_tkeep,
  input  logic [3:0]       il_up_tlast,
  input  logic [3:0][1:0]  il_up_tuser,
  input  logic [3:0]       il_up_tvalid,
  output logic [3:0]       il_up_tready,

  // Interlink into the slices
  output logic [3:0][31:0] il_dn_tdata,
  output logic [3:0][3:0]  il_dn_tkeep,
  output logic [3:0]       il_dn_tlast,
  output logic [3:0][1:0]  il_dn_tuser,
  output logic [3:0]       il_dn_tvalid,
  input  logic [3:0]       il_dn_tready,

  // Uplink into the core
  input  logic [31:0]      up_rx_tdata,
  input  logic [3:0]       up_rx_tkeep,
  input  logic             up_rx_tlast,
  input  logic [1:0]       up_rx_tdest,
  input  logic [1:0]       up_rx_tuser,
  input  logic             up_rx_tvalid,
  output logic             up_rx_tready,

  // Core to the uplink
  output logic [31:0]      up_tx_tdata,
  output logic [3:0]       up_tx_tkeep,
  output logic             up_tx_tlast,
  output logic [1:0]       up_tx_tid,
  output logic [1:0]       up_tx_tuser,
  output logic             up_tx_tvalid,
  input  logic             up_tx_tready
);

  // Word {tlast, tuser, tkeep, tdata}, with tdest on top downward
  localparam int WORD_BITS = 39;
  localparam int LAST_BIT  = 38;
  localparam int CLASS_BIT = 36;

  // Upward buffers, one per slice

  logic [3:0][WORD_BITS-1:0] up_head;
  logic [3:0]                up_head_valid;
  logic [3:0]                up_pop;

  for (genvar slice = 0; slice < 4; slice++) begin : g_up
    logic                      capture_valid;
    logic                      capture_shown;
    logic [WORD_BITS-1:0]      capture_word;
    logic                      push;
    logic [1:0]                count;
    logic [1:0]                count_after_pop;
    logic [2:0]                fill;
    logic [2:0][WORD_BITS-1:0] slot;

    // Slice pins land in a register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_valid <= 1'b0;
        capture_shown <= 1'b0;
      end else begin
        capture_valid <= il_up_tvalid[slice];
        capture_shown <= il_up_tready[slice];
      end
    end

    always_ff @(posedge clk) begin
      capture_word <= {il_up_tlast[slice], il_up_tuser[slice], il_up_tkeep[slice], il_up_tdata[slice]};
    end

    assign push = capture_valid && capture_shown;

    // tready is raised only while every word that may still arrive has a
    // slot: the buffer after this cycle's pop, the captured word, the word
    // of this cycle and the one of the next. The pop comes late, so it
    // only picks between two precomputed limits.
    assign fill            = 3'(count) + 3'(push) + 3'(il_up_tready[slice]);
    assign count_after_pop = count - 2'(up_pop[slice]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count                <= 2'd0;
        up_head_valid[slice] <= 1'b0;
        il_up_tready[slice]  <= 1'b0;
      end else begin
        count                <= count_after_pop + 2'(push);
        up_head_valid[slice] <= (count_after_pop != 2'd0) || push;
        il_up_tready[slice]  <= up_pop[slice] ? (fill <= 3'd3) : (fill <= 3'd2);
      end
    end

    // Shift buffer, head in slot 0
    always_ff @(posedge clk) begin
      for (int index = 0; index < 3; index++) begin
        if (push && (count_after_pop == 2'(index))) begin
          slot[index] <= capture_word;
        end else if (up_pop[slice] && (index < 2)) begin
          slot[index] <= slot[(index + 1) % 3];
        end
      end
    end

    assign up_head[slice] = slot[0];
  end

  // Frame arbitration. Each class has its own round-robin pointer and picks
  // in parallel, and the highest class present selects among the picks.

  logic            owner_valid;
  logic [1:0]      owner;
  logic [1:0]      owner_class;
  logic [1:0]      grant_class;
  logic [3:0][1:0] last_grant;
  logic [3:0][1:0] class_pick;
  logic [3:1]      class_present;
  logic [1:0]      top_class;
  logic [1:0]      pick;
  logic [1:0]      grant;
  logic            grant_valid;
  logic            send;
  logic            out_accept;

  for (genvar level = 0; level < 4; level++) begin : g_class
    logic [3:0] eligible;

    for (genvar slice = 0; slice < 4; slice++) begin : g_eligible
      assign eligible[slice] = up_head_valid[slice] && (up_head[slice][CLASS_BIT +: 2] == 2'(level));
    end

    // Nearest eligible slice after the last one granted
    always_comb begin
      logic [1:0] candidate;
      class_pick[level] = 2'd0;
      for (int step = 4; step >= 1; step--) begin
        candidate = last_grant[level] + 2'(step);
        if (eligible[candidate]) begin
          class_pick[level] = candidate;
        end
      end
    end

    if (level != 0) begin : g_present
      assign class_present[level] = (eligible != 4'd0);
    end
  end

  always_comb begin
    if (class_present[3]) begin
      top_class = 2'd3;
    end else if (class_present[2]) begin
      top_class = 2'd2;
    end else if (class_present[1]) begin
      top_class = 2'd1;
    end else begin
      top_class = 2'd0;
    end
  end

  assign pick = class_pick[top_class];

  assign grant       = owner_valid ? owner : pick;
  assign grant_class = owner_valid ? owner_class : top_class;
  assign grant_valid = owner_valid ? up_head_valid[owner] : (up_head_valid != 4'd0);
  assign send        = grant_valid && out_accept;
  assign up_pop      = send ? (4'd1 << grant) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      owner       <= 2'd0;
      owner_class <= 2'd0;
      last_grant  <= {2'd3, 2'd3, 2'd3, 2'd3};
    end else if (send) begin
      owner_valid <= !up_head[grant][LAST_BIT];
      owner       <= grant;
      owner_class <= grant_class;
      if (!owner_valid) begin
        last_grant[top_class] <= pick;
      end
    end
  end

  // Uplink output register with a skid entry

  logic                 skid_valid;
  logic [WORD_BITS+1:0] skid_word;
  logic [WORD_BITS+1:0] grant_word;
  logic [WORD_BITS:0]   out_word;
  logic                 out_load;

  // The class of the first word holds for the whole frame
  assign grant_word = {grant, up_head[grant][LAST_BIT], grant_class, up_head[grant][CLASS_BIT-1:0]};
  assign out_accept = !skid_valid;
  assign out_load   = !up_tx_tvalid || up_tx_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_tx_tvalid <= 1'b0;
      up_tx_tlast  <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (out_load) begin
      up_tx_tvalid <= skid_valid || send;
      skid_valid   <= 1'b0;
      if (skid_valid) begin
        up_tx_tlast <= skid_word[LAST_BIT];
      end else if (send) begin
        up_tx_tlast <= grant_word[LAST_BIT];
      end
    end else if (send) begin
      skid_valid   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && skid_valid) begin
      out_word <= {skid_word[WORD_BITS+1 -: 2], skid_word[LAST_BIT-1:0]};
    end else if (out_load && send) begin
      out_word <= {grant, grant_word[LAST_BIT-1:0]};
    end else if (send) begin
      skid_word <= grant_word;
    end
  end

  assign {up_tx_tid, up_tx_tuser, up_tx_tkeep, up_tx_tdata} = out_word;

  // Downward buffer

  logic                      rx_capture_valid;
  logic                      rx_capture_shown;
  logic [WORD_BITS+1:0]      rx_capture_word;
  logic                      rx_push;
  logic                      rx_pop;
  logic [1:0]                rx_count;
  logic [1:0]                rx_count_after_pop;
  logic [2:0]                rx_fill;
  logic                      rx_head_valid;
  logic [2:0][WORD_BITS+1:0] rx_slot;
  logic                      slice_open;

  // Uplink pins land in a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_capture_valid <= 1'b0;
      rx_capture_shown <= 1'b0;
    end else begin
      rx_capture_valid <= up_rx_tvalid;
      rx_capture_shown <= up_rx_tready;
    end
  end

  always_ff @(posedge clk) begin
    rx_capture_word <= {up_rx_tdest, up_rx_tlast, up_rx_tuser, up_rx_tkeep, up_rx_tdata};
  end

  assign rx_push            = rx_capture_valid && rx_capture_shown;
  assign rx_fill            = 3'(rx_count) + 3'(rx_push) + 3'(up_rx_tready);
  assign rx_count_after_pop = rx_count - 2'(rx_pop);

  // After a core reset up_rx stays not ready until the first slice raises
  // il_dn_tready, which is after the ready time. Waiting for all four would
  // tie every pair to the longest reboot interval. From then on a frame waits
  // only for its own slice, through the output register below.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_open <= 1'b0;
    end else begin
      slice_open <= slice_open || (il_dn_tready != 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_count      <= 2'd0;
      rx_head_valid <= 1'b0;
      up_rx_tready  <= 1'b0;
    end else begin
      rx_count      <= rx_count_after_pop + 2'(rx_push);
      rx_head_valid <= (rx_count_after_pop != 2'd0) || rx_push;
      up_rx_tready  <= slice_open && (rx_pop ? (rx_fill <= 3'd3) : (rx_fill <= 3'd2));
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (rx_push && (rx_count_after_pop == 2'(index))) begin
        rx_slot[index] <= rx_capture_word;
      end else if (rx_pop && (index < 2)) begin
        rx_slot[index] <= rx_slot[(index + 1) % 3];
      end
    end
  end

  // Steering by tdest, held until tlast

  logic                 in_frame;
  logic [1:0]           route;
  logic [1:0]           route_class;
  logic [1:0]           destination;
  logic [WORD_BITS-1:0] steer_word;
  logic [3:0]           dn_accept;
  logic [3:0]           dn_push;

  assign destination = in_frame ? route : rx_slot[0][WORD_BITS +: 2];

  // tdest and tuser count at the first word of a frame
  assign steer_word = {rx_slot[0][LAST_BIT], in_frame ? route_class : rx_slot[0][CLASS_BIT +: 2], rx_slot[0][CLASS_BIT-1:0]};
  assign rx_pop     = rx_head_valid && dn_accept[destination];
  assign dn_push    = rx_pop ? (4'd1 << destination) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      route       <= 2'd0;
      route_class <= 2'd0;
    end else if (rx_pop) begin
      in_frame    <= !rx_slot[0][LAST_BIT];
      route       <= destination;
      route_class <= steer_word[CLASS_BIT +: 2];
    end
  end

  // Slice output registers with a skid entry. il_dn_tready goes into the
  // load enable rather than a plain register, because tvalid must hold until
  // the slice takes the word.

  for (genvar slice = 0; slice < 4; slice++) begin : g_dn
    logic                 dn_skid_valid;
    logic [WORD_BITS-1:0] dn_skid_word;
    logic [LAST_BIT-1:0]  dn_word;
    logic                 dn_load;

    assign dn_accept[slice] = !dn_skid_valid;
    assign dn_load          = !il_dn_tvalid[slice] || il_dn_tready[slice];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        il_dn_tvalid[slice] <= 1'b0;
        il_dn_tlast[slice]  <= 1'b0;
        dn_skid_valid       <= 1'b0;
      end else if (dn_load) begin
        il_dn_tvalid[slice] <= dn_skid_valid || dn_push[slice];
        dn_skid_valid       <= 1'b0;
        if (dn_skid_valid) begin
          il_dn_tlast[slice] <= dn_skid_word[LAST_BIT];
        end else if (dn_push[slice]) begin
          il_dn_tlast[slice] <= steer_word[LAST_BIT];
        end
      end else if (dn_push[slice]) begin
        dn_skid_valid       <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (dn_load && dn_skid_valid) begin
        dn_word <= dn_skid_word[LAST_BIT-1:0];
      end else if (dn_load && dn_push[slice]) begin
        dn_word <= steer_word[LAST_BIT-1:0];
      end else if (dn_push[slice]) begin
        dn_skid_word <= steer_word;
      end
    end

    assign {il_dn_tuser[slice], il_dn_tkeep[slice], il_dn_tdata[slice]} = dn_word;
  end

endmodule
