// Configuration transfer from the register file (hclk) to the pair shadows
// (clk). A COMMIT write copies its pairs' registers into a committed set, and
// every transfer carries that copy. Pairs go one at a time through a single
// holding register and a four-phase req/ack handshake, and each shadow loads
// whole in one gated edge. The core side reports the pairs it still lacks,
// which is how a core reset asks for a full transfer once it is out of reset.
module lre_cdc_config (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Register file side (hclk)
  input  logic [3:0]       commit,
  input  logic [3:0]       reg_hsr,
  input  logic [3:0][47:0] reg_node_addr,
  input  logic [3:0][15:0] reg_class_map,
  input  logic [3:0][15:0] reg_age_period,
  input  logic [3:0][4:0]  reg_forget_age,
  input  logic [3:0][15:0] reg_reboot_time,
  input  logic [3:0]       reg_seq_armed,
  input  logic [3:0][15:0] reg_seq_value,
  output logic [3:0]       seq_disarm,
  output logic [3:0]       commit_busy,
  output logic             core_configured,

  // Core side (clk)
  output logic             cfg_loaded,
  output logic [3:0]       cfg_hsr,
  output logic [3:0][47:0] cfg_node_addr,
  output logic [3:0][15:0] cfg_class_map,
  output logic [3:0][15:0] cfg_age_period,
  output logic [3:0][4:0]  cfg_forget_age,
  output logic [3:0][15:0] cfg_reboot_time,
  output logic [3:0]       seq_load,
  output logic [15:0]      seq_load_value
);

  import lre_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    LOADED,
    REQUEST,
    RELEASE
  } phase_t;

  phase_t     phase;
  logic       req;
  logic       ack;
  logic       req_sync;
  logic       ack_sync;
  logic       req_seen;
  logic       armed;
  logic       armed_sync;
  logic       drop;
  logic [1:0] load_pair;
  logic [1:0] current_pair;
  logic [3:0] pending;
  logic [3:0] commit_pending;
  logic [3:0] in_flight;
  logic [3:0] missing;
  logic [3:0] missing_sync;
  logic [3:0] start_mask;
  logic [1:0] next_pair;
  logic       start;
  logic       load;
  logic       hold_clk;

  logic [1:0]  hold_pair;
  logic        hold_hsr;
  logic [47:0] hold_node_addr;
  logic [15:0] hold_class_map;
  logic [15:0] hold_age_period;
  logic [4:0]  hold_forget_age;
  logic [15:0] hold_reboot_time;
  logic        hold_seq_armed;
  logic [15:0] hold_seq_value;

  logic [3:0]            committed_hsr;
  logic [3:0][47:0]      committed_node_addr;
  logic [3:0][15:0]      committed_class_map;
  logic [3:0][15:0]      committed_age_period;
  logic [3:0][4:0]       committed_forget_age;
  logic [3:0][15:0]      committed_reboot_time;

  // Crossings. The missing flags are synchronized without a reset, so that
  // right after hresetn they already show the core's state. A reset value
  // would either show STATUS set for two cycles or start four transfers
  // that the core does not need.
  for (genvar pair = 0; pair < 4; pair++) begin : g_missing_sync
    lre_sync u_missing_sync (
      .clk   (hclk),
      .rst_n (1'b1),
      .d     (missing[pair]),
      .q     (missing_sync[pair])
    );
  end

  // The req synchronizer has no reset, so that a req raised before a core
  // reset is seen in the first cycle after it and can be dropped.
  lre_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  lre_sync u_armed_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (armed),
    .q     (armed_sync)
  );

  // The ack synchronizer leaves reset high, so after hresetn the holding
  // register stays put until the core side is seen to have dropped ack.
  lre_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_sync)
  );

  // Requests: COMMIT writes and pairs the core lacks. They wait while the
  // core is in reset.
  always_comb begin
    next_pair = 2'd0;
    for (int pair = 3; pair >= 0; pair--) begin
      if (pending[pair]) begin
        next_pair = 2'(pair);
      end
    end
  end

  assign start      = (phase == IDLE) && !ack_sync && armed_sync && (pending != 4'd0);
  assign start_mask = start ? (4'd1 << next_pair) : 4'd0;
  assign in_flight  = (phase != IDLE) ? (4'd1 << current_pair) : 4'd0;

  // A COMMIT in the cycle that its pair starts stays pending, because the
  // holding register takes the committed set as it was before that write.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending <= '0;
      commit_pending <= '0;
    end else begin
      pending <= ((pending | (missing_sync & ~in_flight)) & ~start_mask) | commit;
      commit_pending <= (commit_pending & ~start_mask) | commit;
    end
  end

  // Only a transfer that a COMMIT asked for carries and disarms a sequence set
  assign seq_disarm      = start_mask & commit_pending;
  assign commit_busy     = pending | in_flight;
  assign core_configured = (missing_sync == 4'd0);

  // Handshake, hclk side
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase        <= IDLE;
      req          <= 1'b0;
      current_pair <= 2'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase        <= LOADED;
            current_pair <= next_pair;
          end
        end
        LOADED: begin
          phase <= REQUEST;
          req   <= 1'b1;
        end
        REQUEST: begin
          if (ack_sync) begin
            phase <= RELEASE;
            req   <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Committed set, loaded by the COMMIT write itself. A transfer after rst_n
  // then carries what software committed, not later writes, and the reset
  // values when nothing was committed since hresetn.
  for (genvar pair = 0; pair < 4; pair++) begin : g_committed
    logic        committed_clk;
    logic        saved_hsr;
    logic [47:0] saved_node_addr;
    logic [15:0] saved_class_map;
    logic [15:0] saved_age_period;
    logic [4:0]  saved_forget_age;
    logic [15:0] saved_reboot_time;

    lre_clock_gate u_committed_gate (
      .clk         (hclk),
      .enable      (commit[pair]),
      .test_enable (test_mode),
      .gclk        (committed_clk)
    );

    always_ff @(posedge committed_clk or negedge hresetn) begin
      if (!hresetn) begin
        saved_hsr         <= MODE_RESET;
        saved_node_addr   <= '0;
        saved_class_map   <= CLASS_MAP_RESET;
        saved_age_period  <= AGE_PERIOD_RESET;
        saved_forget_age  <= FORGET_AGE_RESET;
        saved_reboot_time <= REBOOT_TIME_RESET;
      end else begin
        saved_hsr         <= reg_hsr[pair];
        saved_node_addr   <= reg_node_addr[pair];
        saved_class_map   <= reg_class_map[pair];
        saved_age_period  <= reg_age_period[pair];
        saved_forget_age  <= reg_forget_age[pair];
        saved_reboot_time <= reg_reboot_time[pair];
      end
    end

    assign committed_hsr[pair]         = saved_hsr;
    assign committed_node_addr[pair]   = saved_node_addr;
    assign committed_class_map[pair]   = saved_class_map;
    assign committed_age_period[pair]  = saved_age_period;
    assign committed_forget_age[pair]  = saved_forget_age;
    assign committed_reboot_time[pair] = saved_reboot_time;
  end

  // Holding register. It loads only in IDLE with ack low, so the core side
  // never samples it while it changes.
  lre_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (test_mode),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_pair        <= next_pair;
    hold_hsr         <= committed_hsr[next_pair];
    hold_node_addr   <= committed_node_addr[next_pair];
    hold_class_map   <= committed_class_map[next_pair];
    hold_age_period  <= committed_age_period[next_pair];
    hold_forget_age  <= committed_forget_age[next_pair];
    hold_reboot_time <= committed_reboot_time[next_pair];
    hold_seq_armed   <= reg_seq_armed[next_pair] && commit_pending[next_pair];
    hold_seq_value   <= reg_seq_value[next_pair];
  end

  // Handshake, clk side. The shadow loads one cycle after the synchronized
  // req is seen, which gives the holding register an extra cycle to settle.
  // The pair number is taken into a clk register first, so that the shadow
  // clock gates are enabled from this domain alone.
  // A req that is still high when the core leaves reset was started before
  // the reset and may predate a COMMIT made during it. It is acknowledged
  // without a load, and its pair stays missing, so it is sent again.
  assign load = req_sync && req_seen && armed && !ack;
  assign drop = req_sync && !armed && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      armed    <= 1'b0;
      ack      <= 1'b0;
    end else begin
      req_seen <= req_sync;
      armed    <= armed || !req_sync;
      ack      <= load || drop || (ack && req_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (req_sync && !req_seen) begin
      load_pair <= hold_pair;
    end
  end

  // Shadows
  for (genvar pair = 0; pair < 4; pair++) begin : g_shadow
    logic        shadow_clk;
    logic        shadow_hsr;
    logic [47:0] shadow_node_addr;
    logic [15:0] shadow_class_map;
    logic [15:0] shadow_age_period;
    logic [4:0]  shadow_forget_age;
    logic [15:0] shadow_reboot_time;

    lre_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (load && (load_pair == pair)),
      .test_enable (test_mode),
      .gclk        (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_hsr         <= 1'b0;
        shadow_node_addr   <= '0;
        shadow_class_map   <= '0;
        shadow_age_period  <= '0;
        shadow_forget_age  <= '0;
        shadow_reboot_time <= '0;
      end else begin
        shadow_hsr         <= hold_hsr;
        shadow_node_addr   <= hold_node_addr;
        shadow_class_map   <= hold_class_map;
        shadow_age_period  <= hold_age_period;
        shadow_forget_age  <= hold_forget_age;
        shadow_reboot_time <= hold_reboot_time;
      end
    end

    assign cfg_hsr[pair]         = shadow_hsr;
    assign cfg_node_addr[pair]   = shadow_node_addr;
    assign cfg_class_map[pair]   = shadow_class_map;
    assign cfg_age_period[pair]  = shadow_age_period;
    assign cfg_forget_age[pair]  = shadow_forget_age;
    assign cfg_reboot_time[pair] = shadow_reboot_time;
  end

  // Loaded pairs and sequence sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing    <= 4'hF;
      cfg_loaded <= 1'b0;
      seq_load   <= '0;
    end else begin
      if (load) begin
        missing[load_pair] <= 1'b0;
      end
      cfg_loaded <= (missing == 4'd0);
      seq_load   <= (load && hold_seq_armed) ? (4'd1 << load_pair) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      seq_load_value <= hold_seq_value;
    end
  end

endmodule
