// Bundle sequencer of the channel. One cycle ahead of each slot we combine the slot table row with
// the next state of the PC's timers into registered selects: read, write or refresh, per PC. In the
// slot itself the selected queue only picks its oldest candidate, and the bundle's ACT goes on the row
// bus in the next cycle with its RDA or WRA tRCD later. After a reset each PC gets a PREA first.
module ch_sequencer
  import hbmc_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  input  logic [1:0]                      slot_kind_next,
  input  logic                            slot_pc_next,
  input  logic [1:0]                      ahead_kind_next,
  input  logic                            ahead_pc_next,
  input  logic                            read_path_ok_next,

  output logic [NUM_PCS-1:0]              select_read_next,
  output logic [NUM_PCS-1:0]              select_write_next,
  output logic [NUM_PCS-1:0][15:0]        bank_ready_next,
  input  logic [NUM_PCS-1:0]              found,
  input  logic [NUM_PCS-1:0][3:0]         pick_bank,
  input  logic [NUM_PCS-1:0][13:0]        pick_row,
  input  logic [NUM_PCS-1:0][4:0]         pick_col,
  input  logic [NUM_PCS-1:0][1:0]         pick_class,
  input  logic [NUM_PCS-1:0][TAG_W-1:0]   pick_tag,

  output logic                            phy_row_valid,
  output logic                            phy_row_pc,
  output logic [1:0]                      phy_row_cmd,
  output logic [3:0]                      phy_row_bank,
  output logic [13:0]                     phy_row_addr,
  output logic                            phy_col_valid,
  output logic                            phy_col_pc,
  output logic                            phy_col_write,
  output logic [3:0]                      phy_col_bank,
  output logic [4:0]                      phy_col_addr,
  output logic                            up_fetch_valid,
  output logic [1:0]                      up_fetch_class,
  output logic [TAG_W-1:0]                up_fetch_tag,
  output logic [NUM_PCS-1:0]              up_credit,

  output logic                            issue_valid,
  output logic                            issue_write,
  output logic                            issue_pc,
  output logic [1:0]                      issue_class,
  output logic [TAG_W-1:0]                issue_tag
);

  localparam int RECOVERY_W = 8;

  typedef struct packed {
    logic       valid;
    logic       pc;
    logic       write;
    logic [3:0] bank;
    logic [4:0] col;
  } column_t;

  logic [RECOVERY_W-1:0]   recovery_q;
  logic [NUM_PCS-1:0]      precharge_q;
  logic [NUM_PCS-1:0]      write_slot_q;
  logic [NUM_PCS-1:0]      refresh_q;
  logic [NUM_PCS-1:0]      ahead_q;
  logic [NUM_PCS-1:0]      entry_q;
  logic [NUM_PCS-1:0]      event_activate_q;
  logic [NUM_PCS-1:0]      event_refresh_q;
  logic                    event_write_q;
  logic [3:0]              event_bank_q;
  column_t                 column_q [T_RCD];

  logic [NUM_PCS-1:0]      precharge_next;
  logic [NUM_PCS-1:0]      refresh_next;
  logic [NUM_PCS-1:0]      ahead_next;
  logic [NUM_PCS-1:0]      entry_next;
  logic [NUM_PCS-1:0]      activation_now;
  logic [NUM_PCS-1:0]      activate_ok_next;
  logic [NUM_PCS-1:0]      read_ok_next;
  logic [NUM_PCS-1:0]      write_ok_next;
  logic [NUM_PCS-1:0]      refresh_ok_next;
  logic [NUM_PCS-1:0][3:0] refresh_bank;
  logic                    precharge;
  logic                    row_free_next;
  logic                    issue;
  logic                    issue_write_slot;
  logic                    refresh_any;
  logic [3:0]              bank;
  logic [3:0]              row_bank;
  logic [13:0]             row;
  logic [4:0]              col;
  logic [1:0]              class_id;
  logic [TAG_W-1:0]        tag;

  // precharge-all after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      recovery_q <= '0;
    end else if (recovery_q != RECOVERY_W'(RESET_RECOVERY + 1)) begin
      recovery_q <= recovery_q + RECOVERY_W'(1);
    end
  end

  assign precharge_next[0] = recovery_q == RECOVERY_W'(RESET_RECOVERY - 2);
  assign precharge_next[1] = recovery_q == RECOVERY_W'(RESET_RECOVERY - 1);
  assign precharge = |precharge_q;

  // selects for the next slot
  // A PC that activates in this cycle cannot activate again in the next one (tRRD), so its
  // selects are cleared here and its timers need not see this cycle's bundle before then.
  assign activation_now = found | refresh_q;
  assign row_free_next = !(|precharge_next);

  for (genvar p = 0; p < NUM_PCS; p++) begin : g_select
    logic slot_mine;

    assign slot_mine = slot_pc_next == 1'(p) && row_free_next && !activation_now[p];

    assign select_read_next[p] = slot_mine && slot_kind_next == KIND_READ
                                 && activate_ok_next[p] && read_ok_next[p] && read_path_ok_next;
    assign select_write_next[p] = slot_mine && slot_kind_next == KIND_WRITE
                                  && activate_ok_next[p] && write_ok_next[p];
    assign refresh_next[p] = slot_mine && slot_kind_next == KIND_REFRESH && refresh_ok_next[p];
    assign ahead_next[p] = ahead_kind_next == KIND_REFRESH && ahead_pc_next == 1'(p);
    assign entry_next[p] = slot_kind_next == KIND_REFRESH && slot_pc_next == 1'(p);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      precharge_q <= '0;
      write_slot_q <= '0;
      refresh_q <= '0;
      ahead_q <= '0;
      entry_q <= '0;
    end else begin
      precharge_q <= precharge_next;
      write_slot_q <= select_write_next;
      refresh_q <= refresh_next;
      ahead_q <= ahead_next;
      entry_q <= entry_next;
    end
  end

  // per-PC timers
  for (genvar p = 0; p < NUM_PCS; p++) begin : g_pc
    ch_pc_timers u_timers (
      .clk               (clk),
      .reset             (reset),
      .activate          (event_activate_q[p]),
      .activate_write    (event_write_q),
      .refresh           (event_refresh_q[p]),
      .event_bank        (event_bank_q),
      .refresh_now       (refresh_q[p]),
      .precharge_all     (precharge_q[p]),
      .refresh_ahead     (ahead_q[p]),
      .refresh_ahead_next(ahead_next[p]),
      .refresh_entry     (entry_q[p]),
      .bank_ready_next   (bank_ready_next[p]),
      .activate_ok_next  (activate_ok_next[p]),
      .read_ok_next      (read_ok_next[p]),
      .write_ok_next     (write_ok_next[p]),
      .refresh_ok_next   (refresh_ok_next[p]),
      .refresh_bank      (refresh_bank[p])
    );
  end

  // issued bundle
  // A queue drives zeros when it has no pick, so the two are merged with an OR.
  assign issue = |found;
  assign issue_write_slot = |write_slot_q;
  assign refresh_any = |refresh_q;

  assign bank = pick_bank[0] | pick_bank[1];
  assign row = pick_row[0] | pick_row[1];
  assign col = pick_col[0] | pick_col[1];
  assign class_id = pick_class[0] | pick_class[1];
  assign tag = pick_tag[0] | pick_tag[1];
  assign row_bank = refresh_any ? refresh_bank[refresh_q[1]] : bank;

  // row bus, fetch and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      phy_row_valid <= 1'b0;
      up_fetch_valid <= 1'b0;
      up_credit <= '0;
      event_activate_q <= '0;
      event_refresh_q <= '0;
    end else begin
      phy_row_valid <= issue || refresh_any || precharge;
      up_fetch_valid <= issue && issue_write_slot;
      up_credit <= found;
      event_activate_q <= found;
      event_refresh_q <= refresh_q;
    end
  end

  always_ff @(posedge clk) begin
    phy_row_pc <= precharge_q[1] || found[1] || refresh_q[1];
    if (precharge) begin
      phy_row_cmd <= ROW_PREA;
      phy_row_bank <= '0;
    end else begin
      phy_row_cmd <= refresh_any ? ROW_REFSB : ROW_ACT;
      phy_row_bank <= row_bank;
    end
    phy_row_addr <= row;
    up_fetch_class <= class_id;
    up_fetch_tag <= tag;
    issue_class <= class_id;
    issue_tag <= tag;
    event_write_q <= issue_write_slot;
    event_bank_q <= row_bank;
  end

  // column command tRCD after the ACT
  assign issue_valid = column_q[0].valid;
  assign issue_write = column_q[0].write;
  assign issue_pc = column_q[0].pc;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < T_RCD; k++) begin
        column_q[k].valid <= 1'b0;
      end
      phy_col_valid <= 1'b0;
    end else begin
      column_q[0].valid <= issue;
      for (int k = 1; k < T_RCD; k++) begin
        column_q[k].valid <= column_q[k-1].valid;
      end
      phy_col_valid <= column_q[T_RCD-1].valid;
    end
    column_q[0].pc <= found[1];
    column_q[0].write <= issue_write_slot;
    column_q[0].bank <= bank;
    column_q[0].col <= col;
    for (int k = 1; k < T_RCD; k++) begin
      column_q[k].pc <= column_q[k-1].pc;
      column_q[k].write <= column_q[k-1].write;
      column_q[k].bank <= column_q[k-1].bank;
      column_q[k].col <= column_q[k-1].col;
    end
    phy_col_pc <= column_q[T_RCD-1].pc;
    phy_col_write <= column_q[T_RCD-1].write;
    phy_col_bank <= column_q[T_RCD-1].bank;
    phy_col_addr <= column_q[T_RCD-1].col;
  end

endmodule
