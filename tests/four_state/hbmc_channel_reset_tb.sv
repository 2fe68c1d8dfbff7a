// Four-state reset check of the channel partition
`timescale 1ps / 1ps

module hbmc_channel_reset_tb;

  import hbmc_pkg::*;

  localparam int PORTS = 40;

  `include "four_state_check.svh"

  // resets and read clocks
  logic core_rst_n = 1'b0;
  logic rck_rst_n = 1'b1;
  logic [3:0] read_clock = '0;

  for (genvar d = 0; d < 4; d++) begin : g_read_clock
    initial begin
      #(170 + 290 * d);
      forever #(CORE_PERIOD / 2) read_clock[d] = !read_clock[d];
    end
  end

  // idle inputs
  logic channel_odd = 1'b0;
  logic rck_pc0_dw0;
  logic rck_pc0_dw1;
  logic rck_pc1_dw0;
  logic rck_pc1_dw1;
  logic rd_pc0_dw0_valid = 1'b0;
  logic [63:0] rd_pc0_dw0_data = '0;
  logic rd_pc0_dw1_valid = 1'b0;
  logic [63:0] rd_pc0_dw1_data = '0;
  logic rd_pc1_dw0_valid = 1'b0;
  logic [63:0] rd_pc1_dw0_data = '0;
  logic rd_pc1_dw1_valid = 1'b0;
  logic [63:0] rd_pc1_dw1_data = '0;
  logic dn_req_pc0_valid = 1'b0;
  logic dn_req_pc0_write = 1'b0;
  logic [3:0] dn_req_pc0_bank = '0;
  logic [13:0] dn_req_pc0_row = '0;
  logic [4:0] dn_req_pc0_col = '0;
  logic [1:0] dn_req_pc0_class = '0;
  logic [TAG_W-1:0] dn_req_pc0_tag = '0;
  logic dn_req_pc1_valid = 1'b0;
  logic dn_req_pc1_write = 1'b0;
  logic [3:0] dn_req_pc1_bank = '0;
  logic [13:0] dn_req_pc1_row = '0;
  logic [4:0] dn_req_pc1_col = '0;
  logic [1:0] dn_req_pc1_class = '0;
  logic [TAG_W-1:0] dn_req_pc1_tag = '0;
  logic dn_wd_valid = 1'b0;
  logic [127:0] dn_wd_data = '0;
  logic dn_tbl_valid = 1'b0;
  logic [SLOT_W-1:0] dn_tbl_row = '0;
  logic [1:0] dn_tbl_kind = '0;
  logic dn_tbl_pc = 1'b0;
  logic dn_tbl_check = 1'b0;
  logic dn_tbl_copy = 1'b0;

  assign {rck_pc1_dw1, rck_pc1_dw0, rck_pc0_dw1, rck_pc0_dw0} = read_clock;

  // outputs
  logic [7:0] scan_out;
  logic phy_row_valid;
  logic phy_row_pc;
  logic [1:0] phy_row_cmd;
  logic [3:0] phy_row_bank;
  logic [13:0] phy_row_addr;
  logic phy_col_valid;
  logic phy_col_pc;
  logic phy_col_write;
  logic [3:0] phy_col_bank;
  logic [4:0] phy_col_addr;
  logic phy_wd_pc0_valid;
  logic [127:0] phy_wd_pc0_data;
  logic phy_wd_pc1_valid;
  logic [127:0] phy_wd_pc1_data;
  logic up_rd_valid;
  logic up_rd_last;
  logic up_rd_err;
  logic [1:0] up_rd_class;
  logic [TAG_W-1:0] up_rd_tag;
  logic [127:0] up_rd_data;
  logic up_fetch_valid;
  logic [1:0] up_fetch_class;
  logic [TAG_W-1:0] up_fetch_tag;
  logic up_ack_valid;
  logic [1:0] up_ack_class;
  logic [TAG_W-1:0] up_ack_tag;
  logic up_credit_pc0;
  logic up_credit_pc1;
  logic up_tbl_valid;
  logic [1:0] up_tbl_kind;
  logic up_tbl_pc;

  hbmc_channel dut (.*);

  // every output once a cycle, controls first
  task automatic check_outputs();
    port = 0;
    `CONTROL(phy_row_valid)
    `CONTROL(phy_col_valid)
    `CONTROL(phy_wd_pc0_valid)
    `CONTROL(phy_wd_pc1_valid)
    `CONTROL(up_rd_valid)
    `CONTROL(up_fetch_valid)
    `CONTROL(up_ack_valid)
    `CONTROL(up_credit_pc0)
    `CONTROL(up_credit_pc1)
    `CONTROL(up_tbl_valid)
    `OTHER(scan_out)
    `OTHER(phy_row_pc)
    `OTHER(phy_row_cmd)
    `OTHER(phy_row_bank)
    `OTHER(phy_row_addr)
    `OTHER(phy_col_pc)
    `OTHER(phy_col_write)
    `OTHER(phy_col_bank)
    `OTHER(phy_col_addr)
    `OTHER(phy_wd_pc0_data)
    `OTHER(phy_wd_pc1_data)
    `OTHER(up_rd_last)
    `OTHER(up_rd_err)
    `OTHER(up_rd_class)
    `OTHER(up_rd_tag)
    `OTHER(up_rd_data)
    `OTHER(up_fetch_class)
    `OTHER(up_fetch_tag)
    `OTHER(up_ack_class)
    `OTHER(up_ack_tag)
    `OTHER(up_tbl_kind)
    `OTHER(up_tbl_pc)
  endtask

  // reset for its minimum length, then release and watch
  initial begin
    if ($test$plusargs("read_reset")) begin
      rck_rst_n = 1'b0;
    end
    repeat (RESET_MIN_CYCLES) @(posedge ck_core);
    @(negedge ck_core);
    core_rst_n = 1'b1;
    rck_rst_n = 1'b1;
    run_checks();
  end

endmodule
