// Four-state reset check of the top level
`timescale 1ps / 1ps

module chalet_hbmc_reset_tb;

  import hbmc_pkg::*;

  localparam int PORTS = 144;

  `include "four_state_check.svh"

  // resets and read clocks
  logic rst_n = 1'b0;
  logic read_reset_n = 1'b1;
  logic [31:0] read_clock = '0;

  // every read clock at its own phase
  for (genvar k = 0; k < 32; k++) begin : g_read_clock
    initial begin
      #(90 + 37 * k);
      forever #(CORE_PERIOD / 2) read_clock[k] = !read_clock[k];
    end
  end

  // scan outputs
  logic [7:0] scan_out;

  // class ports, idle with the response side ready
  `define CLASS_PORTS(c) \
    logic cl``c``_req_valid = 1'b0; \
    logic cl``c``_req_ready; \
    logic cl``c``_req_write = 1'b0; \
    logic cl``c``_req_cfg = 1'b0; \
    logic [26:0] cl``c``_req_addr = '0; \
    logic [255:0] cl``c``_req_wdata = '0; \
    logic [7:0] cl``c``_req_id = '0; \
    logic cl``c``_rsp_valid; \
    logic cl``c``_rsp_ready = 1'b1; \
    logic cl``c``_rsp_write; \
    logic cl``c``_rsp_err; \
    logic [255:0] cl``c``_rsp_rdata; \
    logic [7:0] cl``c``_rsp_id;

  `CLASS_PORTS(0)
  `CLASS_PORTS(1)
  `CLASS_PORTS(2)
  `CLASS_PORTS(3)

  // PHY ports, no read data
  `define CHANNEL_PORTS(n) \
    logic ch``n``_phy_row_valid; \
    logic ch``n``_phy_row_pc; \
    logic [1:0] ch``n``_phy_row_cmd; \
    logic [3:0] ch``n``_phy_row_bank; \
    logic [13:0] ch``n``_phy_row_addr; \
    logic ch``n``_phy_col_valid; \
    logic ch``n``_phy_col_pc; \
    logic ch``n``_phy_col_write; \
    logic [3:0] ch``n``_phy_col_bank; \
    logic [4:0] ch``n``_phy_col_addr; \
    logic ch``n``_phy_wd_pc0_valid; \
    logic [127:0] ch``n``_phy_wd_pc0_data; \
    logic ch``n``_phy_wd_pc1_valid; \
    logic [127:0] ch``n``_phy_wd_pc1_data; \
    logic ch``n``_rck_pc0_dw0; \
    logic ch``n``_rck_pc0_dw1; \
    logic ch``n``_rck_pc1_dw0; \
    logic ch``n``_rck_pc1_dw1; \
    logic ch``n``_rd_pc0_dw0_valid = 1'b0; \
    logic [63:0] ch``n``_rd_pc0_dw0_data = '0; \
    logic ch``n``_rd_pc0_dw1_valid = 1'b0; \
    logic [63:0] ch``n``_rd_pc0_dw1_data = '0; \
    logic ch``n``_rd_pc1_dw0_valid = 1'b0; \
    logic [63:0] ch``n``_rd_pc1_dw0_data = '0; \
    logic ch``n``_rd_pc1_dw1_valid = 1'b0; \
    logic [63:0] ch``n``_rd_pc1_dw1_data = '0; \
    logic ch``n``_rck_rst_n; \
    assign ch``n``_rck_pc0_dw0 = read_clock[4 * n]; \
    assign ch``n``_rck_pc0_dw1 = read_clock[4 * n + 1]; \
    assign ch``n``_rck_pc1_dw0 = read_clock[4 * n + 2]; \
    assign ch``n``_rck_pc1_dw1 = read_clock[4 * n + 3]; \
    assign ch``n``_rck_rst_n = read_reset_n;

  `CHANNEL_PORTS(0)
  `CHANNEL_PORTS(1)
  `CHANNEL_PORTS(2)
  `CHANNEL_PORTS(3)
  `CHANNEL_PORTS(4)
  `CHANNEL_PORTS(5)
  `CHANNEL_PORTS(6)
  `CHANNEL_PORTS(7)

  chalet_hbmc dut (.*);

  `define CLASS_CONTROLS(c) \
    `CONTROL(cl``c``_req_ready) \
    `CONTROL(cl``c``_rsp_valid)

  `define CLASS_OTHERS(c) \
    `OTHER(cl``c``_rsp_write) \
    `OTHER(cl``c``_rsp_err) \
    `OTHER(cl``c``_rsp_rdata) \
    `OTHER(cl``c``_rsp_id)

  `define CHANNEL_CONTROLS(n) \
    `CONTROL(ch``n``_phy_row_valid) \
    `CONTROL(ch``n``_phy_col_valid) \
    `CONTROL(ch``n``_phy_wd_pc0_valid) \
    `CONTROL(ch``n``_phy_wd_pc1_valid)

  `define CHANNEL_OTHERS(n) \
    `OTHER(ch``n``_phy_row_pc) \
    `OTHER(ch``n``_phy_row_cmd) \
    `OTHER(ch``n``_phy_row_bank) \
    `OTHER(ch``n``_phy_row_addr) \
    `OTHER(ch``n``_phy_col_pc) \
    `OTHER(ch``n``_phy_col_write) \
    `OTHER(ch``n``_phy_col_bank) \
    `OTHER(ch``n``_phy_col_addr) \
    `OTHER(ch``n``_phy_wd_pc0_data) \
    `OTHER(ch``n``_phy_wd_pc1_data)

  // every output once a cycle, controls first
  task automatic check_outputs();
    port = 0;
    `CLASS_CONTROLS(0)
    `CLASS_CONTROLS(1)
    `CLASS_CONTROLS(2)
    `CLASS_CONTROLS(3)
    `CHANNEL_CONTROLS(0)
    `CHANNEL_CONTROLS(1)
    `CHANNEL_CONTROLS(2)
    `CHANNEL_CONTROLS(3)
    `CHANNEL_CONTROLS(4)
    `CHANNEL_CONTROLS(5)
    `CHANNEL_CONTROLS(6)
    `CHANNEL_CONTROLS(7)
    `OTHER(scan_out)
    `CLASS_OTHERS(0)
    `CLASS_OTHERS(1)
    `CLASS_OTHERS(2)
    `CLASS_OTHERS(3)
    `CHANNEL_OTHERS(0)
    `CHANNEL_OTHERS(1)
    `CHANNEL_OTHERS(2)
    `CHANNEL_OTHERS(3)
    `CHANNEL_OTHERS(4)
    `CHANNEL_OTHERS(5)
    `CHANNEL_OTHERS(6)
    `CHANNEL_OTHERS(7)
  endtask

  // reset for its minimum length, then release and watch
  initial begin
    if ($test$plusargs("read_reset")) begin
      read_reset_n = 1'b0;
    end
    repeat (RESET_MIN_CYCLES) @(posedge ck_core);
    @(negedge ck_core);
    rst_n = 1'b1;
    read_reset_n = 1'b1;
    run_checks();
  end

endmodule
