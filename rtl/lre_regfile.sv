// AHB-Lite register file, zero wait states, on hclk
module lre_regfile (
  input  logic                  hclk,
  input  logic                  hresetn,

  // AHB-Lite slave. Only 32-bit accesses are defined, so the size and the
  // byte offset are not decoded, and htrans[1] alone tells a transfer.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,

  // Pair configuration
  output logic [3:0]            reg_hsr,
  output logic [3:0][47:0]      reg_node_addr,
  output logic [3:0][15:0]      reg_class_map,
  output logic [3:0][15:0]      reg_age_period,
  output logic [3:0][4:0]       reg_forget_age,
  output logic [3:0][15:0]      reg_reboot_time,
  output logic [3:0]            reg_seq_armed,
  output logic [3:0][15:0]      reg_seq_value,
  input  logic [3:0]            seq_disarm,

  // Transfers and snapshots
  output logic [3:0]            commit,
  output logic [3:0]            snapshot,
  input  logic [3:0]            commit_busy,
  input  logic [3:0]            snapshot_busy,
  input  logic                  core_configured,
  input  logic [3:0][7:0][31:0] snap_count,
  input  logic [3:0][15:0]      snap_seq
);

  import lre_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4C52_4501;

  logic        data_write;
  logic [9:0]  data_addr;
  logic [3:0]  region;
  logic [5:0]  word;
  logic        global_write;
  logic [3:0]  pair_hit;

  logic [3:0][15:0][31:0] pair_word;

  // Read data, taken in the address phase
  logic [3:0]  read_region;
  logic [5:0]  read_word;
  logic [3:0]  pair_select;
  logic [15:0] word_select;
  logic [3:0]  global_select;
  logic [3:0][31:0] pair_view;
  logic [31:0] read_view;
  logic        forward_write;
  logic [31:0] forward_mask;
  logic        read_forward;
  logic [31:0] write_view;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // Address phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_addr  <= '0;
    end else begin
      data_write <= ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hwrite;
      if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
        data_addr <= ahb_haddr[11:2];
      end
    end
  end

  // Data phase decode
  assign region       = data_addr[9:6];
  assign word         = data_addr[5:0];
  assign global_write = data_write && (region == 4'd0);

  for (genvar pair = 0; pair < 4; pair++) begin : g_hit
    assign pair_hit[pair] = (region == 4'(pair + 1)) && (word[5:4] == 2'd0);
  end

  assign commit   = (global_write && (word == 6'd1)) ? ahb_hwdata[3:0] : 4'd0;
  assign snapshot = (global_write && (word == 6'd2)) ? ahb_hwdata[3:0] : 4'd0;

  // Pair registers
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic pair_write;

    assign pair_write = data_write && pair_hit[pair];

    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        reg_hsr[pair]         <= MODE_RESET;
        reg_node_addr[pair]   <= '0;
        reg_class_map[pair]   <= CLASS_MAP_RESET;
        reg_age_period[pair]  <= AGE_PERIOD_RESET;
        reg_forget_age[pair]  <= FORGET_AGE_RESET;
        reg_reboot_time[pair] <= REBOOT_TIME_RESET;
        reg_seq_value[pair]   <= '0;
      end else if (pair_write) begin
        case (word[3:0])
          4'h0: reg_hsr[pair]                <= ahb_hwdata[0];
          4'h1: reg_node_addr[pair][31:0]    <= ahb_hwdata;
          4'h2: reg_node_addr[pair][47:32]   <= ahb_hwdata[15:0];
          4'h3: reg_class_map[pair]          <= ahb_hwdata[15:0];
          4'h4: reg_age_period[pair]         <= ahb_hwdata[15:0];
          4'h5: reg_forget_age[pair]         <= ahb_hwdata[4:0];
          4'h6: reg_reboot_time[pair]        <= ahb_hwdata[15:0];
          4'h7: reg_seq_value[pair]          <= ahb_hwdata[15:0];
          default: ;
        endcase
      end
    end

    // A SEQ write in the cycle that a transfer takes the pair stays armed
    // for the next transfer
    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        reg_seq_armed[pair] <= 1'b0;
      end else if (pair_write && (word[3:0] == 4'h7)) begin
        reg_seq_armed[pair] <= 1'b1;
      end else if (seq_disarm[pair]) begin
        reg_seq_armed[pair] <= 1'b0;
      end
    end

    // Read view
    assign pair_word[pair][0]  = {31'd0, reg_hsr[pair]};
    assign pair_word[pair][1]  = reg_node_addr[pair][31:0];
    assign pair_word[pair][2]  = {16'd0, reg_node_addr[pair][47:32]};
    assign pair_word[pair][3]  = {16'd0, reg_class_map[pair]};
    assign pair_word[pair][4]  = {16'd0, reg_age_period[pair]};
    assign pair_word[pair][5]  = {27'd0, reg_forget_age[pair]};
    assign pair_word[pair][6]  = {16'd0, reg_reboot_time[pair]};
    assign pair_word[pair][7]  = {16'd0, snap_seq[pair]};
    for (genvar index = 0; index < 8; index++) begin : g_count
      assign pair_word[pair][8 + index] = snap_count[pair][index];
    end
  end

  // Read data from the address phase into a register, so hrdata leaves a flop.
  // A write whose data phase ends at the same edge is forwarded, so that a read
  // right after a write to the same address returns the new value.
  assign read_region = ahb_haddr[11:8];
  assign read_word   = ahb_haddr[7:2];

  // One-hot selects, so that the late address drives AND gates only and the
  // register data is gathered in OR trees ahead of it
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_select
    assign pair_select[pair] = read_region == 4'(pair + 1) && read_word[5:4] == 2'd0;
  end

  for (genvar index = 0; index < 16; index++) begin : g_word_select
    assign word_select[index] = read_word[3:0] == 4'(index);
  end

  for (genvar index = 0; index < 4; index++) begin : g_global_select
    assign global_select[index] = read_region == 4'd0 && read_word == 6'(index);
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_view[pair] = '0;
      for (int index = 0; index < 16; index++) begin
        pair_view[pair] = pair_view[pair] | ({32{word_select[index]}} & pair_word[pair][index]);
      end
    end
    read_view = ({32{global_select[0]}} & ID_VALUE)
              | ({32{global_select[1]}} & {28'd0, commit_busy})
              | ({32{global_select[2]}} & {28'd0, snapshot_busy})
              | ({32{global_select[3]}} & {31'd0, core_configured});
    for (int pair = 0; pair < 4; pair++) begin
      read_view = read_view | ({32{pair_select[pair]}} & pair_view[pair]);
    end
  end

  // Fields of the register in its data phase that a write changes. COMMIT and
  // SNAPSHOT read back as busy from the write on; SEQ reads the snapshot.
  always_comb begin
    forward_write = 1'b0;
    forward_mask = '0;
    if (region == 4'd0) begin
      forward_write = data_write && (word == 6'd1 || word == 6'd2);
      forward_mask = 32'h0000_000f;
    end else begin
      forward_write = data_write && pair_hit != 4'd0 && word[3:0] < 4'd7;
      case (word[2:0])
        3'd0: forward_mask = 32'h0000_0001;
        3'd1: forward_mask = 32'hffff_ffff;
        3'd5: forward_mask = 32'h0000_001f;
        default: forward_mask = 32'h0000_ffff;
      endcase
    end
  end

  assign read_forward = forward_write && data_addr == ahb_haddr[11:2];
  assign write_view = (ahb_hwdata & forward_mask)
                    | {28'd0, global_write && word == 6'd1 ? commit_busy : 4'd0}
                    | {28'd0, global_write && word == 6'd2 ? snapshot_busy : 4'd0};

  // The register loads in every cycle, since hrdata counts only in a read's data
  // phase, which keeps hsel, htrans and hready off the read path.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_forward ? write_view : read_view;
    end
  end

endmodule
