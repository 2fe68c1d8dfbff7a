// Channel partition of Chalet-HBMC. Requests from the top wait in one queue per pseudo-channel, and
// the sequencer issues them as bundles (ACT, then RDA or WRA) in the slots that the slot table gives
// each PC. Write beats come down the link and leave for the PHY at WRA + WL. Read data crosses from
// its read clock through one elastic buffer per dword and goes up at a fixed time after its RDA.
module hbmc_channel
  import hbmc_pkg::*;
(
  input  logic             ck_core,
  input  logic             core_rst_n,
  input  logic             scan_clk,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_out,

  input  logic             rck_pc0_dw0,
  input  logic             rck_pc0_dw1,
  input  logic             rck_pc1_dw0,
  input  logic             rck_pc1_dw1,
  input  logic             rck_rst_n,
  input  logic             rd_pc0_dw0_valid,
  input  logic [63:0]      rd_pc0_dw0_data,
  input  logic             rd_pc0_dw1_valid,
  input  logic [63:0]      rd_pc0_dw1_data,
  input  logic             rd_pc1_dw0_valid,
  input  logic [63:0]      rd_pc1_dw0_data,
  input  logic             rd_pc1_dw1_valid,
  input  logic [63:0]      rd_pc1_dw1_data,

  output logic             phy_row_valid,
  output logic             phy_row_pc,
  output logic [1:0]       phy_row_cmd,
  output logic [3:0]       phy_row_bank,
  output logic [13:0]      phy_row_addr,
  output logic             phy_col_valid,
  output logic             phy_col_pc,
  output logic             phy_col_write,
  output logic [3:0]       phy_col_bank,
  output logic [4:0]       phy_col_addr,
  output logic             phy_wd_pc0_valid,
  output logic [127:0]     phy_wd_pc0_data,
  output logic             phy_wd_pc1_valid,
  output logic [127:0]     phy_wd_pc1_data,

  input  logic             dn_req_pc0_valid,
  input  logic             dn_req_pc0_write,
  input  logic [3:0]       dn_req_pc0_bank,
  input  logic [13:0]      dn_req_pc0_row,
  input  logic [4:0]       dn_req_pc0_col,
  input  logic [1:0]       dn_req_pc0_class,
  input  logic [TAG_W-1:0] dn_req_pc0_tag,
  input  logic             dn_req_pc1_valid,
  input  logic             dn_req_pc1_write,
  input  logic [3:0]       dn_req_pc1_bank,
  input  logic [13:0]      dn_req_pc1_row,
  input  logic [4:0]       dn_req_pc1_col,
  input  logic [1:0]       dn_req_pc1_class,
  input  logic [TAG_W-1:0] dn_req_pc1_tag,
  input  logic             dn_wd_valid,
  input  logic [127:0]     dn_wd_data,
  input  logic             dn_tbl_valid,
  input  logic [SLOT_W-1:0] dn_tbl_row,
  input  logic [1:0]       dn_tbl_kind,
  input  logic             dn_tbl_pc,
  input  logic             dn_tbl_check,
  input  logic             dn_tbl_copy,

  output logic             up_rd_valid,
  output logic             up_rd_last,
  output logic             up_rd_err,
  output logic [1:0]       up_rd_class,
  output logic [TAG_W-1:0] up_rd_tag,
  output logic [127:0]     up_rd_data,
  output logic             up_fetch_valid,
  output logic [1:0]       up_fetch_class,
  output logic [TAG_W-1:0] up_fetch_tag,
  output logic             up_ack_valid,
  output logic [1:0]       up_ack_class,
  output logic [TAG_W-1:0] up_ack_tag,
  output logic             up_credit_pc0,
  output logic             up_credit_pc1,
  output logic             up_tbl_valid,
  output logic [1:0]       up_tbl_kind,
  output logic             up_tbl_pc,

  input  logic             channel_odd
);

  localparam int READ_DWORDS = NUM_PCS * NUM_DWORDS;

  logic                             clk;
  logic                             reset_q;
  logic                             channel_odd_q;

  logic [NUM_PCS-1:0]               request_valid_q;
  logic [NUM_PCS-1:0]               request_write_q;
  logic [NUM_PCS-1:0][3:0]          request_bank_q;
  logic [NUM_PCS-1:0][13:0]         request_row_q;
  logic [NUM_PCS-1:0][4:0]          request_col_q;
  logic [NUM_PCS-1:0][1:0]          request_class_q;
  logic [NUM_PCS-1:0][TAG_W-1:0]    request_tag_q;
  logic                             wd_valid_q;
  logic [127:0]                     wd_data_q;
  logic                             table_valid_q;
  logic [SLOT_W-1:0]                table_row_q;
  logic [1:0]                       table_kind_q;
  logic                             table_pc_q;
  logic                             table_check_q;
  logic                             table_copy_q;

  logic [1:0]                       slot_kind_next;
  logic                             slot_pc_next;
  logic [1:0]                       ahead_kind_next;
  logic                             ahead_pc_next;
  logic [NUM_PCS-1:0]               select_read_next;
  logic [NUM_PCS-1:0]               select_write_next;
  logic [NUM_PCS-1:0][15:0]         bank_ready_next;
  logic [NUM_PCS-1:0]               found;
  logic [NUM_PCS-1:0][3:0]          pick_bank;
  logic [NUM_PCS-1:0][13:0]         pick_row;
  logic [NUM_PCS-1:0][4:0]          pick_col;
  logic [NUM_PCS-1:0][1:0]          pick_class;
  logic [NUM_PCS-1:0][TAG_W-1:0]    pick_tag;
  logic [NUM_PCS-1:0]               up_credit;
  logic                             issue_valid;
  logic                             issue_write;
  logic                             issue_pc;
  logic [1:0]                       issue_class;
  logic [TAG_W-1:0]                 issue_tag;

  logic                             read_clear_n;
  logic                             pointer_clear_n;
  logic [READ_DWORDS-1:0]           read_clock;
  logic [READ_DWORDS-1:0]           read_valid;
  logic [READ_DWORDS-1:0][63:0]     read_data;
  logic [READ_DWORDS-1:0]           present;
  logic [READ_DWORDS-1:0][63:0]     dword_data;
  logic [READ_DWORDS-1:0]           dword_second;
  logic [READ_DWORDS-1:0]           dword_paired;
  logic [READ_DWORDS-1:0]           ready;
  logic [READ_DWORDS-1:0]           pop;
  logic                             align;
  logic                             read_path_ok_next;

  // core clock
  clock_mux u_core_clock_mux (
    .clk_func(ck_core),
    .clk_scan(scan_clk),
    .select  (test_mode),
    .clk_out (clk)
  );

  // input registers
  always_ff @(posedge clk) begin
    reset_q <= !core_rst_n;
    channel_odd_q <= channel_odd;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_valid_q <= '0;
      wd_valid_q <= 1'b0;
      table_valid_q <= 1'b0;
      table_check_q <= 1'b0;
      table_copy_q <= 1'b0;
    end else begin
      request_valid_q <= {dn_req_pc1_valid, dn_req_pc0_valid};
      wd_valid_q <= dn_wd_valid;
      table_valid_q <= dn_tbl_valid;
      table_check_q <= dn_tbl_check;
      table_copy_q <= dn_tbl_copy;
    end
    request_write_q <= {dn_req_pc1_write, dn_req_pc0_write};
    request_bank_q <= {dn_req_pc1_bank, dn_req_pc0_bank};
    request_row_q <= {dn_req_pc1_row, dn_req_pc0_row};
    request_col_q <= {dn_req_pc1_col, dn_req_pc0_col};
    request_class_q <= {dn_req_pc1_class, dn_req_pc0_class};
    request_tag_q <= {dn_req_pc1_tag, dn_req_pc0_tag};
    wd_data_q <= dn_wd_data;
    table_row_q <= dn_tbl_row;
    table_kind_q <= dn_tbl_kind;
    table_pc_q <= dn_tbl_pc;
  end

  // slot table
  ch_slot_table u_slot_table (
    .clk         (clk),
    .reset       (reset_q),
    .scan_en     (scan_en),
    .channel_odd (channel_odd_q),
    .write_valid (table_valid_q),
    .write_row   (table_row_q),
    .write_kind  (table_kind_q),
    .write_pc    (table_pc_q),
    .check       (table_check_q),
    .copy        (table_copy_q),
    .slot_kind_next (slot_kind_next),
    .slot_pc_next   (slot_pc_next),
    .ahead_kind_next(ahead_kind_next),
    .ahead_pc_next  (ahead_pc_next),
    .up_tbl_valid(up_tbl_valid),
    .up_tbl_kind (up_tbl_kind),
    .up_tbl_pc   (up_tbl_pc)
  );

  // request queues
  for (genvar p = 0; p < NUM_PCS; p++) begin : g_queue
    ch_request_queue u_queue (
      .clk          (clk),
      .reset        (reset_q),
      .scan_en      (scan_en),
      .push_valid   (request_valid_q[p]),
      .push_write   (request_write_q[p]),
      .push_bank    (request_bank_q[p]),
      .push_row     (request_row_q[p]),
      .push_col     (request_col_q[p]),
      .push_class   (request_class_q[p]),
      .push_tag     (request_tag_q[p]),
      .select_read_next (select_read_next[p]),
      .select_write_next(select_write_next[p]),
      .bank_ready_next  (bank_ready_next[p]),
      .found            (found[p]),
      .pick_bank        (pick_bank[p]),
      .pick_row         (pick_row[p]),
      .pick_col         (pick_col[p]),
      .pick_class       (pick_class[p]),
      .pick_tag         (pick_tag[p])
    );
  end

  // bundle sequencer
  ch_sequencer u_sequencer (
    .clk           (clk),
    .reset         (reset_q),
    .slot_kind_next   (slot_kind_next),
    .slot_pc_next     (slot_pc_next),
    .ahead_kind_next  (ahead_kind_next),
    .ahead_pc_next    (ahead_pc_next),
    .read_path_ok_next(read_path_ok_next),
    .select_read_next (select_read_next),
    .select_write_next(select_write_next),
    .bank_ready_next  (bank_ready_next),
    .found            (found),
    .pick_bank     (pick_bank),
    .pick_row      (pick_row),
    .pick_col      (pick_col),
    .pick_class    (pick_class),
    .pick_tag      (pick_tag),
    .phy_row_valid (phy_row_valid),
    .phy_row_pc    (phy_row_pc),
    .phy_row_cmd   (phy_row_cmd),
    .phy_row_bank  (phy_row_bank),
    .phy_row_addr  (phy_row_addr),
    .phy_col_valid (phy_col_valid),
    .phy_col_pc    (phy_col_pc),
    .phy_col_write (phy_col_write),
    .phy_col_bank  (phy_col_bank),
    .phy_col_addr  (phy_col_addr),
    .up_fetch_valid(up_fetch_valid),
    .up_fetch_class(up_fetch_class),
    .up_fetch_tag  (up_fetch_tag),
    .up_credit     (up_credit),
    .issue_valid   (issue_valid),
    .issue_write   (issue_write),
    .issue_pc      (issue_pc),
    .issue_class   (issue_class),
    .issue_tag     (issue_tag)
  );

  assign up_credit_pc0 = up_credit[0];
  assign up_credit_pc1 = up_credit[1];

  // write path
  ch_write_path u_write_path (
    .clk             (clk),
    .reset           (reset_q),
    .issue_valid     (issue_valid),
    .issue_write     (issue_write),
    .issue_pc        (issue_pc),
    .issue_class     (issue_class),
    .issue_tag       (issue_tag),
    .wd_valid        (wd_valid_q),
    .wd_data         (wd_data_q),
    .phy_wd_pc0_valid(phy_wd_pc0_valid),
    .phy_wd_pc0_data (phy_wd_pc0_data),
    .phy_wd_pc1_valid(phy_wd_pc1_valid),
    .phy_wd_pc1_data (phy_wd_pc1_data),
    .up_ack_valid    (up_ack_valid),
    .up_ack_class    (up_ack_class),
    .up_ack_tag      (up_ack_tag)
  );

  // elastic buffers, dword index 2 * pc + dword
  // Both resets drop read beats, and only the core reset clears the write pointers.
  assign read_clear_n = rck_rst_n && !reset_q;
  assign pointer_clear_n = !reset_q;

  assign read_clock = {rck_pc1_dw1, rck_pc1_dw0, rck_pc0_dw1, rck_pc0_dw0};
  assign read_valid = {rd_pc1_dw1_valid, rd_pc1_dw0_valid, rd_pc0_dw1_valid, rd_pc0_dw0_valid};
  assign read_data = {rd_pc1_dw1_data, rd_pc1_dw0_data, rd_pc0_dw1_data, rd_pc0_dw0_data};

  for (genvar d = 0; d < READ_DWORDS; d++) begin : g_dword
    ch_elastic_buffer u_elastic_buffer (
      .read_clock(read_clock[d]),
      .scan_clk  (scan_clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clear_n   (read_clear_n),
      .pointer_clear_n(pointer_clear_n),
      .rd_valid  (read_valid[d]),
      .rd_data   (read_data[d]),
      .clk       (clk),
      .reset     (reset_q),
      .pop       (pop[d]),
      .align     (align),
      .present   (present[d]),
      .data      (dword_data[d]),
      .second    (dword_second[d]),
      .paired    (dword_paired[d]),
      .ready     (ready[d])
    );
  end

  // read return
  ch_read_return u_read_return (
    .clk         (clk),
    .reset       (reset_q),
    .issue_valid (issue_valid),
    .issue_write (issue_write),
    .issue_pc    (issue_pc),
    .issue_class (issue_class),
    .issue_tag   (issue_tag),
    .present     (present),
    .data        (dword_data),
    .second      (dword_second),
    .paired      (dword_paired),
    .ready       (ready),
    .pop         (pop),
    .align       (align),
    .read_path_ok_next(read_path_ok_next),
    .up_rd_valid (up_rd_valid),
    .up_rd_last  (up_rd_last),
    .up_rd_err   (up_rd_err),
    .up_rd_class (up_rd_class),
    .up_rd_tag   (up_rd_tag),
    .up_rd_data  (up_rd_data)
  );

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

endmodule
