// Sequencer with its PC timers: no window timer holds back an activation that tRRD or tRREFD allows
module pc_timers_window
  import hbmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic [1:0]                    slot_kind_next,
  input  logic                          slot_pc_next,
  input  logic [1:0]                    ahead_kind_next,
  input  logic                          ahead_pc_next,
  input  logic                          read_path_ok_next,

  input  logic [NUM_PCS-1:0]            found,
  input  logic [NUM_PCS-1:0][3:0]       pick_bank,
  input  logic [NUM_PCS-1:0][13:0]      pick_row,
  input  logic [NUM_PCS-1:0][4:0]       pick_col,
  input  logic [NUM_PCS-1:0][1:0]       pick_class,
  input  logic [NUM_PCS-1:0][TAG_W-1:0] pick_tag
);

  logic [NUM_PCS-1:0] select_read_next;
  logic [NUM_PCS-1:0] select_write_next;

  ch_sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .slot_kind_next   (slot_kind_next),
    .slot_pc_next     (slot_pc_next),
    .ahead_kind_next  (ahead_kind_next),
    .ahead_pc_next    (ahead_pc_next),
    .read_path_ok_next(read_path_ok_next),
    .select_read_next (select_read_next),
    .select_write_next(select_write_next),
    .bank_ready_next  (),
    .found            (found),
    .pick_bank        (pick_bank),
    .pick_row         (pick_row),
    .pick_col         (pick_col),
    .pick_class       (pick_class),
    .pick_tag         (pick_tag),
    .phy_row_valid    (),
    .phy_row_pc       (),
    .phy_row_cmd      (),
    .phy_row_bank     (),
    .phy_row_addr     (),
    .phy_col_valid    (),
    .phy_col_pc       (),
    .phy_col_write    (),
    .phy_col_bank     (),
    .phy_col_addr     (),
    .up_fetch_valid   (),
    .up_fetch_class   (),
    .up_fetch_tag     (),
    .up_credit        (),
    .issue_valid      (),
    .issue_write      (),
    .issue_pc         (),
    .issue_class      (),
    .issue_tag        ()
  );

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // request queues
  // A queue finds a pick only in the cycle after the sequencer selected it, because found is the OR
  // of candidates gated by its registered selects (ch_request_queue). Reset clears those selects.
  logic [NUM_PCS-1:0] selected_q;

  always_ff @(posedge clk) begin
    selected_q <= reset ? '0 : select_read_next | select_write_next;
  end

  always_comb begin
    if (!first) begin
      assume ((found & ~selected_q) == '0);
    end
  end

  // window against spacing, each PC
  for (genvar p = 0; p < NUM_PCS; p++) begin : g_pc
    logic       started_next;
    logic       spacing_expired_next;
    logic [3:0] window_expired_next;
    logic [1:0] window_next;

    assign started_next = u_sequencer.g_pc[p].u_timers.started_next;
    assign spacing_expired_next = u_sequencer.g_pc[p].u_timers.spacing_expired_next;
    assign window_expired_next = u_sequencer.g_pc[p].u_timers.window_expired_next;
    assign window_next = u_sequencer.g_pc[p].u_timers.window_next;

    always_comb begin
      if (started_next && spacing_expired_next) begin
        assert (window_expired_next[window_next]);
      end
    end
  end

endmodule
