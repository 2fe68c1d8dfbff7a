// Chalet-HBMC top level: four class ports, the crossbar and eight channel partitions.
// Requests are decoded by class and sent to the queues of their pseudo-channels inside the
// partitions. Write data waits in the class write buffer until the partition fetches it, and
// read data lands in the class read buffer at a fixed time. Each class answers in completion order.
module chalet_hbmc
  import hbmc_pkg::*;
(
  input  logic            ck_core,
  input  logic            rst_n,
  input  logic            scan_clk,
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic [7:0]      scan_in,
  output logic [7:0]      scan_out,

  input  logic            cl0_req_valid,
  output logic            cl0_req_ready,
  input  logic            cl0_req_write,
  input  logic            cl0_req_cfg,
  input  logic [26:0]     cl0_req_addr,
  input  logic [255:0]    cl0_req_wdata,
  input  logic [7:0]      cl0_req_id,
  output logic            cl0_rsp_valid,
  input  logic            cl0_rsp_ready,
  output logic            cl0_rsp_write,
  output logic            cl0_rsp_err,
  output logic [255:0]    cl0_rsp_rdata,
  output logic [7:0]      cl0_rsp_id,

  input  logic            cl1_req_valid,
  output logic            cl1_req_ready,
  input  logic            cl1_req_write,
  input  logic            cl1_req_cfg,
  input  logic [26:0]     cl1_req_addr,
  input  logic [255:0]    cl1_req_wdata,
  input  logic [7:0]      cl1_req_id,
  output logic            cl1_rsp_valid,
  input  logic            cl1_rsp_ready,
  output logic            cl1_rsp_write,
  output logic            cl1_rsp_err,
  output logic [255:0]    cl1_rsp_rdata,
  output logic [7:0]      cl1_rsp_id,

  input  logic            cl2_req_valid,
  output logic            cl2_req_ready,
  input  logic            cl2_req_write,
  input  logic            cl2_req_cfg,
  input  logic [26:0]     cl2_req_addr,
  input  logic [255:0]    cl2_req_wdata,
  input  logic [7:0]      cl2_req_id,
  output logic            cl2_rsp_valid,
  input  logic            cl2_rsp_ready,
  output logic            cl2_rsp_write,
  output logic            cl2_rsp_err,
  output logic [255:0]    cl2_rsp_rdata,
  output logic [7:0]      cl2_rsp_id,

  input  logic            cl3_req_valid,
  output logic            cl3_req_ready,
  input  logic            cl3_req_write,
  input  logic            cl3_req_cfg,
  input  logic [26:0]     cl3_req_addr,
  input  logic [255:0]    cl3_req_wdata,
  input  logic [7:0]      cl3_req_id,
  output logic            cl3_rsp_valid,
  input  logic            cl3_rsp_ready,
  output logic            cl3_rsp_write,
  output logic            cl3_rsp_err,
  output logic [255:0]    cl3_rsp_rdata,
  output logic [7:0]      cl3_rsp_id,

  output logic            ch0_phy_row_valid,
  output logic            ch0_phy_row_pc,
  output logic [1:0]      ch0_phy_row_cmd,
  output logic [3:0]      ch0_phy_row_bank,
  output logic [13:0]     ch0_phy_row_addr,
  output logic            ch0_phy_col_valid,
  output logic            ch0_phy_col_pc,
  output logic            ch0_phy_col_write,
  output logic [3:0]      ch0_phy_col_bank,
  output logic [4:0]      ch0_phy_col_addr,
  output logic            ch0_phy_wd_pc0_valid,
  output logic [127:0]    ch0_phy_wd_pc0_data,
  output logic            ch0_phy_wd_pc1_valid,
  output logic [127:0]    ch0_phy_wd_pc1_data,
  input  logic            ch0_rck_pc0_dw0,
  input  logic            ch0_rd_pc0_dw0_valid,
  input  logic [63:0]     ch0_rd_pc0_dw0_data,
  input  logic            ch0_rck_pc0_dw1,
  input  logic            ch0_rd_pc0_dw1_valid,
  input  logic [63:0]     ch0_rd_pc0_dw1_data,
  input  logic            ch0_rck_pc1_dw0,
  input  logic            ch0_rd_pc1_dw0_valid,
  input  logic [63:0]     ch0_rd_pc1_dw0_data,
  input  logic            ch0_rck_pc1_dw1,
  input  logic            ch0_rd_pc1_dw1_valid,
  input  logic [63:0]     ch0_rd_pc1_dw1_data,
  input  logic            ch0_rck_rst_n,

  output logic            ch1_phy_row_valid,
  output logic            ch1_phy_row_pc,
  output logic [1:0]      ch1_phy_row_cmd,
  output logic [3:0]      ch1_phy_row_bank,
  output logic [13:0]     ch1_phy_row_addr,
  output logic            ch1_phy_col_valid,
  output logic            ch1_phy_col_pc,
  output logic            ch1_phy_col_write,
  output logic [3:0]      ch1_phy_col_bank,
  output logic [4:0]      ch1_phy_col_addr,
  output logic            ch1_phy_wd_pc0_valid,
  output logic [127:0]    ch1_phy_wd_pc0_data,
  output logic            ch1_phy_wd_pc1_valid,
  output logic [127:0]    ch1_phy_wd_pc1_data,
  input  logic            ch1_rck_pc0_dw0,
  input  logic            ch1_rd_pc0_dw0_valid,
  input  logic [63:0]     ch1_rd_pc0_dw0_data,
  input  logic            ch1_rck_pc0_dw1,
  input  logic            ch1_rd_pc0_dw1_valid,
  input  logic [63:0]     ch1_rd_pc0_dw1_data,
  input  logic            ch1_rck_pc1_dw0,
  input  logic            ch1_rd_pc1_dw0_valid,
  input  logic [63:0]     ch1_rd_pc1_dw0_data,
  input  logic            ch1_rck_pc1_dw1,
  input  logic            ch1_rd_pc1_dw1_valid,
  input  logic [63:0]     ch1_rd_pc1_dw1_data,
  input  logic            ch1_rck_rst_n,

  output logic            ch2_phy_row_valid,
  output logic            ch2_phy_row_pc,
  output logic [1:0]      ch2_phy_row_cmd,
  output logic [3:0]      ch2_phy_row_bank,
  output logic [13:0]     ch2_phy_row_addr,
  output logic            ch2_phy_col_valid,
  output logic            ch2_phy_col_pc,
  output logic            ch2_phy_col_write,
  output logic [3:0]      ch2_phy_col_bank,
  output logic [4:0]      ch2_phy_col_addr,
  output logic            ch2_phy_wd_pc0_valid,
  output logic [127:0]    ch2_phy_wd_pc0_data,
  output logic            ch2_phy_wd_pc1_valid,
  output logic [127:0]    ch2_phy_wd_pc1_data,
  input  logic            ch2_rck_pc0_dw0,
  input  logic            ch2_rd_pc0_dw0_valid,
  input  logic [63:0]     ch2_rd_pc0_dw0_data,
  input  logic            ch2_rck_pc0_dw1,
  input  logic            ch2_rd_pc0_dw1_valid,
  input  logic [63:0]     ch2_rd_pc0_dw1_data,
  input  logic            ch2_rck_pc1_dw0,
  input  logic            ch2_rd_pc1_dw0_valid,
  input  logic [63:0]     ch2_rd_pc1_dw0_data,
  input  logic            ch2_rck_pc1_dw1,
  input  logic            ch2_rd_pc1_dw1_valid,
  input  logic [63:0]     ch2_rd_pc1_dw1_data,
  input  logic            ch2_rck_rst_n,

  output logic            ch3_phy_row_valid,
  output logic            ch3_phy_row_pc,
  output logic [1:0]      ch3_phy_row_cmd,
  output logic [3:0]      ch3_phy_row_bank,
  output logic [13:0]     ch3_phy_row_addr,
  output logic            ch3_phy_col_valid,
  output logic            ch3_phy_col_pc,
  output logic            ch3_phy_col_write,
  output logic [3:0]      ch3_phy_col_bank,
  output logic [4:0]      ch3_phy_col_addr,
  output logic            ch3_phy_wd_pc0_valid,
  output logic [127:0]    ch3_phy_wd_pc0_data,
  output logic            ch3_phy_wd_pc1_valid,
  output logic [127:0]    ch3_phy_wd_pc1_data,
  input  logic            ch3_rck_pc0_dw0,
  input  logic            ch3_rd_pc0_dw0_valid,
  input  logic [63:0]     ch3_rd_pc0_dw0_data,
  input  logic            ch3_rck_pc0_dw1,
  input  logic            ch3_rd_pc0_dw1_valid,
  input  logic [63:0]     ch3_rd_pc0_dw1_data,
  input  logic            ch3_rck_pc1_dw0,
  input  logic            ch3_rd_pc1_dw0_valid,
  input  logic [63:0]     ch3_rd_pc1_dw0_data,
  input  logic            ch3_rck_pc1_dw1,
  input  logic            ch3_rd_pc1_dw1_valid,
  input  logic [63:0]     ch3_rd_pc1_dw1_data,
  input  logic            ch3_rck_rst_n,

  output logic            ch4_phy_row_valid,
  output logic            ch4_phy_row_pc,
  output logic [1:0]      ch4_phy_row_cmd,
  output logic [3:0]      ch4_phy_row_bank,
  output logic [13:0]     ch4_phy_row_addr,
  output logic            ch4_phy_col_valid,
  output logic            ch4_phy_col_pc,
  output logic            ch4_phy_col_write,
  output logic [3:0]      ch4_phy_col_bank,
  output logic [4:0]      ch4_phy_col_addr,
  output logic            ch4_phy_wd_pc0_valid,
  output logic [127:0]    ch4_phy_wd_pc0_data,
  output logic            ch4_phy_wd_pc1_valid,
  output logic [127:0]    ch4_phy_wd_pc1_data,
  input  logic            ch4_rck_pc0_dw0,
  input  logic            ch4_rd_pc0_dw0_valid,
  input  logic [63:0]     ch4_rd_pc0_dw0_data,
  input  logic            ch4_rck_pc0_dw1,
  input  logic            ch4_rd_pc0_dw1_valid,
  input  logic [63:0]     ch4_rd_pc0_dw1_data,
  input  logic            ch4_rck_pc1_dw0,
  input  logic            ch4_rd_pc1_dw0_valid,
  input  logic [63:0]     ch4_rd_pc1_dw0_data,
  input  logic            ch4_rck_pc1_dw1,
  input  logic            ch4_rd_pc1_dw1_valid,
  input  logic [63:0]     ch4_rd_pc1_dw1_data,
  input  logic            ch4_rck_rst_n,

  output logic            ch5_phy_row_valid,
  output logic            ch5_phy_row_pc,
  output logic [1:0]      ch5_phy_row_cmd,
  output logic [3:0]      ch5_phy_row_bank,
  output logic [13:0]     ch5_phy_row_addr,
  output logic            ch5_phy_col_valid,
  output logic            ch5_phy_col_pc,
  output logic            ch5_phy_col_write,
  output logic [3:0]      ch5_phy_col_bank,
  output logic [4:0]      ch5_phy_col_addr,
  output logic            ch5_phy_wd_pc0_valid,
  output logic [127:0]    ch5_phy_wd_pc0_data,
  output logic            ch5_phy_wd_pc1_valid,
  output logic [127:0]    ch5_phy_wd_pc1_data,
  input  logic            ch5_rck_pc0_dw0,
  input  logic            ch5_rd_pc0_dw0_valid,
  input  logic [63:0]     ch5_rd_pc0_dw0_data,
  input  logic            ch5_rck_pc0_dw1,
  input  logic            ch5_rd_pc0_dw1_valid,
  input  logic [63:0]     ch5_rd_pc0_dw1_data,
  input  logic            ch5_rck_pc1_dw0,
  input  logic            ch5_rd_pc1_dw0_valid,
  input  logic [63:0]     ch5_rd_pc1_dw0_data,
  input  logic            ch5_rck_pc1_dw1,
  input  logic            ch5_rd_pc1_dw1_valid,
  input  logic [63:0]     ch5_rd_pc1_dw1_data,
  input  logic            ch5_rck_rst_n,

  output logic            ch6_phy_row_valid,
  output logic            ch6_phy_row_pc,
  output logic [1:0]      ch6_phy_row_cmd,
  output logic [3:0]      ch6_phy_row_bank,
  output logic [13:0]     ch6_phy_row_addr,
  output logic            ch6_phy_col_valid,
  output logic            ch6_phy_col_pc,
  output logic            ch6_phy_col_write,
  output logic [3:0]      ch6_phy_col_bank,
  output logic [4:0]      ch6_phy_col_addr,
  output logic            ch6_phy_wd_pc0_valid,
  output logic [127:0]    ch6_phy_wd_pc0_data,
  output logic            ch6_phy_wd_pc1_valid,
  output logic [127:0]    ch6_phy_wd_pc1_data,
  input  logic            ch6_rck_pc0_dw0,
  input  logic            ch6_rd_pc0_dw0_valid,
  input  logic [63:0]     ch6_rd_pc0_dw0_data,
  input  logic            ch6_rck_pc0_dw1,
  input  logic            ch6_rd_pc0_dw1_valid,
  input  logic [63:0]     ch6_rd_pc0_dw1_data,
  input  logic            ch6_rck_pc1_dw0,
  input  logic            ch6_rd_pc1_dw0_valid,
  input  logic [63:0]     ch6_rd_pc1_dw0_data,
  input  logic            ch6_rck_pc1_dw1,
  input  logic            ch6_rd_pc1_dw1_valid,
  input  logic [63:0]     ch6_rd_pc1_dw1_data,
  input  logic            ch6_rck_rst_n,

  output logic            ch7_phy_row_valid,
  output logic            ch7_phy_row_pc,
  output logic [1:0]      ch7_phy_row_cmd,
  output logic [3:0]      ch7_phy_row_bank,
  output logic [13:0]     ch7_phy_row_addr,
  output logic            ch7_phy_col_valid,
  output logic            ch7_phy_col_pc,
  output logic            ch7_phy_col_write,
  output logic [3:0]      ch7_phy_col_bank,
  output logic [4:0]      ch7_phy_col_addr,
  output logic            ch7_phy_wd_pc0_valid,
  output logic [127:0]    ch7_phy_wd_pc0_data,
  output logic            ch7_phy_wd_pc1_valid,
  output logic [127:0]    ch7_phy_wd_pc1_data,
  input  logic            ch7_rck_pc0_dw0,
  input  logic            ch7_rd_pc0_dw0_valid,
  input  logic [63:0]     ch7_rd_pc0_dw0_data,
  input  logic            ch7_rck_pc0_dw1,
  input  logic            ch7_rd_pc0_dw1_valid,
  input  logic [63:0]     ch7_rd_pc0_dw1_data,
  input  logic            ch7_rck_pc1_dw0,
  input  logic            ch7_rd_pc1_dw0_valid,
  input  logic [63:0]     ch7_rd_pc1_dw0_data,
  input  logic            ch7_rck_pc1_dw1,
  input  logic            ch7_rd_pc1_dw1_valid,
  input  logic [63:0]     ch7_rd_pc1_dw1_data,
  input  logic            ch7_rck_rst_n
);

  logic                                                clk;
  logic                                                port_rst_n;
  logic [NUM_CHANNELS-1:0]                             partition_rst_n;
  logic [NUM_CLASSES-1:0]                              class_rst_n;
  logic [NUM_CHANNELS-1:0]                             link_rst_n;
  logic                                                control_rst_n;
  logic [SLOT_W-1:0]                                   slot;
  logic [NUM_CHANNELS:0][7:0]                          scan_chain;

  // class port pins as arrays
  logic [NUM_CLASSES-1:0]                              req_valid;
  logic [NUM_CLASSES-1:0]                              req_ready;
  logic [NUM_CLASSES-1:0]                              req_write;
  logic [NUM_CLASSES-1:0]                              req_cfg;
  logic [NUM_CLASSES-1:0][ADDR_W-1:0]                  req_addr;
  logic [NUM_CLASSES-1:0][255:0]                       req_wdata;
  logic [NUM_CLASSES-1:0][7:0]                         req_id;
  logic [NUM_CLASSES-1:0]                              rsp_valid;
  logic [NUM_CLASSES-1:0]                              rsp_ready;
  logic [NUM_CLASSES-1:0]                              rsp_write;
  logic [NUM_CLASSES-1:0]                              rsp_err;
  logic [NUM_CLASSES-1:0][255:0]                       rsp_rdata;
  logic [NUM_CLASSES-1:0][7:0]                         rsp_id;

  // partition links
  logic [NUM_CHANNELS-1:0][NUM_PCS-1:0]                dn_req_valid;
  logic [NUM_CHANNELS-1:0][NUM_PCS-1:0]                dn_req_write;
  logic [NUM_CHANNELS-1:0][NUM_PCS-1:0][3:0]           dn_req_bank;
  logic [NUM_CHANNELS-1:0][NUM_PCS-1:0][13:0]          dn_req_row;
  logic [NUM_CHANNELS-1:0][NUM_PCS-1:0][4:0]           dn_req_col;
  logic [NUM_CHANNELS-1:0][NUM_PCS-1:0][1:0]           dn_req_class;
  logic [NUM_CHANNELS-1:0][NUM_PCS-1:0][TAG_W-1:0]     dn_req_tag;
  logic [NUM_CHANNELS-1:0]                             dn_wd_valid;
  logic [NUM_CHANNELS-1:0][127:0]                      dn_wd_data;
  logic [NUM_CHANNELS-1:0]                             dn_tbl_valid;
  logic [NUM_CHANNELS-1:0][SLOT_W-1:0]                 dn_tbl_row;
  logic [NUM_CHANNELS-1:0][1:0]                        dn_tbl_kind;
  logic [NUM_CHANNELS-1:0]                             dn_tbl_pc;
  logic [NUM_CHANNELS-1:0]                             dn_tbl_check;
  logic [NUM_CHANNELS-1:0]                             dn_tbl_copy;
  logic [NUM_CHANNELS-1:0]                             up_rd_valid;
  logic [NUM_CHANNELS-1:0]                             up_rd_last;
  logic [NUM_CHANNELS-1:0]                             up_rd_err;
  logic [NUM_CHANNELS-1:0][1:0]                        up_rd_class;
  logic [NUM_CHANNELS-1:0][TAG_W-1:0]                  up_rd_tag;
  logic [NUM_CHANNELS-1:0][127:0]                      up_rd_data;
  logic [NUM_CHANNELS-1:0]                             up_fetch_valid;
  logic [NUM_CHANNELS-1:0][1:0]                        up_fetch_class;
  logic [NUM_CHANNELS-1:0][TAG_W-1:0]                  up_fetch_tag;
  logic [NUM_CHANNELS-1:0]                             up_ack_valid;
  logic [NUM_CHANNELS-1:0][1:0]                        up_ack_class;
  logic [NUM_CHANNELS-1:0][TAG_W-1:0]                  up_ack_tag;
  logic [NUM_CHANNELS-1:0][NUM_PCS-1:0]                up_credit;
  logic [NUM_CHANNELS-1:0]                             up_tbl_valid;
  logic [NUM_CHANNELS-1:0][1:0]                        up_tbl_kind;
  logic [NUM_CHANNELS-1:0]                             up_tbl_pc;

  // class maps
  logic [NUM_CLASSES-1:0][2:0]                         shadow_k;
  logic [NUM_CLASSES-1:0][NUM_PC_IDS-1:0][3:0]         shadow_list;
  logic [NUM_PC_IDS-1:0]                               owner_valid;
  logic [NUM_PC_IDS-1:0][1:0]                          owner_class;
  logic [NUM_CLASSES-1:0]                              map_changed;
  logic [NUM_PC_IDS-1:0]                               new_owner_valid;
  logic [NUM_PC_IDS-1:0][1:0]                          new_owner_class;
  logic                                                map_write;
  logic [1:0]                                          map_write_class;
  logic [2:0]                                          map_write_k;
  logic [NUM_PC_IDS-1:0][3:0]                          map_write_list;
  logic                                                map_copy;

  // configuration
  logic                                                cfg_pending;
  logic [255:0]                                        cfg_packet;
  logic                                                cfg_finish;
  logic                                                cfg_err;
  logic                                                cfg_activate;
  logic                                                cfg_take;
  logic [NUM_CLASSES-1:0]                              class_cfg_pending;
  logic [NUM_CLASSES-1:0][255:0]                       class_cfg_packet;
  logic [NUM_CLASSES-1:0]                              class_cfg_take;
  logic                                                activate_answer;
  logic                                                activate_err;
  logic [NUM_PC_IDS-1:0]                               hold_pcs;
  logic                                                table_valid;
  logic [SLOT_W-1:0]                                   table_row;
  logic [NUM_CHANNELS-1:0][2:0]                        table_entry;
  logic                                                table_check;
  logic                                                table_copy;
  logic [NUM_CHANNELS-1:0]                             stream_valid;
  logic [NUM_CHANNELS-1:0][1:0]                        stream_kind;
  logic [NUM_CHANNELS-1:0]                             stream_pc;

  // class ports to the crossbar
  logic [NUM_CLASSES-1:0][NUM_PC_IDS-1:0]              credit_full;
  logic [NUM_PC_IDS-1:0]                               credit_pulse;
  logic [NUM_PC_IDS-1:0]                               sent_pcs;
  logic [NUM_CLASSES-1:0][NUM_PC_IDS-1:0]              waiting_pcs;
  logic [NUM_PC_IDS-1:0]                               pending_pcs;
  logic [NUM_CLASSES-1:0]                              send_valid;
  logic [NUM_CLASSES-1:0][3:0]                         send_pc;
  logic [NUM_CLASSES-1:0]                              send_write;
  logic [NUM_CLASSES-1:0][3:0]                         send_bank;
  logic [NUM_CLASSES-1:0][13:0]                        send_row;
  logic [NUM_CLASSES-1:0][4:0]                         send_col;
  logic [NUM_CLASSES-1:0][TAG_W-1:0]                   send_tag;
  logic [NUM_CLASSES-1:0]                              fetch_valid;
  logic [NUM_CLASSES-1:0][TAG_W-1:0]                   fetch_tag;
  logic [NUM_CLASSES-1:0][2:0]                         fetch_channel;
  logic [NUM_CLASSES-1:0]                              low_valid;
  logic [NUM_CLASSES-1:0][2:0]                         low_channel;
  logic [NUM_CLASSES-1:0][127:0]                       low_data;
  logic [NUM_CLASSES-1:0]                              high_valid;
  logic [NUM_CLASSES-1:0][2:0]                         high_channel;
  logic [NUM_CLASSES-1:0][127:0]                       high_data;
  logic [NUM_CLASSES-1:0]                              ack_valid;
  logic [NUM_CLASSES-1:0][TAG_W-1:0]                   ack_tag;
  logic [NUM_CLASSES-1:0]                              first_valid;
  logic [NUM_CLASSES-1:0]                              first_err;
  logic [NUM_CLASSES-1:0][127:0]                       first_data;
  logic [NUM_CLASSES-1:0]                              second_valid;
  logic [NUM_CLASSES-1:0]                              second_err;
  logic [NUM_CLASSES-1:0][TAG_W-1:0]                   second_tag;
  logic [NUM_CLASSES-1:0][127:0]                       second_data;

  // core clock and reset
  clock_mux u_clock_mux (
    .clk_func (ck_core),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (clk)
  );

  top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .port_rst_n      (port_rst_n),
    .partition_rst_n (partition_rst_n),
    .class_rst_n     (class_rst_n),
    .link_rst_n      (link_rst_n),
    .control_rst_n   (control_rst_n)
  );

  top_frame u_frame (
    .clk   (clk),
    .rst_n (control_rst_n),
    .slot  (slot)
  );

  // class maps and configuration
  top_class_map u_class_map (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .map_write       (map_write),
    .map_write_class (map_write_class),
    .map_write_k     (map_write_k),
    .map_write_list  (map_write_list),
    .map_copy        (map_copy),
    .new_owner_valid (new_owner_valid),
    .new_owner_class (new_owner_class),
    .shadow_k        (shadow_k),
    .shadow_list     (shadow_list),
    .owner_valid     (owner_valid),
    .owner_class     (owner_class),
    .map_changed     (map_changed)
  );

  top_config u_config (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .slot            (slot),
    .cfg_pending     (cfg_pending),
    .cfg_packet      (cfg_packet),
    .cfg_finish      (cfg_finish),
    .cfg_err         (cfg_err),
    .cfg_activate    (cfg_activate),
    .cfg_take        (cfg_take),
    .activate_answer (activate_answer),
    .activate_err    (activate_err),
    .map_write       (map_write),
    .map_write_class (map_write_class),
    .map_write_k     (map_write_k),
    .map_write_list  (map_write_list),
    .shadow_k        (shadow_k),
    .shadow_list     (shadow_list),
    .map_changed     (map_changed),
    .owner_valid     (owner_valid),
    .owner_class     (owner_class),
    .new_owner_valid (new_owner_valid),
    .new_owner_class (new_owner_class),
    .map_copy        (map_copy),
    .hold_pcs        (hold_pcs),
    .credit_full     (credit_full[0]),
    .pending_pcs     (pending_pcs),
    .table_valid     (table_valid),
    .table_row       (table_row),
    .table_entry     (table_entry),
    .table_check     (table_check),
    .table_copy      (table_copy),
    .stream_valid    (stream_valid),
    .stream_kind     (stream_kind),
    .stream_pc       (stream_pc)
  );

  // class ports
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    top_class_port #(
      .CLASS_ID (c)
    ) u_port (
      .clk             (clk),
      .rst_n           (class_rst_n[c]),
      .port_rst_n      (port_rst_n),
      .scan_en         (scan_en),
      .req_valid       (req_valid[c]),
      .req_ready       (req_ready[c]),
      .req_write       (req_write[c]),
      .req_cfg         (req_cfg[c]),
      .req_addr        (req_addr[c]),
      .req_wdata       (req_wdata[c]),
      .req_id          (req_id[c]),
      .rsp_valid       (rsp_valid[c]),
      .rsp_ready       (rsp_ready[c]),
      .rsp_write       (rsp_write[c]),
      .rsp_err         (rsp_err[c]),
      .rsp_rdata       (rsp_rdata[c]),
      .rsp_id          (rsp_id[c]),
      .map_copy        (map_copy),
      .shadow_k        (shadow_k[c]),
      .shadow_list     (shadow_list[c]),
      .hold_pcs        (hold_pcs),
      .credit_pulse    (credit_pulse),
      .sent_pcs        (sent_pcs),
      .credit_full     (credit_full[c]),
      .waiting_pcs     (waiting_pcs[c]),
      .cfg_pending     (class_cfg_pending[c]),
      .cfg_packet      (class_cfg_packet[c]),
      .cfg_finish      (cfg_finish && c == 0),
      .cfg_err         (cfg_err),
      .cfg_activate    (cfg_activate),
      .cfg_take        (class_cfg_take[c]),
      .activate_answer (activate_answer && c == 0),
      .activate_err    (activate_err),
      .send_valid      (send_valid[c]),
      .send_pc         (send_pc[c]),
      .send_write      (send_write[c]),
      .send_bank       (send_bank[c]),
      .send_row        (send_row[c]),
      .send_col        (send_col[c]),
      .send_tag        (send_tag[c]),
      .fetch_valid     (fetch_valid[c]),
      .fetch_tag       (fetch_tag[c]),
      .fetch_channel   (fetch_channel[c]),
      .low_valid       (low_valid[c]),
      .low_channel     (low_channel[c]),
      .low_data        (low_data[c]),
      .high_valid      (high_valid[c]),
      .high_channel    (high_channel[c]),
      .high_data       (high_data[c]),
      .ack_valid       (ack_valid[c]),
      .ack_tag         (ack_tag[c]),
      .first_valid     (first_valid[c]),
      .first_err       (first_err[c]),
      .first_data      (first_data[c]),
      .second_valid    (second_valid[c]),
      .second_err      (second_err[c]),
      .second_tag      (second_tag[c]),
      .second_data     (second_data[c])
    );
  end

  // Every class's credit copy counts the sends of all four, taken from their send registers.
  always_comb begin
    sent_pcs = '0;
    pending_pcs = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (send_valid[c]) begin
        sent_pcs[send_pc[c]] = 1'b1;
      end
      pending_pcs = pending_pcs | waiting_pcs[c];
    end
  end

  // only class 0 drives these, the other ports tie them to zero
  always_comb begin
    cfg_pending = 1'b0;
    cfg_packet = '0;
    cfg_take = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      cfg_pending = cfg_pending | class_cfg_pending[c];
      cfg_packet = cfg_packet | class_cfg_packet[c];
      cfg_take = cfg_take | class_cfg_take[c];
    end
  end

  // crossbar
  top_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (link_rst_n),
    .up_rd_valid    (up_rd_valid),
    .up_rd_last     (up_rd_last),
    .up_rd_err      (up_rd_err),
    .up_rd_class    (up_rd_class),
    .up_rd_tag      (up_rd_tag),
    .up_rd_data     (up_rd_data),
    .up_fetch_valid (up_fetch_valid),
    .up_fetch_class (up_fetch_class),
    .up_fetch_tag   (up_fetch_tag),
    .up_ack_valid   (up_ack_valid),
    .up_ack_class   (up_ack_class),
    .up_ack_tag     (up_ack_tag),
    .up_credit      (up_credit),
    .up_tbl_valid   (up_tbl_valid),
    .up_tbl_kind    (up_tbl_kind),
    .up_tbl_pc      (up_tbl_pc),
    .dn_req_valid   (dn_req_valid),
    .dn_req_write   (dn_req_write),
    .dn_req_bank    (dn_req_bank),
    .dn_req_row     (dn_req_row),
    .dn_req_col     (dn_req_col),
    .dn_req_class   (dn_req_class),
    .dn_req_tag     (dn_req_tag),
    .dn_wd_valid    (dn_wd_valid),
    .dn_wd_data     (dn_wd_data),
    .dn_tbl_valid   (dn_tbl_valid),
    .dn_tbl_row     (dn_tbl_row),
    .dn_tbl_kind    (dn_tbl_kind),
    .dn_tbl_pc      (dn_tbl_pc),
    .dn_tbl_check   (dn_tbl_check),
    .dn_tbl_copy    (dn_tbl_copy),
    .owner_valid    (owner_valid),
    .owner_class    (owner_class),
    .send_valid     (send_valid),
    .send_pc        (send_pc),
    .send_write     (send_write),
    .send_bank      (send_bank),
    .send_row       (send_row),
    .send_col       (send_col),
    .send_tag       (send_tag),
    .credit_pulse   (credit_pulse),
    .fetch_valid    (fetch_valid),
    .fetch_tag      (fetch_tag),
    .fetch_channel  (fetch_channel),
    .low_valid      (low_valid),
    .low_channel    (low_channel),
    .low_data       (low_data),
    .high_valid     (high_valid),
    .high_channel   (high_channel),
    .high_data      (high_data),
    .ack_valid      (ack_valid),
    .ack_tag        (ack_tag),
    .first_valid    (first_valid),
    .first_err      (first_err),
    .first_data     (first_data),
    .second_valid   (second_valid),
    .second_err     (second_err),
    .second_tag     (second_tag),
    .second_data    (second_data),
    .table_valid    (table_valid),
    .table_row      (table_row),
    .table_entry    (table_entry),
    .table_check    (table_check),
    .table_copy     (table_copy),
    .stream_valid   (stream_valid),
    .stream_kind    (stream_kind),
    .stream_pc      (stream_pc)
  );

  // channel partitions, with the scan chains passing through them in order
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[NUM_CHANNELS];

  hbmc_channel u_ch0 (
    .ck_core          (ck_core),
    .core_rst_n       (partition_rst_n[0]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1]),
    .rck_pc0_dw0      (ch0_rck_pc0_dw0),
    .rck_pc0_dw1      (ch0_rck_pc0_dw1),
    .rck_pc1_dw0      (ch0_rck_pc1_dw0),
    .rck_pc1_dw1      (ch0_rck_pc1_dw1),
    .rck_rst_n        (ch0_rck_rst_n),
    .rd_pc0_dw0_valid (ch0_rd_pc0_dw0_valid),
    .rd_pc0_dw0_data  (ch0_rd_pc0_dw0_data),
    .rd_pc0_dw1_valid (ch0_rd_pc0_dw1_valid),
    .rd_pc0_dw1_data  (ch0_rd_pc0_dw1_data),
    .rd_pc1_dw0_valid (ch0_rd_pc1_dw0_valid),
    .rd_pc1_dw0_data  (ch0_rd_pc1_dw0_data),
    .rd_pc1_dw1_valid (ch0_rd_pc1_dw1_valid),
    .rd_pc1_dw1_data  (ch0_rd_pc1_dw1_data),
    .phy_row_valid    (ch0_phy_row_valid),
    .phy_row_pc       (ch0_phy_row_pc),
    .phy_row_cmd      (ch0_phy_row_cmd),
    .phy_row_bank     (ch0_phy_row_bank),
    .phy_row_addr     (ch0_phy_row_addr),
    .phy_col_valid    (ch0_phy_col_valid),
    .phy_col_pc       (ch0_phy_col_pc),
    .phy_col_write    (ch0_phy_col_write),
    .phy_col_bank     (ch0_phy_col_bank),
    .phy_col_addr     (ch0_phy_col_addr),
    .phy_wd_pc0_valid (ch0_phy_wd_pc0_valid),
    .phy_wd_pc0_data  (ch0_phy_wd_pc0_data),
    .phy_wd_pc1_valid (ch0_phy_wd_pc1_valid),
    .phy_wd_pc1_data  (ch0_phy_wd_pc1_data),
    .dn_req_pc0_valid (dn_req_valid[0][0]),
    .dn_req_pc0_write (dn_req_write[0][0]),
    .dn_req_pc0_bank  (dn_req_bank[0][0]),
    .dn_req_pc0_row   (dn_req_row[0][0]),
    .dn_req_pc0_col   (dn_req_col[0][0]),
    .dn_req_pc0_class (dn_req_class[0][0]),
    .dn_req_pc0_tag   (dn_req_tag[0][0]),
    .dn_req_pc1_valid (dn_req_valid[0][1]),
    .dn_req_pc1_write (dn_req_write[0][1]),
    .dn_req_pc1_bank  (dn_req_bank[0][1]),
    .dn_req_pc1_row   (dn_req_row[0][1]),
    .dn_req_pc1_col   (dn_req_col[0][1]),
    .dn_req_pc1_class (dn_req_class[0][1]),
    .dn_req_pc1_tag   (dn_req_tag[0][1]),
    .dn_wd_valid      (dn_wd_valid[0]),
    .dn_wd_data       (dn_wd_data[0]),
    .dn_tbl_valid     (dn_tbl_valid[0]),
    .dn_tbl_row       (dn_tbl_row[0]),
    .dn_tbl_kind      (dn_tbl_kind[0]),
    .dn_tbl_pc        (dn_tbl_pc[0]),
    .dn_tbl_check     (dn_tbl_check[0]),
    .dn_tbl_copy      (dn_tbl_copy[0]),
    .up_rd_valid      (up_rd_valid[0]),
    .up_rd_last       (up_rd_last[0]),
    .up_rd_err        (up_rd_err[0]),
    .up_rd_class      (up_rd_class[0]),
    .up_rd_tag        (up_rd_tag[0]),
    .up_rd_data       (up_rd_data[0]),
    .up_fetch_valid   (up_fetch_valid[0]),
    .up_fetch_class   (up_fetch_class[0]),
    .up_fetch_tag     (up_fetch_tag[0]),
    .up_ack_valid     (up_ack_valid[0]),
    .up_ack_class     (up_ack_class[0]),
    .up_ack_tag       (up_ack_tag[0]),
    .up_credit_pc0    (up_credit[0][0]),
    .up_credit_pc1    (up_credit[0][1]),
    .up_tbl_valid     (up_tbl_valid[0]),
    .up_tbl_kind      (up_tbl_kind[0]),
    .up_tbl_pc        (up_tbl_pc[0]),
    .channel_odd      (1'b0)
  );

  hbmc_channel u_ch1 (
    .ck_core          (ck_core),
    .core_rst_n       (partition_rst_n[1]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2]),
    .rck_pc0_dw0      (ch1_rck_pc0_dw0),
    .rck_pc0_dw1      (ch1_rck_pc0_dw1),
    .rck_pc1_dw0      (ch1_rck_pc1_dw0),
    .rck_pc1_dw1      (ch1_rck_pc1_dw1),
    .rck_rst_n        (ch1_rck_rst_n),
    .rd_pc0_dw0_valid (ch1_rd_pc0_dw0_valid),
    .rd_pc0_dw0_data  (ch1_rd_pc0_dw0_data),
    .rd_pc0_dw1_valid (ch1_rd_pc0_dw1_valid),
    .rd_pc0_dw1_data  (ch1_rd_pc0_dw1_data),
    .rd_pc1_dw0_valid (ch1_rd_pc1_dw0_valid),
    .rd_pc1_dw0_data  (ch1_rd_pc1_dw0_data),
    .rd_pc1_dw1_valid (ch1_rd_pc1_dw1_valid),
    .rd_pc1_dw1_data  (ch1_rd_pc1_dw1_data),
    .phy_row_valid    (ch1_phy_row_valid),
    .phy_row_pc       (ch1_phy_row_pc),
    .phy_row_cmd      (ch1_phy_row_cmd),
    .phy_row_bank     (ch1_phy_row_bank),
    .phy_row_addr     (ch1_phy_row_addr),
    .phy_col_valid    (ch1_phy_col_valid),
    .phy_col_pc       (ch1_phy_col_pc),
    .phy_col_write    (ch1_phy_col_write),
    .phy_col_bank     (ch1_phy_col_bank),
    .phy_col_addr     (ch1_phy_col_addr),
    .phy_wd_pc0_valid (ch1_phy_wd_pc0_valid),
    .phy_wd_pc0_data  (ch1_phy_wd_pc0_data),
    .phy_wd_pc1_valid (ch1_phy_wd_pc1_valid),
    .phy_wd_pc1_data  (ch1_phy_wd_pc1_data),
    .dn_req_pc0_valid (dn_req_valid[1][0]),
    .dn_req_pc0_write (dn_req_write[1][0]),
    .dn_req_pc0_bank  (dn_req_bank[1][0]),
    .dn_req_pc0_row   (dn_req_row[1][0]),
    .dn_req_pc0_col   (dn_req_col[1][0]),
    .dn_req_pc0_class (dn_req_class[1][0]),
    .dn_req_pc0_tag   (dn_req_tag[1][0]),
    .dn_req_pc1_valid (dn_req_valid[1][1]),
    .dn_req_pc1_write (dn_req_write[1][1]),
    .dn_req_pc1_bank  (dn_req_bank[1][1]),
    .dn_req_pc1_row   (dn_req_row[1][1]),
    .dn_req_pc1_col   (dn_req_col[1][1]),
    .dn_req_pc1_class (dn_req_class[1][1]),
    .dn_req_pc1_tag   (dn_req_tag[1][1]),
    .dn_wd_valid      (dn_wd_valid[1]),
    .dn_wd_data       (dn_wd_data[1]),
    .dn_tbl_valid     (dn_tbl_valid[1]),
    .dn_tbl_row       (dn_tbl_row[1]),
    .dn_tbl_kind      (dn_tbl_kind[1]),
    .dn_tbl_pc        (dn_tbl_pc[1]),
    .dn_tbl_check     (dn_tbl_check[1]),
    .dn_tbl_copy      (dn_tbl_copy[1]),
    .up_rd_valid      (up_rd_valid[1]),
    .up_rd_last       (up_rd_last[1]),
    .up_rd_err        (up_rd_err[1]),
    .up_rd_class      (up_rd_class[1]),
    .up_rd_tag        (up_rd_tag[1]),
    .up_rd_data       (up_rd_data[1]),
    .up_fetch_valid   (up_fetch_valid[1]),
    .up_fetch_class   (up_fetch_class[1]),
    .up_fetch_tag     (up_fetch_tag[1]),
    .up_ack_valid     (up_ack_valid[1]),
    .up_ack_class     (up_ack_class[1]),
    .up_ack_tag       (up_ack_tag[1]),
    .up_credit_pc0    (up_credit[1][0]),
    .up_credit_pc1    (up_credit[1][1]),
    .up_tbl_valid     (up_tbl_valid[1]),
    .up_tbl_kind      (up_tbl_kind[1]),
    .up_tbl_pc        (up_tbl_pc[1]),
    .channel_odd      (1'b1)
  );

  hbmc_channel u_ch2 (
    .ck_core          (ck_core),
    .core_rst_n       (partition_rst_n[2]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3]),
    .rck_pc0_dw0      (ch2_rck_pc0_dw0),
    .rck_pc0_dw1      (ch2_rck_pc0_dw1),
    .rck_pc1_dw0      (ch2_rck_pc1_dw0),
    .rck_pc1_dw1      (ch2_rck_pc1_dw1),
    .rck_rst_n        (ch2_rck_rst_n),
    .rd_pc0_dw0_valid (ch2_rd_pc0_dw0_valid),
    .rd_pc0_dw0_data  (ch2_rd_pc0_dw0_data),
    .rd_pc0_dw1_valid (ch2_rd_pc0_dw1_valid),
    .rd_pc0_dw1_data  (ch2_rd_pc0_dw1_data),
    .rd_pc1_dw0_valid (ch2_rd_pc1_dw0_valid),
    .rd_pc1_dw0_data  (ch2_rd_pc1_dw0_data),
    .rd_pc1_dw1_valid (ch2_rd_pc1_dw1_valid),
    .rd_pc1_dw1_data  (ch2_rd_pc1_dw1_data),
    .phy_row_valid    (ch2_phy_row_valid),
    .phy_row_pc       (ch2_phy_row_pc),
    .phy_row_cmd      (ch2_phy_row_cmd),
    .phy_row_bank     (ch2_phy_row_bank),
    .phy_row_addr     (ch2_phy_row_addr),
    .phy_col_valid    (ch2_phy_col_valid),
    .phy_col_pc       (ch2_phy_col_pc),
    .phy_col_write    (ch2_phy_col_write),
    .phy_col_bank     (ch2_phy_col_bank),
    .phy_col_addr     (ch2_phy_col_addr),
    .phy_wd_pc0_valid (ch2_phy_wd_pc0_valid),
    .phy_wd_pc0_data  (ch2_phy_wd_pc0_data),
    .phy_wd_pc1_valid (ch2_phy_wd_pc1_valid),
    .phy_wd_pc1_data  (ch2_phy_wd_pc1_data),
    .dn_req_pc0_valid (dn_req_valid[2][0]),
    .dn_req_pc0_write (dn_req_write[2][0]),
    .dn_req_pc0_bank  (dn_req_bank[2][0]),
    .dn_req_pc0_row   (dn_req_row[2][0]),
    .dn_req_pc0_col   (dn_req_col[2][0]),
    .dn_req_pc0_class (dn_req_class[2][0]),
    .dn_req_pc0_tag   (dn_req_tag[2][0]),
    .dn_req_pc1_valid (dn_req_valid[2][1]),
    .dn_req_pc1_write (dn_req_write[2][1]),
    .dn_req_pc1_bank  (dn_req_bank[2][1]),
    .dn_req_pc1_row   (dn_req_row[2][1]),
    .dn_req_pc1_col   (dn_req_col[2][1]),
    .dn_req_pc1_class (dn_req_class[2][1]),
    .dn_req_pc1_tag   (dn_req_tag[2][1]),
    .dn_wd_valid      (dn_wd_valid[2]),
    .dn_wd_data       (dn_wd_data[2]),
    .dn_tbl_valid     (dn_tbl_valid[2]),
    .dn_tbl_row       (dn_tbl_row[2]),
    .dn_tbl_kind      (dn_tbl_kind[2]),
    .dn_tbl_pc        (dn_tbl_pc[2]),
    .dn_tbl_check     (dn_tbl_check[2]),
    .dn_tbl_copy      (dn_tbl_copy[2]),
    .up_rd_valid      (up_rd_valid[2]),
    .up_rd_last       (up_rd_last[2]),
    .up_rd_err        (up_rd_err[2]),
    .up_rd_class      (up_rd_class[2]),
    .up_rd_tag        (up_rd_tag[2]),
    .up_rd_data       (up_rd_data[2]),
    .up_fetch_valid   (up_fetch_valid[2]),
    .up_fetch_class   (up_fetch_class[2]),
    .up_fetch_tag     (up_fetch_tag[2]),
    .up_ack_valid     (up_ack_valid[2]),
    .up_ack_class     (up_ack_class[2]),
    .up_ack_tag       (up_ack_tag[2]),
    .up_credit_pc0    (up_credit[2][0]),
    .up_credit_pc1    (up_credit[2][1]),
    .up_tbl_valid     (up_tbl_valid[2]),
    .up_tbl_kind      (up_tbl_kind[2]),
    .up_tbl_pc        (up_tbl_pc[2]),
    .channel_odd      (1'b0)
  );

  hbmc_channel u_ch3 (
    .ck_core          (ck_core),
    .core_rst_n       (partition_rst_n[3]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4]),
    .rck_pc0_dw0      (ch3_rck_pc0_dw0),
    .rck_pc0_dw1      (ch3_rck_pc0_dw1),
    .rck_pc1_dw0      (ch3_rck_pc1_dw0),
    .rck_pc1_dw1      (ch3_rck_pc1_dw1),
    .rck_rst_n        (ch3_rck_rst_n),
    .rd_pc0_dw0_valid (ch3_rd_pc0_dw0_valid),
    .rd_pc0_dw0_data  (ch3_rd_pc0_dw0_data),
    .rd_pc0_dw1_valid (ch3_rd_pc0_dw1_valid),
    .rd_pc0_dw1_data  (ch3_rd_pc0_dw1_data),
    .rd_pc1_dw0_valid (ch3_rd_pc1_dw0_valid),
    .rd_pc1_dw0_data  (ch3_rd_pc1_dw0_data),
    .rd_pc1_dw1_valid (ch3_rd_pc1_dw1_valid),
    .rd_pc1_dw1_data  (ch3_rd_pc1_dw1_data),
    .phy_row_valid    (ch3_phy_row_valid),
    .phy_row_pc       (ch3_phy_row_pc),
    .phy_row_cmd      (ch3_phy_row_cmd),
    .phy_row_bank     (ch3_phy_row_bank),
    .phy_row_addr     (ch3_phy_row_addr),
    .phy_col_valid    (ch3_phy_col_valid),
    .phy_col_pc       (ch3_phy_col_pc),
    .phy_col_write    (ch3_phy_col_write),
    .phy_col_bank     (ch3_phy_col_bank),
    .phy_col_addr     (ch3_phy_col_addr),
    .phy_wd_pc0_valid (ch3_phy_wd_pc0_valid),
    .phy_wd_pc0_data  (ch3_phy_wd_pc0_data),
    .phy_wd_pc1_valid (ch3_phy_wd_pc1_valid),
    .phy_wd_pc1_data  (ch3_phy_wd_pc1_data),
    .dn_req_pc0_valid (dn_req_valid[3][0]),
    .dn_req_pc0_write (dn_req_write[3][0]),
    .dn_req_pc0_bank  (dn_req_bank[3][0]),
    .dn_req_pc0_row   (dn_req_row[3][0]),
    .dn_req_pc0_col   (dn_req_col[3][0]),
    .dn_req_pc0_class (dn_req_class[3][0]),
    .dn_req_pc0_tag   (dn_req_tag[3][0]),
    .dn_req_pc1_valid (dn_req_valid[3][1]),
    .dn_req_pc1_write (dn_req_write[3][1]),
    .dn_req_pc1_bank  (dn_req_bank[3][1]),
    .dn_req_pc1_row   (dn_req_row[3][1]),
    .dn_req_pc1_col   (dn_req_col[3][1]),
    .dn_req_pc1_class (dn_req_class[3][1]),
    .dn_req_pc1_tag   (dn_req_tag[3][1]),
    .dn_wd_valid      (dn_wd_valid[3]),
    .dn_wd_data       (dn_wd_data[3]),
    .dn_tbl_valid     (dn_tbl_valid[3]),
    .dn_tbl_row       (dn_tbl_row[3]),
    .dn_tbl_kind      (dn_tbl_kind[3]),
    .dn_tbl_pc        (dn_tbl_pc[3]),
    .dn_tbl_check     (dn_tbl_check[3]),
    .dn_tbl_copy      (dn_tbl_copy[3]),
    .up_rd_valid      (up_rd_valid[3]),
    .up_rd_last       (up_rd_last[3]),
    .up_rd_err        (up_rd_err[3]),
    .up_rd_class      (up_rd_class[3]),
    .up_rd_tag        (up_rd_tag[3]),
    .up_rd_data       (up_rd_data[3]),
    .up_fetch_valid   (up_fetch_valid[3]),
    .up_fetch_class   (up_fetch_class[3]),
    .up_fetch_tag     (up_fetch_tag[3]),
    .up_ack_valid     (up_ack_valid[3]),
    .up_ack_class     (up_ack_class[3]),
    .up_ack_tag       (up_ack_tag[3]),
    .up_credit_pc0    (up_credit[3][0]),
    .up_credit_pc1    (up_credit[3][1]),
    .up_tbl_valid     (up_tbl_valid[3]),
    .up_tbl_kind      (up_tbl_kind[3]),
    .up_tbl_pc        (up_tbl_pc[3]),
    .channel_odd      (1'b1)
  );

  hbmc_channel u_ch4 (
    .ck_core          (ck_core),
    .core_rst_n       (partition_rst_n[4]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[4]),
    .scan_out         (scan_chain[5]),
    .rck_pc0_dw0      (ch4_rck_pc0_dw0),
    .rck_pc0_dw1      (ch4_rck_pc0_dw1),
    .rck_pc1_dw0      (ch4_rck_pc1_dw0),
    .rck_pc1_dw1      (ch4_rck_pc1_dw1),
    .rck_rst_n        (ch4_rck_rst_n),
    .rd_pc0_dw0_valid (ch4_rd_pc0_dw0_valid),
    .rd_pc0_dw0_data  (ch4_rd_pc0_dw0_data),
    .rd_pc0_dw1_valid (ch4_rd_pc0_dw1_valid),
    .rd_pc0_dw1_data  (ch4_rd_pc0_dw1_data),
    .rd_pc1_dw0_valid (ch4_rd_pc1_dw0_valid),
    .rd_pc1_dw0_data  (ch4_rd_pc1_dw0_data),
    .rd_pc1_dw1_valid (ch4_rd_pc1_dw1_valid),
    .rd_pc1_dw1_data  (ch4_rd_pc1_dw1_data),
    .phy_row_valid    (ch4_phy_row_valid),
    .phy_row_pc       (ch4_phy_row_pc),
    .phy_row_cmd      (ch4_phy_row_cmd),
    .phy_row_bank     (ch4_phy_row_bank),
    .phy_row_addr     (ch4_phy_row_addr),
    .phy_col_valid    (ch4_phy_col_valid),
    .phy_col_pc       (ch4_phy_col_pc),
    .phy_col_write    (ch4_phy_col_write),
    .phy_col_bank     (ch4_phy_col_bank),
    .phy_col_addr     (ch4_phy_col_addr),
    .phy_wd_pc0_valid (ch4_phy_wd_pc0_valid),
    .phy_wd_pc0_data  (ch4_phy_wd_pc0_data),
    .phy_wd_pc1_valid (ch4_phy_wd_pc1_valid),
    .phy_wd_pc1_data  (ch4_phy_wd_pc1_data),
    .dn_req_pc0_valid (dn_req_valid[4][0]),
    .dn_req_pc0_write (dn_req_write[4][0]),
    .dn_req_pc0_bank  (dn_req_bank[4][0]),
    .dn_req_pc0_row   (dn_req_row[4][0]),
    .dn_req_pc0_col   (dn_req_col[4][0]),
    .dn_req_pc0_class (dn_req_class[4][0]),
    .dn_req_pc0_tag   (dn_req_tag[4][0]),
    .dn_req_pc1_valid (dn_req_valid[4][1]),
    .dn_req_pc1_write (dn_req_write[4][1]),
    .dn_req_pc1_bank  (dn_req_bank[4][1]),
    .dn_req_pc1_row   (dn_req_row[4][1]),
    .dn_req_pc1_col   (dn_req_col[4][1]),
    .dn_req_pc1_class (dn_req_class[4][1]),
    .dn_req_pc1_tag   (dn_req_tag[4][1]),
    .dn_wd_valid      (dn_wd_valid[4]),
    .dn_wd_data       (dn_wd_data[4]),
    .dn_tbl_valid     (dn_tbl_valid[4]),
    .dn_tbl_row       (dn_tbl_row[4]),
    .dn_tbl_kind      (dn_tbl_kind[4]),
    .dn_tbl_pc        (dn_tbl_pc[4]),
    .dn_tbl_check     (dn_tbl_check[4]),
    .dn_tbl_copy      (dn_tbl_copy[4]),
    .up_rd_valid      (up_rd_valid[4]),
    .up_rd_last       (up_rd_last[4]),
    .up_rd_err        (up_rd_err[4]),
    .up_rd_class      (up_rd_class[4]),
    .up_rd_tag        (up_rd_tag[4]),
    .up_rd_data       (up_rd_data[4]),
    .up_fetch_valid   (up_fetch_valid[4]),
    .up_fetch_class   (up_fetch_class[4]),
    .up_fetch_tag     (up_fetch_tag[4]),
    .up_ack_valid     (up_ack_valid[4]),
    .up_ack_class     (up_ack_class[4]),
    .up_ack_tag       (up_ack_tag[4]),
    .up_credit_pc0    (up_credit[4][0]),
    .up_credit_pc1    (up_credit[4][1]),
    .up_tbl_valid     (up_tbl_valid[4]),
    .up_tbl_kind      (up_tbl_kind[4]),
    .up_tbl_pc        (up_tbl_pc[4]),
    .channel_odd      (1'b0)
  );

  hbmc_channel u_ch5 (
    .ck_core          (ck_core),
    .core_rst_n       (partition_rst_n[5]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[5]),
    .scan_out         (scan_chain[6]),
    .rck_pc0_dw0      (ch5_rck_pc0_dw0),
    .rck_pc0_dw1      (ch5_rck_pc0_dw1),
    .rck_pc1_dw0      (ch5_rck_pc1_dw0),
    .rck_pc1_dw1      (ch5_rck_pc1_dw1),
    .rck_rst_n        (ch5_rck_rst_n),
    .rd_pc0_dw0_valid (ch5_rd_pc0_dw0_valid),
    .rd_pc0_dw0_data  (ch5_rd_pc0_dw0_data),
    .rd_pc0_dw1_valid (ch5_rd_pc0_dw1_valid),
    .rd_pc0_dw1_data  (ch5_rd_pc0_dw1_data),
    .rd_pc1_dw0_valid (ch5_rd_pc1_dw0_valid),
    .rd_pc1_dw0_data  (ch5_rd_pc1_dw0_data),
    .rd_pc1_dw1_valid (ch5_rd_pc1_dw1_valid),
    .rd_pc1_dw1_data  (ch5_rd_pc1_dw1_data),
    .phy_row_valid    (ch5_phy_row_valid),
    .phy_row_pc       (ch5_phy_row_pc),
    .phy_row_cmd      (ch5_phy_row_cmd),
    .phy_row_bank     (ch5_phy_row_bank),
    .phy_row_addr     (ch5_phy_row_addr),
    .phy_col_valid    (ch5_phy_col_valid),
    .phy_col_pc       (ch5_phy_col_pc),
    .phy_col_write    (ch5_phy_col_write),
    .phy_col_bank     (ch5_phy_col_bank),
    .phy_col_addr     (ch5_phy_col_addr),
    .phy_wd_pc0_valid (ch5_phy_wd_pc0_valid),
    .phy_wd_pc0_data  (ch5_phy_wd_pc0_data),
    .phy_wd_pc1_valid (ch5_phy_wd_pc1_valid),
    .phy_wd_pc1_data  (ch5_phy_wd_pc1_data),
    .dn_req_pc0_valid (dn_req_valid[5][0]),
    .dn_req_pc0_write (dn_req_write[5][0]),
    .dn_req_pc0_bank  (dn_req_bank[5][0]),
    .dn_req_pc0_row   (dn_req_row[5][0]),
    .dn_req_pc0_col   (dn_req_col[5][0]),
    .dn_req_pc0_class (dn_req_class[5][0]),
    .dn_req_pc0_tag   (dn_req_tag[5][0]),
    .dn_req_pc1_valid (dn_req_valid[5][1]),
    .dn_req_pc1_write (dn_req_write[5][1]),
    .dn_req_pc1_bank  (dn_req_bank[5][1]),
    .dn_req_pc1_row   (dn_req_row[5][1]),
    .dn_req_pc1_col   (dn_req_col[5][1]),
    .dn_req_pc1_class (dn_req_class[5][1]),
    .dn_req_pc1_tag   (dn_req_tag[5][1]),
    .dn_wd_valid      (dn_wd_valid[5]),
    .dn_wd_data       (dn_wd_data[5]),
    .dn_tbl_valid     (dn_tbl_valid[5]),
    .dn_tbl_row       (dn_tbl_row[5]),
    .dn_tbl_kind      (dn_tbl_kind[5]),
    .dn_tbl_pc        (dn_tbl_pc[5]),
    .dn_tbl_check     (dn_tbl_check[5]),
    .dn_tbl_copy      (dn_tbl_copy[5]),
    .up_rd_valid      (up_rd_valid[5]),
    .up_rd_last       (up_rd_last[5]),
    .up_rd_err        (up_rd_err[5]),
    .up_rd_class      (up_rd_class[5]),
    .up_rd_tag        (up_rd_tag[5]),
    .up_rd_data       (up_rd_data[5]),
    .up_fetch_valid   (up_fetch_valid[5]),
    .up_fetch_class   (up_fetch_class[5]),
    .up_fetch_tag     (up_fetch_tag[5]),
    .up_ack_valid     (up_ack_valid[5]),
    .up_ack_class     (up_ack_class[5]),
    .up_ack_tag       (up_ack_tag[5]),
    .up_credit_pc0    (up_credit[5][0]),
    .up_credit_pc1    (up_credit[5][1]),
    .up_tbl_valid     (up_tbl_valid[5]),
    .up_tbl_kind      (up_tbl_kind[5]),
    .up_tbl_pc        (up_tbl_pc[5]),
    .channel_odd      (1'b1)
  );

  hbmc_channel u_ch6 (
    .ck_core          (ck_core),
    .core_rst_n       (partition_rst_n[6]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[6]),
    .scan_out         (scan_chain[7]),
    .rck_pc0_dw0      (ch6_rck_pc0_dw0),
    .rck_pc0_dw1      (ch6_rck_pc0_dw1),
    .rck_pc1_dw0      (ch6_rck_pc1_dw0),
    .rck_pc1_dw1      (ch6_rck_pc1_dw1),
    .rck_rst_n        (ch6_rck_rst_n),
    .rd_pc0_dw0_valid (ch6_rd_pc0_dw0_valid),
    .rd_pc0_dw0_data  (ch6_rd_pc0_dw0_data),
    .rd_pc0_dw1_valid (ch6_rd_pc0_dw1_valid),
    .rd_pc0_dw1_data  (ch6_rd_pc0_dw1_data),
    .rd_pc1_dw0_valid (ch6_rd_pc1_dw0_valid),
    .rd_pc1_dw0_data  (ch6_rd_pc1_dw0_data),
    .rd_pc1_dw1_valid (ch6_rd_pc1_dw1_valid),
    .rd_pc1_dw1_data  (ch6_rd_pc1_dw1_data),
    .phy_row_valid    (ch6_phy_row_valid),
    .phy_row_pc       (ch6_phy_row_pc),
    .phy_row_cmd      (ch6_phy_row_cmd),
    .phy_row_bank     (ch6_phy_row_bank),
    .phy_row_addr     (ch6_phy_row_addr),
    .phy_col_valid    (ch6_phy_col_valid),
    .phy_col_pc       (ch6_phy_col_pc),
    .phy_col_write    (ch6_phy_col_write),
    .phy_col_bank     (ch6_phy_col_bank),
    .phy_col_addr     (ch6_phy_col_addr),
    .phy_wd_pc0_valid (ch6_phy_wd_pc0_valid),
    .phy_wd_pc0_data  (ch6_phy_wd_pc0_data),
    .phy_wd_pc1_valid (ch6_phy_wd_pc1_valid),
    .phy_wd_pc1_data  (ch6_phy_wd_pc1_data),
    .dn_req_pc0_valid (dn_req_valid[6][0]),
    .dn_req_pc0_write (dn_req_write[6][0]),
    .dn_req_pc0_bank  (dn_req_bank[6][0]),
    .dn_req_pc0_row   (dn_req_row[6][0]),
    .dn_req_pc0_col   (dn_req_col[6][0]),
    .dn_req_pc0_class (dn_req_class[6][0]),
    .dn_req_pc0_tag   (dn_req_tag[6][0]),
    .dn_req_pc1_valid (dn_req_valid[6][1]),
    .dn_req_pc1_write (dn_req_write[6][1]),
    .dn_req_pc1_bank  (dn_req_bank[6][1]),
    .dn_req_pc1_row   (dn_req_row[6][1]),
    .dn_req_pc1_col   (dn_req_col[6][1]),
    .dn_req_pc1_class (dn_req_class[6][1]),
    .dn_req_pc1_tag   (dn_req_tag[6][1]),
    .dn_wd_valid      (dn_wd_valid[6]),
    .dn_wd_data       (dn_wd_data[6]),
    .dn_tbl_valid     (dn_tbl_valid[6]),
    .dn_tbl_row       (dn_tbl_row[6]),
    .dn_tbl_kind      (dn_tbl_kind[6]),
    .dn_tbl_pc        (dn_tbl_pc[6]),
    .dn_tbl_check     (dn_tbl_check[6]),
    .dn_tbl_copy      (dn_tbl_copy[6]),
    .up_rd_valid      (up_rd_valid[6]),
    .up_rd_last       (up_rd_last[6]),
    .up_rd_err        (up_rd_err[6]),
    .up_rd_class      (up_rd_class[6]),
    .up_rd_tag        (up_rd_tag[6]),
    .up_rd_data       (up_rd_data[6]),
    .up_fetch_valid   (up_fetch_valid[6]),
    .up_fetch_class   (up_fetch_class[6]),
    .up_fetch_tag     (up_fetch_tag[6]),
    .up_ack_valid     (up_ack_valid[6]),
    .up_ack_class     (up_ack_class[6]),
    .up_ack_tag       (up_ack_tag[6]),
    .up_credit_pc0    (up_credit[6][0]),
    .up_credit_pc1    (up_credit[6][1]),
    .up_tbl_valid     (up_tbl_valid[6]),
    .up_tbl_kind      (up_tbl_kind[6]),
    .up_tbl_pc        (up_tbl_pc[6]),
    .channel_odd      (1'b0)
  );

  hbmc_channel u_ch7 (
    .ck_core          (ck_core),
    .core_rst_n       (partition_rst_n[7]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[7]),
    .scan_out         (scan_chain[8]),
    .rck_pc0_dw0      (ch7_rck_pc0_dw0),
    .rck_pc0_dw1      (ch7_rck_pc0_dw1),
    .rck_pc1_dw0      (ch7_rck_pc1_dw0),
    .rck_pc1_dw1      (ch7_rck_pc1_dw1),
    .rck_rst_n        (ch7_rck_rst_n),
    .rd_pc0_dw0_valid (ch7_rd_pc0_dw0_valid),
    .rd_pc0_dw0_data  (ch7_rd_pc0_dw0_data),
    .rd_pc0_dw1_valid (ch7_rd_pc0_dw1_valid),
    .rd_pc0_dw1_data  (ch7_rd_pc0_dw1_data),
    .rd_pc1_dw0_valid (ch7_rd_pc1_dw0_valid),
    .rd_pc1_dw0_data  (ch7_rd_pc1_dw0_data),
    .rd_pc1_dw1_valid (ch7_rd_pc1_dw1_valid),
    .rd_pc1_dw1_data  (ch7_rd_pc1_dw1_data),
    .phy_row_valid    (ch7_phy_row_valid),
    .phy_row_pc       (ch7_phy_row_pc),
    .phy_row_cmd      (ch7_phy_row_cmd),
    .phy_row_bank     (ch7_phy_row_bank),
    .phy_row_addr     (ch7_phy_row_addr),
    .phy_col_valid    (ch7_phy_col_valid),
    .phy_col_pc       (ch7_phy_col_pc),
    .phy_col_write    (ch7_phy_col_write),
    .phy_col_bank     (ch7_phy_col_bank),
    .phy_col_addr     (ch7_phy_col_addr),
    .phy_wd_pc0_valid (ch7_phy_wd_pc0_valid),
    .phy_wd_pc0_data  (ch7_phy_wd_pc0_data),
    .phy_wd_pc1_valid (ch7_phy_wd_pc1_valid),
    .phy_wd_pc1_data  (ch7_phy_wd_pc1_data),
    .dn_req_pc0_valid (dn_req_valid[7][0]),
    .dn_req_pc0_write (dn_req_write[7][0]),
    .dn_req_pc0_bank  (dn_req_bank[7][0]),
    .dn_req_pc0_row   (dn_req_row[7][0]),
    .dn_req_pc0_col   (dn_req_col[7][0]),
    .dn_req_pc0_class (dn_req_class[7][0]),
    .dn_req_pc0_tag   (dn_req_tag[7][0]),
    .dn_req_pc1_valid (dn_req_valid[7][1]),
    .dn_req_pc1_write (dn_req_write[7][1]),
    .dn_req_pc1_bank  (dn_req_bank[7][1]),
    .dn_req_pc1_row   (dn_req_row[7][1]),
    .dn_req_pc1_col   (dn_req_col[7][1]),
    .dn_req_pc1_class (dn_req_class[7][1]),
    .dn_req_pc1_tag   (dn_req_tag[7][1]),
    .dn_wd_valid      (dn_wd_valid[7]),
    .dn_wd_data       (dn_wd_data[7]),
    .dn_tbl_valid     (dn_tbl_valid[7]),
    .dn_tbl_row       (dn_tbl_row[7]),
    .dn_tbl_kind      (dn_tbl_kind[7]),
    .dn_tbl_pc        (dn_tbl_pc[7]),
    .dn_tbl_check     (dn_tbl_check[7]),
    .dn_tbl_copy      (dn_tbl_copy[7]),
    .up_rd_valid      (up_rd_valid[7]),
    .up_rd_last       (up_rd_last[7]),
    .up_rd_err        (up_rd_err[7]),
    .up_rd_class      (up_rd_class[7]),
    .up_rd_tag        (up_rd_tag[7]),
    .up_rd_data       (up_rd_data[7]),
    .up_fetch_valid   (up_fetch_valid[7]),
    .up_fetch_class   (up_fetch_class[7]),
    .up_fetch_tag     (up_fetch_tag[7]),
    .up_ack_valid     (up_ack_valid[7]),
    .up_ack_class     (up_ack_class[7]),
    .up_ack_tag       (up_ack_tag[7]),
    .up_credit_pc0    (up_credit[7][0]),
    .up_credit_pc1    (up_credit[7][1]),
    .up_tbl_valid     (up_tbl_valid[7]),
    .up_tbl_kind      (up_tbl_kind[7]),
    .up_tbl_pc        (up_tbl_pc[7]),
    .channel_odd      (1'b1)
  );

  // class port pins
  assign req_valid[0] = cl0_req_valid;
  assign req_write[0] = cl0_req_write;
  assign req_cfg[0] = cl0_req_cfg;
  assign req_addr[0] = cl0_req_addr;
  assign req_wdata[0] = cl0_req_wdata;
  assign req_id[0] = cl0_req_id;
  assign rsp_ready[0] = cl0_rsp_ready;
  assign cl0_req_ready = req_ready[0];
  assign cl0_rsp_valid = rsp_valid[0];
  assign cl0_rsp_write = rsp_write[0];
  assign cl0_rsp_err = rsp_err[0];
  assign cl0_rsp_rdata = rsp_rdata[0];
  assign cl0_rsp_id = rsp_id[0];

  assign req_valid[1] = cl1_req_valid;
  assign req_write[1] = cl1_req_write;
  assign req_cfg[1] = cl1_req_cfg;
  assign req_addr[1] = cl1_req_addr;
  assign req_wdata[1] = cl1_req_wdata;
  assign req_id[1] = cl1_req_id;
  assign rsp_ready[1] = cl1_rsp_ready;
  assign cl1_req_ready = req_ready[1];
  assign cl1_rsp_valid = rsp_valid[1];
  assign cl1_rsp_write = rsp_write[1];
  assign cl1_rsp_err = rsp_err[1];
  assign cl1_rsp_rdata = rsp_rdata[1];
  assign cl1_rsp_id = rsp_id[1];

  assign req_valid[2] = cl2_req_valid;
  assign req_write[2] = cl2_req_write;
  assign req_cfg[2] = cl2_req_cfg;
  assign req_addr[2] = cl2_req_addr;
  assign req_wdata[2] = cl2_req_wdata;
  assign req_id[2] = cl2_req_id;
  assign rsp_ready[2] = cl2_rsp_ready;
  assign cl2_req_ready = req_ready[2];
  assign cl2_rsp_valid = rsp_valid[2];
  assign cl2_rsp_write = rsp_write[2];
  assign cl2_rsp_err = rsp_err[2];
  assign cl2_rsp_rdata = rsp_rdata[2];
  assign cl2_rsp_id = rsp_id[2];

  assign req_valid[3] = cl3_req_valid;
  assign req_write[3] = cl3_req_write;
  assign req_cfg[3] = cl3_req_cfg;
  assign req_addr[3] = cl3_req_addr;
  assign req_wdata[3] = cl3_req_wdata;
  assign req_id[3] = cl3_req_id;
  assign rsp_ready[3] = cl3_rsp_ready;
  assign cl3_req_ready = req_ready[3];
  assign cl3_rsp_valid = rsp_valid[3];
  assign cl3_rsp_write = rsp_write[3];
  assign cl3_rsp_err = rsp_err[3];
  assign cl3_rsp_rdata = rsp_rdata[3];
  assign cl3_rsp_id = rsp_id[3];

endmodule
