// Self-checking top-level testbench of Chalet-HBMC
`timescale 1ns/1ps

module chalet_hbmc_tb;

  import hbmc_pkg::*;
  import hbmc_ref_model::*;
  import hbmc_tb_pkg::*;

  // clocks, resets, test pins
  logic ck_core = 0;
  logic rst_n = 0;
  logic scan_clk = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic rck_rst_n [NUM_CHANNELS];

  // class ports
  logic req_valid [NUM_CLASSES];
  logic req_ready [NUM_CLASSES];
  logic req_write [NUM_CLASSES];
  logic req_cfg [NUM_CLASSES];
  logic [26:0] req_addr [NUM_CLASSES];
  logic [255:0] req_wdata [NUM_CLASSES];
  logic [7:0] req_id [NUM_CLASSES];
  logic rsp_valid [NUM_CLASSES];
  logic rsp_ready [NUM_CLASSES];
  logic rsp_write [NUM_CLASSES];
  logic rsp_err [NUM_CLASSES];
  logic [255:0] rsp_rdata [NUM_CLASSES];
  logic [7:0] rsp_id [NUM_CLASSES];

  // PHY buses
  logic row_valid [NUM_CHANNELS];
  logic row_pc [NUM_CHANNELS];
  logic [1:0] row_cmd [NUM_CHANNELS];
  logic [3:0] row_bank [NUM_CHANNELS];
  logic [13:0] row_addr [NUM_CHANNELS];
  logic col_valid [NUM_CHANNELS];
  logic col_pc [NUM_CHANNELS];
  logic col_write [NUM_CHANNELS];
  logic [3:0] col_bank [NUM_CHANNELS];
  logic [4:0] col_addr [NUM_CHANNELS];
  logic wd_valid [NUM_CHANNELS][NUM_PCS];
  logic [127:0] wd_data [NUM_CHANNELS][NUM_PCS];
  logic rck [NUM_CHANNELS][NUM_PCS][NUM_DWORDS];
  logic rd_valid [NUM_CHANNELS][NUM_PCS][NUM_DWORDS];
  logic [63:0] rd_data [NUM_CHANNELS][NUM_PCS][NUM_DWORDS];

  string test_name;
  int seed;
  longint cycle_limit;

  chalet_hbmc dut (
    .ck_core(ck_core), .rst_n(rst_n), .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out),
    .cl0_req_valid(req_valid[0]), .cl0_req_ready(req_ready[0]), .cl0_req_write(req_write[0]), .cl0_req_cfg(req_cfg[0]),
    .cl0_req_addr(req_addr[0]), .cl0_req_wdata(req_wdata[0]), .cl0_req_id(req_id[0]),
    .cl0_rsp_valid(rsp_valid[0]), .cl0_rsp_ready(rsp_ready[0]), .cl0_rsp_write(rsp_write[0]), .cl0_rsp_err(rsp_err[0]),
    .cl0_rsp_rdata(rsp_rdata[0]), .cl0_rsp_id(rsp_id[0]),
    .cl1_req_valid(req_valid[1]), .cl1_req_ready(req_ready[1]), .cl1_req_write(req_write[1]), .cl1_req_cfg(req_cfg[1]),
    .cl1_req_addr(req_addr[1]), .cl1_req_wdata(req_wdata[1]), .cl1_req_id(req_id[1]),
    .cl1_rsp_valid(rsp_valid[1]), .cl1_rsp_ready(rsp_ready[1]), .cl1_rsp_write(rsp_write[1]), .cl1_rsp_err(rsp_err[1]),
    .cl1_rsp_rdata(rsp_rdata[1]), .cl1_rsp_id(rsp_id[1]),
    .cl2_req_valid(req_valid[2]), .cl2_req_ready(req_ready[2]), .cl2_req_write(req_write[2]), .cl2_req_cfg(req_cfg[2]),
    .cl2_req_addr(req_addr[2]), .cl2_req_wdata(req_wdata[2]), .cl2_req_id(req_id[2]),
    .cl2_rsp_valid(rsp_valid[2]), .cl2_rsp_ready(rsp_ready[2]), .cl2_rsp_write(rsp_write[2]), .cl2_rsp_err(rsp_err[2]),
    .cl2_rsp_rdata(rsp_rdata[2]), .cl2_rsp_id(rsp_id[2]),
    .cl3_req_valid(req_valid[3]), .cl3_req_ready(req_ready[3]), .cl3_req_write(req_write[3]), .cl3_req_cfg(req_cfg[3]),
    .cl3_req_addr(req_addr[3]), .cl3_req_wdata(req_wdata[3]), .cl3_req_id(req_id[3]),
    .cl3_rsp_valid(rsp_valid[3]), .cl3_rsp_ready(rsp_ready[3]), .cl3_rsp_write(rsp_write[3]), .cl3_rsp_err(rsp_err[3]),
    .cl3_rsp_rdata(rsp_rdata[3]), .cl3_rsp_id(rsp_id[3]),
    .ch0_phy_row_valid(row_valid[0]), .ch0_phy_row_pc(row_pc[0]), .ch0_phy_row_cmd(row_cmd[0]),
    .ch0_phy_row_bank(row_bank[0]), .ch0_phy_row_addr(row_addr[0]),
    .ch0_phy_col_valid(col_valid[0]), .ch0_phy_col_pc(col_pc[0]), .ch0_phy_col_write(col_write[0]),
    .ch0_phy_col_bank(col_bank[0]), .ch0_phy_col_addr(col_addr[0]),
    .ch0_phy_wd_pc0_valid(wd_valid[0][0]), .ch0_phy_wd_pc0_data(wd_data[0][0]),
    .ch0_phy_wd_pc1_valid(wd_valid[0][1]), .ch0_phy_wd_pc1_data(wd_data[0][1]),
    .ch0_rck_pc0_dw0(rck[0][0][0]), .ch0_rd_pc0_dw0_valid(rd_valid[0][0][0]), .ch0_rd_pc0_dw0_data(rd_data[0][0][0]),
    .ch0_rck_pc0_dw1(rck[0][0][1]), .ch0_rd_pc0_dw1_valid(rd_valid[0][0][1]), .ch0_rd_pc0_dw1_data(rd_data[0][0][1]),
    .ch0_rck_pc1_dw0(rck[0][1][0]), .ch0_rd_pc1_dw0_valid(rd_valid[0][1][0]), .ch0_rd_pc1_dw0_data(rd_data[0][1][0]),
    .ch0_rck_pc1_dw1(rck[0][1][1]), .ch0_rd_pc1_dw1_valid(rd_valid[0][1][1]), .ch0_rd_pc1_dw1_data(rd_data[0][1][1]),
    .ch0_rck_rst_n(rck_rst_n[0]),
    .ch1_phy_row_valid(row_valid[1]), .ch1_phy_row_pc(row_pc[1]), .ch1_phy_row_cmd(row_cmd[1]),
    .ch1_phy_row_bank(row_bank[1]), .ch1_phy_row_addr(row_addr[1]),
    .ch1_phy_col_valid(col_valid[1]), .ch1_phy_col_pc(col_pc[1]), .ch1_phy_col_write(col_write[1]),
    .ch1_phy_col_bank(col_bank[1]), .ch1_phy_col_addr(col_addr[1]),
    .ch1_phy_wd_pc0_valid(wd_valid[1][0]), .ch1_phy_wd_pc0_data(wd_data[1][0]),
    .ch1_phy_wd_pc1_valid(wd_valid[1][1]), .ch1_phy_wd_pc1_data(wd_data[1][1]),
    .ch1_rck_pc0_dw0(rck[1][0][0]), .ch1_rd_pc0_dw0_valid(rd_valid[1][0][0]), .ch1_rd_pc0_dw0_data(rd_data[1][0][0]),
    .ch1_rck_pc0_dw1(rck[1][0][1]), .ch1_rd_pc0_dw1_valid(rd_valid[1][0][1]), .ch1_rd_pc0_dw1_data(rd_data[1][0][1]),
    .ch1_rck_pc1_dw0(rck[1][1][0]), .ch1_rd_pc1_dw0_valid(rd_valid[1][1][0]), .ch1_rd_pc1_dw0_data(rd_data[1][1][0]),
    .ch1_rck_pc1_dw1(rck[1][1][1]), .ch1_rd_pc1_dw1_valid(rd_valid[1][1][1]), .ch1_rd_pc1_dw1_data(rd_data[1][1][1]),
    .ch1_rck_rst_n(rck_rst_n[1]),
    .ch2_phy_row_valid(row_valid[2]), .ch2_phy_row_pc(row_pc[2]), .ch2_phy_row_cmd(row_cmd[2]),
    .ch2_phy_row_bank(row_bank[2]), .ch2_phy_row_addr(row_addr[2]),
    .ch2_phy_col_valid(col_valid[2]), .ch2_phy_col_pc(col_pc[2]), .ch2_phy_col_write(col_write[2]),
    .ch2_phy_col_bank(col_bank[2]), .ch2_phy_col_addr(col_addr[2]),
    .ch2_phy_wd_pc0_valid(wd_valid[2][0]), .ch2_phy_wd_pc0_data(wd_data[2][0]),
    .ch2_phy_wd_pc1_valid(wd_valid[2][1]), .ch2_phy_wd_pc1_data(wd_data[2][1]),
    .ch2_rck_pc0_dw0(rck[2][0][0]), .ch2_rd_pc0_dw0_valid(rd_valid[2][0][0]), .ch2_rd_pc0_dw0_data(rd_data[2][0][0]),
    .ch2_rck_pc0_dw1(rck[2][0][1]), .ch2_rd_pc0_dw1_valid(rd_valid[2][0][1]), .ch2_rd_pc0_dw1_data(rd_data[2][0][1]),
    .ch2_rck_pc1_dw0(rck[2][1][0]), .ch2_rd_pc1_dw0_valid(rd_valid[2][1][0]), .ch2_rd_pc1_dw0_data(rd_data[2][1][0]),
    .ch2_rck_pc1_dw1(rck[2][1][1]), .ch2_rd_pc1_dw1_valid(rd_valid[2][1][1]), .ch2_rd_pc1_dw1_data(rd_data[2][1][1]),
    .ch2_rck_rst_n(rck_rst_n[2]),
    .ch3_phy_row_valid(row_valid[3]), .ch3_phy_row_pc(row_pc[3]), .ch3_phy_row_cmd(row_cmd[3]),
    .ch3_phy_row_bank(row_bank[3]), .ch3_phy_row_addr(row_addr[3]),
    .ch3_phy_col_valid(col_valid[3]), .ch3_phy_col_pc(col_pc[3]), .ch3_phy_col_write(col_write[3]),
    .ch3_phy_col_bank(col_bank[3]), .ch3_phy_col_addr(col_addr[3]),
    .ch3_phy_wd_pc0_valid(wd_valid[3][0]), .ch3_phy_wd_pc0_data(wd_data[3][0]),
    .ch3_phy_wd_pc1_valid(wd_valid[3][1]), .ch3_phy_wd_pc1_data(wd_data[3][1]),
    .ch3_rck_pc0_dw0(rck[3][0][0]), .ch3_rd_pc0_dw0_valid(rd_valid[3][0][0]), .ch3_rd_pc0_dw0_data(rd_data[3][0][0]),
    .ch3_rck_pc0_dw1(rck[3][0][1]), .ch3_rd_pc0_dw1_valid(rd_valid[3][0][1]), .ch3_rd_pc0_dw1_data(rd_data[3][0][1]),
    .ch3_rck_pc1_dw0(rck[3][1][0]), .ch3_rd_pc1_dw0_valid(rd_valid[3][1][0]), .ch3_rd_pc1_dw0_data(rd_data[3][1][0]),
    .ch3_rck_pc1_dw1(rck[3][1][1]), .ch3_rd_pc1_dw1_valid(rd_valid[3][1][1]), .ch3_rd_pc1_dw1_data(rd_data[3][1][1]),
    .ch3_rck_rst_n(rck_rst_n[3]),
    .ch4_phy_row_valid(row_valid[4]), .ch4_phy_row_pc(row_pc[4]), .ch4_phy_row_cmd(row_cmd[4]),
    .ch4_phy_row_bank(row_bank[4]), .ch4_phy_row_addr(row_addr[4]),
    .ch4_phy_col_valid(col_valid[4]), .ch4_phy_col_pc(col_pc[4]), .ch4_phy_col_write(col_write[4]),
    .ch4_phy_col_bank(col_bank[4]), .ch4_phy_col_addr(col_addr[4]),
    .ch4_phy_wd_pc0_valid(wd_valid[4][0]), .ch4_phy_wd_pc0_data(wd_data[4][0]),
    .ch4_phy_wd_pc1_valid(wd_valid[4][1]), .ch4_phy_wd_pc1_data(wd_data[4][1]),
    .ch4_rck_pc0_dw0(rck[4][0][0]), .ch4_rd_pc0_dw0_valid(rd_valid[4][0][0]), .ch4_rd_pc0_dw0_data(rd_data[4][0][0]),
    .ch4_rck_pc0_dw1(rck[4][0][1]), .ch4_rd_pc0_dw1_valid(rd_valid[4][0][1]), .ch4_rd_pc0_dw1_data(rd_data[4][0][1]),
    .ch4_rck_pc1_dw0(rck[4][1][0]), .ch4_rd_pc1_dw0_valid(rd_valid[4][1][0]), .ch4_rd_pc1_dw0_data(rd_data[4][1][0]),
    .ch4_rck_pc1_dw1(rck[4][1][1]), .ch4_rd_pc1_dw1_valid(rd_valid[4][1][1]), .ch4_rd_pc1_dw1_data(rd_data[4][1][1]),
    .ch4_rck_rst_n(rck_rst_n[4]),
    .ch5_phy_row_valid(row_valid[5]), .ch5_phy_row_pc(row_pc[5]), .ch5_phy_row_cmd(row_cmd[5]),
    .ch5_phy_row_bank(row_bank[5]), .ch5_phy_row_addr(row_addr[5]),
    .ch5_phy_col_valid(col_valid[5]), .ch5_phy_col_pc(col_pc[5]), .ch5_phy_col_write(col_write[5]),
    .ch5_phy_col_bank(col_bank[5]), .ch5_phy_col_addr(col_addr[5]),
    .ch5_phy_wd_pc0_valid(wd_valid[5][0]), .ch5_phy_wd_pc0_data(wd_data[5][0]),
    .ch5_phy_wd_pc1_valid(wd_valid[5][1]), .ch5_phy_wd_pc1_data(wd_data[5][1]),
    .ch5_rck_pc0_dw0(rck[5][0][0]), .ch5_rd_pc0_dw0_valid(rd_valid[5][0][0]), .ch5_rd_pc0_dw0_data(rd_data[5][0][0]),
    .ch5_rck_pc0_dw1(rck[5][0][1]), .ch5_rd_pc0_dw1_valid(rd_valid[5][0][1]), .ch5_rd_pc0_dw1_data(rd_data[5][0][1]),
    .ch5_rck_pc1_dw0(rck[5][1][0]), .ch5_rd_pc1_dw0_valid(rd_valid[5][1][0]), .ch5_rd_pc1_dw0_data(rd_data[5][1][0]),
    .ch5_rck_pc1_dw1(rck[5][1][1]), .ch5_rd_pc1_dw1_valid(rd_valid[5][1][1]), .ch5_rd_pc1_dw1_data(rd_data[5][1][1]),
    .ch5_rck_rst_n(rck_rst_n[5]),
    .ch6_phy_row_valid(row_valid[6]), .ch6_phy_row_pc(row_pc[6]), .ch6_phy_row_cmd(row_cmd[6]),
    .ch6_phy_row_bank(row_bank[6]), .ch6_phy_row_addr(row_addr[6]),
    .ch6_phy_col_valid(col_valid[6]), .ch6_phy_col_pc(col_pc[6]), .ch6_phy_col_write(col_write[6]),
    .ch6_phy_col_bank(col_bank[6]), .ch6_phy_col_addr(col_addr[6]),
    .ch6_phy_wd_pc0_valid(wd_valid[6][0]), .ch6_phy_wd_pc0_data(wd_data[6][0]),
    .ch6_phy_wd_pc1_valid(wd_valid[6][1]), .ch6_phy_wd_pc1_data(wd_data[6][1]),
    .ch6_rck_pc0_dw0(rck[6][0][0]), .ch6_rd_pc0_dw0_valid(rd_valid[6][0][0]), .ch6_rd_pc0_dw0_data(rd_data[6][0][0]),
    .ch6_rck_pc0_dw1(rck[6][0][1]), .ch6_rd_pc0_dw1_valid(rd_valid[6][0][1]), .ch6_rd_pc0_dw1_data(rd_data[6][0][1]),
    .ch6_rck_pc1_dw0(rck[6][1][0]), .ch6_rd_pc1_dw0_valid(rd_valid[6][1][0]), .ch6_rd_pc1_dw0_data(rd_data[6][1][0]),
    .ch6_rck_pc1_dw1(rck[6][1][1]), .ch6_rd_pc1_dw1_valid(rd_valid[6][1][1]), .ch6_rd_pc1_dw1_data(rd_data[6][1][1]),
    .ch6_rck_rst_n(rck_rst_n[6]),
    .ch7_phy_row_valid(row_valid[7]), .ch7_phy_row_pc(row_pc[7]), .ch7_phy_row_cmd(row_cmd[7]),
    .ch7_phy_row_bank(row_bank[7]), .ch7_phy_row_addr(row_addr[7]),
    .ch7_phy_col_valid(col_valid[7]), .ch7_phy_col_pc(col_pc[7]), .ch7_phy_col_write(col_write[7]),
    .ch7_phy_col_bank(col_bank[7]), .ch7_phy_col_addr(col_addr[7]),
    .ch7_phy_wd_pc0_valid(wd_valid[7][0]), .ch7_phy_wd_pc0_data(wd_data[7][0]),
    .ch7_phy_wd_pc1_valid(wd_valid[7][1]), .ch7_phy_wd_pc1_data(wd_data[7][1]),
    .ch7_rck_pc0_dw0(rck[7][0][0]), .ch7_rd_pc0_dw0_valid(rd_valid[7][0][0]), .ch7_rd_pc0_dw0_data(rd_data[7][0][0]),
    .ch7_rck_pc0_dw1(rck[7][0][1]), .ch7_rd_pc0_dw1_valid(rd_valid[7][0][1]), .ch7_rd_pc0_dw1_data(rd_data[7][0][1]),
    .ch7_rck_pc1_dw0(rck[7][1][0]), .ch7_rd_pc1_dw0_valid(rd_valid[7][1][0]), .ch7_rd_pc1_dw0_data(rd_data[7][1][0]),
    .ch7_rck_pc1_dw1(rck[7][1][1]), .ch7_rd_pc1_dw1_valid(rd_valid[7][1][1]), .ch7_rd_pc1_dw1_data(rd_data[7][1][1]),
    .ch7_rck_rst_n(rck_rst_n[7])
  );

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_phy
    hbmc_phy_model #(.CHANNEL(n)) u_phy (
      .ck_core(ck_core),
      .rst_n(rst_n),
      .rck_rst_n(rck_rst_n[n]),
      .row_valid(row_valid[n]),
      .row_pc(row_pc[n]),
      .row_cmd(row_cmd[n]),
      .row_bank(row_bank[n]),
      .row_addr(row_addr[n]),
      .col_valid(col_valid[n]),
      .col_pc(col_pc[n]),
      .col_write(col_write[n]),
      .col_bank(col_bank[n]),
      .col_addr(col_addr[n]),
      .wd_valid(wd_valid[n]),
      .wd_data(wd_data[n]),
      .rck(rck[n]),
      .rd_valid(rd_valid[n]),
      .rd_data(rd_data[n])
    );
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    hbmc_class_agent #(.CLASS_ID(c)) u_agent (
      .ck_core(ck_core),
      .rst_n(rst_n),
      .req_valid(req_valid[c]),
      .req_ready(req_ready[c]),
      .req_write(req_write[c]),
      .req_cfg(req_cfg[c]),
      .req_addr(req_addr[c]),
      .req_wdata(req_wdata[c]),
      .req_id(req_id[c]),
      .rsp_valid(rsp_valid[c]),
      .rsp_ready(rsp_ready[c]),
      .rsp_write(rsp_write[c]),
      .rsp_err(rsp_err[c]),
      .rsp_rdata(rsp_rdata[c]),
      .rsp_id(rsp_id[c])
    );
  end

  // core clock and cycle count
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      ck_core = ~ck_core;
    end
  end

  always @(negedge ck_core)
    cycle <= cycle + 1;

  // core reset seen by the reference model
  bit core_reset_low = 1;

  always @(posedge ck_core) begin
    if (!rst_n && !core_reset_low) begin
      core_reset_low = 1;
      model.core_reset();
    end
    if (rst_n && core_reset_low) begin
      core_reset_low = 0;
      for (int p = 0; p < NUM_PC_IDS; p++) begin
        waiting[p].delete();
        queued[p] = 0;
        dispatched_count[p] = 0;
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        in_port[c].delete();
        in_pool[c].delete();
      end
    end
    if (rst_n && !core_reset_low)
      dispatch_step(cycle);
    if (cycle >= window_start && cycle < window_end)
      for (int p = 0; p < NUM_PC_IDS; p++)
        window_queued[p] += waiting[p].size();
  end

  // watchdog
  initial begin
    #1;
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
    finish_test();
  end

  // each pushed request gets a handle, under which its answer is kept
  int last_handle;

  function automatic void push(int class_id, bit write, logic [26:0] addr, logic [255:0] wdata = '0);
    request_t entry;
    entry.write = write;
    entry.cfg = 0;
    entry.addr = addr;
    entry.wdata = write ? wdata : '0;
    entry.handle = 32'(handle_count);
    last_handle = handle_count;
    handle_count++;
    requests[class_id].push_back(entry);
  endfunction

  function automatic void push_packet(int class_id, logic [255:0] word);
    request_t entry;
    entry.write = 1;
    entry.cfg = 1;
    entry.addr = '0;
    entry.wdata = word;
    entry.handle = 32'(handle_count);
    last_handle = handle_count;
    handle_count++;
    requests[class_id].push_back(entry);
  endfunction

  function automatic bit answered_before(int first, int second);
    return answer_seen.exists(first) && (!answer_seen.exists(second) || answered_in[first] < answered_in[second]);
  endfunction

  task automatic wait_answer(int handle, int limit = 3000);
    longint start;
    start = cycle;
    while (!answer_seen.exists(handle) && cycle - start < limit)
      @(posedge ck_core);
    if (!answer_seen.exists(handle))
      fail($sformatf("bench: request %0d not answered within %0d cycles", handle, limit));
  endtask

  // background traffic
  int keep_depth [NUM_CLASSES];
  int read_percent [NUM_CLASSES];
  int address_pool [NUM_CLASSES];

  function automatic logic [26:0] traffic_address(int class_id);
    case (address_pool[class_id])
      1: return address($urandom_range(3), $urandom_range(3), $urandom_range(1), $urandom_range(3));
      2: return address(0, $urandom_range(3), $urandom_range(1), $urandom_range(7));
      3: return address($urandom_range(2), $urandom_range(15), $urandom_range(16383), $urandom_range(31));
      default: return address($urandom_range(3), $urandom_range(15), $urandom_range(16383), $urandom_range(31));
    endcase
  endfunction

  always @(posedge ck_core) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (requests[c].size() < keep_depth[c]) begin
        if ($urandom_range(99) < read_percent[c])
          push(c, 0, traffic_address(c));
        else
          push(c, 1, traffic_address(c), random_word());
      end
    end
  end

  function automatic void traffic(int class_id, int depth, int reads = 50, int pool_kind = 0);
    keep_depth[class_id] = depth;
    read_percent[class_id] = reads;
    address_pool[class_id] = pool_kind;
  endfunction

  function automatic void traffic_off();
    for (int c = 0; c < NUM_CLASSES; c++)
      keep_depth[c] = 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge ck_core);
  endtask

  task automatic wait_idle(int limit = 3000);
    longint start;
    bit busy;
    start = cycle;
    do begin
      @(posedge ck_core);
      busy = 0;
      for (int c = 0; c < NUM_CLASSES; c++)
        if (requests[c].size() > 0 || model.outstanding(c) > 0 || req_valid[c])
          busy = 1;
    end while (busy && cycle - start < limit);
    if (busy)
      fail($sformatf("traffic still outstanding %0d cycles after it stopped", limit));
  endtask

  task automatic wait_class_idle(int class_id, int limit = 2000);
    longint start;
    start = cycle;
    while ((requests[class_id].size() > 0 || model.outstanding(class_id) > 0 || req_valid[class_id])
           && cycle - start < limit)
      @(posedge ck_core);
    if (cycle - start >= limit)
      fail($sformatf("cl%0d still busy after %0d cycles", class_id, limit));
  endtask

  // resets
  task automatic core_reset(int length = RESET_MIN_CYCLES);
    @(negedge ck_core);
    rst_n = 0;
    repeat (length) @(negedge ck_core);
    rst_n = 1;
  endtask

  task automatic check_alignment();
    for (int n = 1; n < NUM_CHANNELS; n++) begin
      if (prea_cycle[n] != prea_cycle[0])
        fail($sformatf("PREA after reset in cycle %0d on ch%0d but %0d on ch0", prea_cycle[n], n, prea_cycle[0]));
      if ((frame_base[n] - frame_base[0]) % SLOTS != 0)
        fail($sformatf("ch%0d slot frame is %0d cycles off ch0", n, (frame_base[n] - frame_base[0]) % SLOTS));
    end
  endtask

  // waits for a column command of the given direction and returns its channel
  task automatic wait_column(bit write, output int channel);
    channel = -1;
    while (channel < 0) begin
      @(posedge ck_core);
      for (int n = 0; n < NUM_CHANNELS; n++)
        if (col_valid[n] && col_write[n] == write && channel < 0)
          channel = n;
    end
  endtask

  task automatic wait_act(output int channel);
    channel = -1;
    while (channel < 0) begin
      @(posedge ck_core);
      for (int n = 0; n < NUM_CHANNELS; n++)
        if (row_valid[n] && row_cmd[n] == ROW_ACT && channel < 0)
          channel = n;
    end
  endtask

  task automatic wait_refresh(output int channel);
    channel = -1;
    while (channel < 0) begin
      @(posedge ck_core);
      for (int n = 0; n < NUM_CHANNELS; n++)
        if (row_valid[n] && row_cmd[n] == ROW_REFSB && channel < 0)
          channel = n;
    end
  endtask

  function automatic int slot_now();
    return int'(((cycle - frame_base[0]) % SLOTS + SLOTS) % SLOTS);
  endfunction

  task automatic wait_slot(int slot);
    while (!frame_known[0])
      @(posedge ck_core);
    do
      @(posedge ck_core);
    while (slot_now() != slot);
  endtask

  // next ACT to one bank, as the PHY model saw it
  task automatic wait_bank_act(int channel, int pc, int bank, output longint at, input int limit = 400);
    longint previous;
    longint start;
    previous = last_act[channel][pc][bank];
    start = cycle;
    while (last_act[channel][pc][bank] == previous && cycle - start < limit)
      @(posedge ck_core);
    at = last_act[channel][pc][bank];
    if (at == previous) begin
      fail($sformatf("no ACT to ch%0d pc%0d bank %0d within %0d cycles", channel, pc, bank, limit));
      at = -1;
    end
  endtask

  // configuration
  task automatic send_packet(logic [255:0] word, bit expect_err, string what);
    int handle;
    push_packet(0, word);
    handle = last_handle;
    wait_class_idle(0);
    if (answer_seen.exists(handle) && answer_err[handle] != expect_err)
      fail($sformatf("configuration '%s' answered with rsp_err %0d", what, answer_err[handle]));
  endtask

  task automatic write_rows(slot_table_t table_value, int first, int count);
    for (int row = first; row < first + count; row += 8) begin
      logic [7:0][23:0] rows;
      int size;
      size = first + count - row < 8 ? first + count - row : 8;
      rows = '0;
      for (int i = 0; i < size; i++)
        rows[i] = table_value[row + i];
      send_packet(rows_packet(row, size, rows), 0, $sformatf("write rows %0d..%0d", row, row + size - 1));
    end
  endtask

  task automatic write_map(class_map_t map, int class_id, bit expect_err = 0);
    send_packet(map_packet(class_id, int'(map.k[class_id]), map.list[class_id]), expect_err,
                $sformatf("class map of class %0d", class_id));
  endtask

  task automatic activate(bit expect_err, string what);
    send_packet(activate_packet(), expect_err, {"activate ", what});
  endtask

  // An activate of a legal table. When the RTL refuses it anyway, the model keeps the table it had,
  // and the caller leaves out the traffic meant for the new one.
  task automatic activate_legal(string what, output bit taken);
    slot_table_t previous;
    int handle;
    previous = model.active_table;
    handle = handle_count;
    activate(0, what);
    taken = answer_seen.exists(handle) && !answer_err[handle];
    if (!taken)
      model.active_table = previous;
  endtask

  function automatic void class_defaults();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      isolated[c] = 0;
      keep_depth[c] = 0;
      read_percent[c] = 50;
      address_pool[c] = 0;
      id_count[c] = ID_COUNT;
      random_ids[c] = 0;
      ready_mode[c] = READY_RANDOM;
      hold_ready[c] = 0;
      prompt_accept[c] = 0;
    end
    rsp_ready_percent = 100;
    valid_percent = 100;
    lose_channel = -1;
    refresh_entries_from = -1;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      most_outstanding[c] = 0;
      back_to_back[c] = 0;
      held_responses[c] = 0;
      quick_reuse[c] = 0;
      model.overtakes[c] = 0;
    end
  endfunction

  // Every test starts from a core and read-path reset at the minimum length. The drift run
  // gives every read clock a phase to 1/10,000 of a period and a direction, and half of them,
  // at random, the longest flight of the write pointer that the release step allows: two
  // periods less the aperture. A zero-delay simulation has no flight of its own, so it is
  // added at the pins, where the core can't tell it from phase. The aperture is the setup and
  // hold of SDFHx1 at SS (26.6 and 9.0 ps) rounded up.
  localparam real APERTURE_NS = 0.040;

  task automatic power_up();
    bit spread;
    spread = test_name == "drift";
    if (spread)
      aperture_ns = APERTURE_NS;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      rck_rst_n[n] = 0;
      stray_slot[n] = 0;
      for (int p = 0; p < NUM_PCS; p++) begin
        for (int d = 0; d < NUM_DWORDS; d++) begin
          rck_running[n][p][d] = 1;
          rck_drift_back[n][p][d] = 0;
          rck_flight[n][p][d] = 0.0;
          if (spread) begin
            rck_phase[n][p][d] = real'($urandom_range(9999)) / 10000.0;
            rck_drift_back[n][p][d] = $urandom_range(1) == 1;
            rck_flight[n][p][d] = $urandom_range(1) == 1 ? 2.0 * period_ns - APERTURE_NS : 0.0;
          end else begin
            rck_phase[n][p][d] = real'($urandom_range(1)) / 2.0;
          end
          rck_drift_delay[n][p][d] = $urandom_range(400);
        end
      end
    end
    class_defaults();
    repeat (RESET_MIN_CYCLES) @(negedge ck_core);
    rst_n = 1;
    for (int n = 0; n < NUM_CHANNELS; n++)
      rck_rst_n[n] = 1;
  endtask

  task automatic finish_test();
    model_problems();
    $display("reads checked %0d, answer times checked %0d, allowed read errors %0d, responses %0d %0d %0d %0d",
             reads_checked, latency_checked, errors_allowed, responses[0], responses[1], responses[2], responses[3]);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0)
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // tests

  task automatic test_smoke();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      isolated[c] = 1;
      for (int index = 0; index < 4; index++) begin
        push(c, 1, address(index, 3 * index, 100 + c, 7), random_word());
        push(c, 0, address(index, 3 * index, 100 + c, 7));
        push(c, 0, address(index, 5, 200, 1));
      end
      push(c, 0, 27'h400_0000 | address(1, 2, 3, 4));
      push(c, 1, 27'h200_0000 | address(2, 1, 1, 1), random_word());
    end
    push_packet(1, activate_packet());
    push_packet(3, activate_packet());
    wait_idle();

    // the same words again, pipelined
    for (int c = 0; c < NUM_CLASSES; c++) begin
      isolated[c] = 0;
      for (int i = 0; i < 16; i++)
        push(c, 1, address(i % 4, i, 300 + c, i), random_word());
      for (int i = 0; i < 16; i++)
        push(c, 0, address(i % 4, i, 300 + c, i));
      for (int index = 0; index < 4; index++)
        push(c, 0, address(index, 3 * index, 100 + c, 7));
    end
    wait_idle();
  endtask

  task automatic test_random();
    rsp_ready_percent = seed % 2 ? 70 : 40;
    valid_percent = 80;
    for (int c = 0; c < NUM_CLASSES; c++)
      traffic(c, 3, 50, 1 + (c + seed) % 2);
    repeat (16) begin
      int c;
      wait_cycles(120);
      c = $urandom_range(3);
      push(c, $urandom_range(1), (27'h1 << $urandom_range(26, 25)) | traffic_address(c), random_word());
      c = $urandom_range(3, 1);
      push_packet(c, $urandom_range(1) ? activate_packet() : random_word());
    end
  endtask

  // Two bundles to one bank of ch0 pc0 at exactly the bank busy time. Reads go in rows 0
  // and 39, which needs a read entry moved to row 39, and writes in rows 68 and 112 of the
  // reset table. The banks keep clear of the refresh rotation.
  task automatic busy_time_pairs();
    slot_table_t table_value;
    int read_bank;
    int write_bank;
    longint first;
    longint second;

    table_value = reset_table();
    table_value[38][0] = '0;
    table_value[40][0] = '0;
    table_value[39][1] = '0;
    table_value[39][0] = {1'b0, KIND_READ};
    write_rows(table_value, 38, 3);
    activate(0, "with a ch0 pc0 read in row 39");

    wait_slot(90);
    read_bank = (rotation_bank[0][0] + 5) % 16;
    write_bank = (rotation_bank[0][0] + 9) % 16;
    push(0, 0, address(0, read_bank, 11, 1));
    push(0, 0, address(0, read_bank, 12, 2));
    wait_bank_act(0, 0, read_bank, first);
    wait_bank_act(0, 0, read_bank, second);
    if (((first - frame_base[0]) % SLOTS) != 0)
      fail($sformatf("read to ch0 pc0 bank %0d issued in slot %0d, not in the free slot 0", read_bank,
                     (first - frame_base[0]) % SLOTS));
    else if (second - first != BUSY_READ)
      fail($sformatf("second read to ch0 pc0 bank %0d came %0d cycles after the first, not %0d", read_bank,
                     second - first, BUSY_READ));

    push(0, 1, address(0, write_bank, 13, 3), random_word());
    push(0, 1, address(0, write_bank, 14, 4), random_word());
    wait_bank_act(0, 0, write_bank, first);
    wait_bank_act(0, 0, write_bank, second);
    if (((first - frame_base[0]) % SLOTS) != 68)
      fail($sformatf("write to ch0 pc0 bank %0d issued in slot %0d, not in the free slot 68", write_bank,
                     (first - frame_base[0]) % SLOTS));
    else if (second - first != BUSY_WRITE)
      fail($sformatf("second write to ch0 pc0 bank %0d came %0d cycles after the first, not %0d", write_bank,
                     second - first, BUSY_WRITE));
    wait_class_idle(0);
  endtask

  task automatic test_ordering();
    for (int c = 1; c < NUM_CLASSES; c++)
      traffic(c, 3, 50, 1);
    busy_time_pairs();
    same_address_reads();
    rsp_ready_percent = 80;
    for (int round = 0; round < 6; round++) begin
      logic [26:0] target;
      target = address(round % 4, 3, round, 9);
      for (int step = 0; step < 12; step++) begin
        if ($urandom_range(1))
          push(0, 1, target, random_word());
        else
          push(0, 0, target);

        // other requests in the same queue, same bank first
        for (int filler = $urandom_range(2); filler > 0; filler--) begin
          case ($urandom_range(2))
            0: push(0, $urandom_range(1), address(round % 4, 3, round + 1, $urandom_range(31)), random_word());
            1: push(0, $urandom_range(1), address(round % 4, $urandom_range(15), round, 9), random_word());
            default: push(0, $urandom_range(1), address($urandom_range(3), $urandom_range(15), round, 9), random_word());
          endcase
        end
      end
      wait_cycles(150);
    end
    wait_class_idle(0, 4000);
    pooled_pairs();
    crowded_queues(48);
    for (int older = 0; older < 2; older++)
      for (int younger = 0; younger < 2; younger++)
        if (pooled_pair_count[older][younger] == 0)
          fail($sformatf("bench: no %s followed by a %s to one location waited in the dispatch pool",
                         older ? "write" : "read", younger ? "write" : "read"));
  endtask

  // Two reads to one address back to back. The second ACT waits out the bank busy time, and
  // the second word lands after the first.
  task automatic same_address_reads();
    longint first;
    longint second;
    int bank;
    wait_slot(100);
    bank = (rotation_bank[0][1] + 7) % 16;
    push(0, 0, address(1, bank, 21, 6));
    push(0, 0, address(1, bank, 21, 6));
    wait_bank_act(0, 1, bank, first);
    wait_bank_act(0, 1, bank, second);
    if (first >= 0 && second >= 0 && second - first < BUSY_READ)
      fail($sformatf("second read to one address of ch0 pc1 bank %0d came %0d cycles after the first", bank,
                     second - first));
    wait_class_idle(0);
  endtask

  // The four pairs to one location, and three reads to another, wait in the dispatch pool
  // behind a queue of reads in the write half of the frame. The last read in the queue goes
  // to the second location, so of the three reads one is queued and two are in the pool.
  task automatic pooled_pairs();
    for (int round = 0; round < 2; round++) begin
      logic [26:0] pair_target;
      logic [26:0] read_target;
      int index;
      index = 1 + round;
      pair_target = address(index, 13, 300 + round, 5);
      read_target = address(index, 14, 300 + round, 6);
      wait_slot(58);
      for (int i = 0; i < QUEUE_DEPTH - 1; i++)
        push(0, 0, address(index, i, 310 + round, i));
      push(0, 0, read_target);
      push(0, 0, pair_target);
      push(0, 1, pair_target, random_word());
      push(0, 1, pair_target, random_word());
      push(0, 0, pair_target);
      push(0, 0, pair_target);
      push(0, 0, read_target);
      push(0, 0, read_target);
      wait_class_idle(0, 2000);
    end
  endtask

  // first row of the active table that reads a PC after a row of another kind for it
  function automatic int first_read_slot(int pc_id);
    logic [2:0] read_entry;
    int previous;
    read_entry = {pc_id[0], KIND_READ};
    previous = -1;
    for (int row = SLOTS - 1; row >= 0 && previous < 0; row--)
      if (model.active_table[row][pc_id / 2][2] == pc_id[0] && model.active_table[row][pc_id / 2][1:0] != KIND_IDLE)
        previous = row;
    for (int row = 0; row < SLOTS; row++) begin
      logic [2:0] entry;
      entry = model.active_table[row][pc_id / 2];
      if (entry[2] == pc_id[0] && entry[1:0] != KIND_IDLE) begin
        if (entry == read_entry && model.active_table[previous][pc_id / 2] != read_entry)
          return row;
        previous = row;
      end
    end
    fail($sformatf("bench: no read slot for PC %0d", pc_id));
    return 0;
  endfunction

  // Every class floods one of its PCs at a time, so that the queue stays full and requests to
  // four hot addresses wait behind older ones at many entry positions. A write to an address and
  // a later read of it wait for different halves of the frame, which holds the dependency long.
  // Each flood starts with reads to all sixteen banks at the first of a run of the PC's read slots,
  // so that those slots send credits back while its class still sends to it. A credit counter that
  // loses a send made in the cycle of a credit then lets the queue overflow later in the flood.
  task automatic crowded_queues(int count);
    int start [NUM_CLASSES];
    traffic_off();
    wait_idle();
    for (int c = 0; c < NUM_CLASSES; c++)
      isolated[c] = 0;
    for (int index = 0; index < 4; index++) begin
      for (int c = 0; c < NUM_CLASSES; c++)
        start[c] = first_read_slot(int'(model.active_map.list[c][index]));
      wait_slot(0);
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int c = 0; c < NUM_CLASSES; c++)
          if (start[c] == slot)
            for (int bank = 0; bank < 16; bank++)
              push(c, 0, address(index, bank, $urandom_range(16383), $urandom_range(31)));
        @(posedge ck_core);
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int i = 0; i < count; i++) begin
          if ($urandom_range(3) != 0)
            push(c, $urandom_range(1), address(index, $urandom_range(3), 40, 1), random_word());
          else
            push(c, $urandom_range(1), address(index, $urandom_range(15), $urandom_range(16383), $urandom_range(31)),
                 random_word());
        end
      end
      wait_idle(4000);
    end
  endtask

  function automatic void report_window();
    string line;
    line = "bundles per frame by PC:";
    for (int p = 0; p < NUM_PC_IDS; p++)
      line = {line, $sformatf(" %0.1f", real'(window_bundles[p]) * SLOTS / real'(window_end - window_start))};
    $display("%s", line);
    line = "requests waiting at the top or in the queue, mean by PC:";
    for (int p = 0; p < NUM_PC_IDS; p++)
      line = {line, $sformatf(" %0.1f", real'(window_queued[p]) / real'(window_end - window_start))};
    $display("%s", line);
    line = "slots skipped with a ready request 16 cycles or more in its queue, per frame by PC:";
    for (int p = 0; p < NUM_PC_IDS; p++)
      line = {line, $sformatf(" %0.1f", real'(window_missed[p]) * SLOTS / real'(window_end - window_start))};
    $display("%s", line);
    for (int c = 0; c < NUM_CLASSES; c++)
      $display("cl%0d request held %0d of %0d cycles, requests outstanding %0.1f on average and %0d at most", c,
               window_stalls[c], window_end - window_start,
               real'(window_outstanding[c]) / real'(window_end - window_start), window_most[c]);
  endfunction

  task automatic test_workload();
    int start;
    int span;
    real rate;
    for (int c = 0; c < NUM_CLASSES; c++)
      traffic(c, 4, 50, 0);
    if (!$value$plusargs("window_start=%d", start))
      start = 600;
    if (!$value$plusargs("window_cycles=%d", span))
      span = 8 * SLOTS;
    window_start = start;
    window_end = window_start + span;

    // watchdog past a long window and wait_idle's 3000 cycles after it
    if (window_end + 4000 > cycle_limit)
      cycle_limit = window_end + 4000;
    wait (cycle >= window_end);
    rate = real'(window_responses) * 32.0 / real'(window_end - window_start);
    report_window();
    $display("FIGURE bytes_per_cycle %0.1f", rate);
  endtask

  // The read-only table gives every PC 27 bundles a frame, at most 108 B a cycle. Its figure must
  // not fall below this floor, 1 B under the lowest of seeds 1 to 8 (86.0 to 92.7).
  localparam real READONLY_FLOOR = 85.0;

  task automatic test_readonly();
    real rate;
    bit taken;
    cycle_limit = cycle + 16000;
    per_pc_rules();
    if (!table_legal(readonly_table(), reset_map()))
      fail("bench: the read-only table is not legal");
    write_rows(readonly_table(), 0, SLOTS);
    activate_legal("of the read-only table", taken);
    if (!taken)
      return;
    for (int c = 0; c < NUM_CLASSES; c++)
      traffic(c, 4, 100, 0);
    window_start = cycle + 300;
    window_end = window_start + 8 * SLOTS;
    wait (cycle >= window_end);
    rate = real'(window_responses) * 32.0 / real'(window_end - window_start);
    report_window();
    $display("read-only bytes per cycle %0.1f, at most 108 with 27 bundles per PC a frame", rate);
    if (rate < READONLY_FLOOR)
      fail($sformatf("read-only bytes per cycle %0.1f, below the floor of %0.1f", rate, READONLY_FLOOR));

    // One burst on every channel held back past its release, from a read in the first slots of a
    // frame, with the queues full of reads. The last read before the stop then lies in rows 34 to
    // 38, and the row 68 later is a read slot of the same PC, which a read path that resumes a
    // cycle early can use.
    wait_slot(11);
    for (int n = 0; n < NUM_CHANNELS; n++)
      hold_from[n] = cycle + 1;
    wait_cycles(2 * SLOTS);
    for (int n = 0; n < NUM_CHANNELS; n++)
      if (hold_from[n] >= 0)
        fail($sformatf("bench: no burst held back on ch%0d", n));
  endtask

  task automatic test_config();
    slot_table_t base;
    slot_table_t changed;
    class_map_t map;
    class_map_t moved;
    logic [7:0][23:0] rows;
    logic [255:0] word;
    logic [255:0] first_word;
    logic [255:0] second_word;

    cycle_limit = cycle + 26000;
    base = reset_table();
    map = reset_map();
    for (int c = 1; c < NUM_CLASSES; c++)
      traffic(c, 2, 50, 0);
    wait_cycles(100);

    // good packets
    write_rows(base, 0, 8);
    write_map(map, 0);
    activate(0, "of an unchanged table");

    // bad CRC and illegal packets
    rows = '0;
    rows[0] = base[0];
    word = rows_packet(0, 1, rows);
    word[100] = ~word[100];
    send_packet(word, 1, "with a bad CRC");
    send_packet(seal({4'd0, 252'd0}), 1, "opcode 0");
    send_packet(seal({4'd9, 252'd0}), 1, "opcode 9");
    send_packet(rows_packet(124, 8, rows), 1, "rows past 127");
    word = rows_packet(0, 1, rows);
    word[251] = 1;
    send_packet(seal(word), 1, "reserved bit set");
    word = rows_packet(0, 1, rows);
    word[243:240] = 4'd8;
    send_packet(seal(word), 1, "nine rows");
    send_packet(map_packet(0, 5, map.list[0]), 1, "k of 5");
    word = activate_packet();
    word[100] = 1;
    send_packet(seal(word), 1, "activate with payload");

    // illegal tables, each refused and then undone
    changed = base;
    changed[60][0] = {1'b0, KIND_READ};
    changed[60][1] = {1'b0, KIND_WRITE};
    write_rows(changed, 60, 1);
    activate(1, "with two class 0 entries in row 60");
    write_rows(base, 60, 1);

    changed = base;
    changed[60][0] = {1'b0, KIND_READ};
    changed[61][0] = {1'b1, KIND_READ};
    write_rows(changed, 60, 2);
    activate(1, "with reads in adjacent rows of ch0");
    write_rows(base, 60, 2);

    changed = base;
    changed[120][0] = '0;
    write_rows(changed, 120, 1);
    activate(1, "with no refresh for ch0 pc0");
    write_rows(base, 120, 1);

    changed = base;
    for (int i = 17; i <= 29; i++)
      changed[4 * i][0] = '0;
    write_rows(changed, 68, 49);
    activate(1, "with no write for ch0 pc0");
    write_rows(base, 68, 49);

    changed = base;
    changed[127][7] = {1'b1, KIND_READ};
    write_rows(changed, 127, 1);
    activate(1, "with a read in row 127");
    write_rows(base, 127, 1);

    changed = base;
    changed[127][0] = {1'b0, KIND_WRITE};
    write_rows(changed, 127, 1);
    activate(1, "with a write in row 127");
    write_rows(base, 127, 1);

    changed = base;
    changed[0][0] = {1'b0, KIND_REFRESH};
    write_rows(changed, 0, 1);
    activate(1, "with a refresh in row 0");
    write_rows(base, 0, 1);

    changed = base;
    changed[43][1] = {1'b1, KIND_REFRESH};
    write_rows(changed, 43, 1);
    activate(1, "with a refresh in row 43");
    write_rows(base, 43, 1);

    // refresh spacing, each table breaking one part of it
    changed = base;
    changed[100][0] = {1'b0, KIND_READ};
    changed[102][0] = {1'b0, KIND_REFRESH};
    write_rows(changed, 100, 3);
    activate(1, "with a ch0 pc0 read in row 100 and its refresh in row 102");
    write_rows(base, 100, 3);

    changed = base;
    changed[106][0] = {1'b0, KIND_WRITE};
    write_rows(changed, 106, 1);
    activate(1, "with four ch0 pc0 writes in the 15 rows before its refresh");
    write_rows(base, 106, 1);

    changed = base;
    changed[116][0] = '0;
    changed[118][0] = {1'b0, KIND_WRITE};
    write_rows(changed, 116, 3);
    activate(1, "with a ch0 pc0 write 2 rows before its refresh");
    write_rows(base, 116, 3);

    changed = base;
    changed[124][0] = {1'b0, KIND_REFRESH};
    write_rows(changed, 124, 1);
    activate(1, "with ch0 pc0 refresh entries 4 rows apart");
    write_rows(base, 124, 1);

    write_map(map_with(map, 1, 0, 5, 6, 7), 1);
    activate(1, "with PC 0 in classes 0 and 1");
    write_map(map, 1);

    // configuration on the other classes
    for (int c = 1; c < NUM_CLASSES; c++)
      push_packet(c, activate_packet());

    // The reset table moved by one to three rows, with every class busy. Each PC then has
    // entries in the rows of the other PC and of the other channel parity, which the reset
    // table leaves idle, so a wrong bit in any of those shadow or active entries moves a bundle
    // or leaves a waiting request behind.
    for (int turn = 1; turn < 4; turn++) begin
      write_rows(turned_table(turn), 0, SLOTS);
      activate(0, $sformatf("of the reset table moved by %0d rows", turn));
      for (int c = 0; c < NUM_CLASSES; c++)
        traffic(c, 4, 50, 0);
      wait_cycles(6 * SLOTS);
      traffic(0, 0);
      wait_class_idle(0, 3000);
    end
    for (int c = 1; c < NUM_CLASSES; c++)
      traffic(c, 2, 50, 0);
    write_rows(base, 0, SLOTS);
    activate(0, "of the reset table again");

    // Two refresh entries 8 rows apart, the nearest access 4 rows ahead of each, is legal.
    // Class 0 traffic then shows that none of the refused tables took effect.
    changed = base;
    changed[112][0] = {1'b0, KIND_REFRESH};
    write_rows(changed, 112, 1);
    activate(0, "with ch0 pc0 refresh entries 8 rows apart");
    traffic(0, 2, 50, 0);
    wait_cycles(400);
    traffic(0, 0);
    wait_class_idle(0);

    // one row changed after an activation
    changed = swapped_table();
    write_rows(changed, 0, SLOTS);
    activate(0, "with class 0 read and write rows exchanged");
    traffic(0, 2, 50, 0);
    wait_cycles(500);
    traffic(0, 0);
    wait_class_idle(0);
    changed[100][0] = '0;
    write_rows(changed, 100, 1);
    activate(0, "of a one-row change");
    traffic(0, 2, 50, 0);
    wait_cycles(500);
    traffic(0, 0);
    wait_class_idle(0);

    // a class map change after rows were written
    write_rows(changed, 0, 8);
    write_map(map_with(map, 0, 0, 1, 2, 4), 0);
    write_map(map_with(map, 1, 3, 5, 6, 7), 1);
    activate(1, "of a map that gives class 0 two entries in a row");
    write_map(map, 0);
    write_map(map, 1);

    // PCs 3 and 7 change owner, their words go with them
    traffic(1, 0);
    wait_class_idle(1);
    first_word = random_word();
    second_word = random_word();
    push(0, 1, address(3, 5, 77, 3), first_word);
    push(1, 1, address(3, 5, 77, 3), second_word);
    wait_class_idle(0);
    wait_class_idle(1);
    moved = map_with(map_with(map, 0, 0, 1, 2, 7), 1, 4, 5, 6, 3);
    write_map(moved, 0);
    write_map(moved, 1);
    activate(0, "moving PCs 3 and 7");
    push(0, 0, address(3, 5, 77, 3));
    push(1, 0, address(3, 5, 77, 3));
    traffic(0, 2, 50, 0);
    traffic(1, 2, 50, 0);
    wait_cycles(400);

    // PCs 3 and 7 go back with requests queued for both, then class 0 sends the activate,
    // a row packet that must wait for it, and more requests. The model does not know the
    // cycle of the copy, and a request whose PC changes may be taken under either map
    // until the hold starts, so class 1 keeps to its other PCs until the activate is done.
    traffic(0, 0);
    traffic(1, 0);
    wait_class_idle(0);
    write_map(map, 0);
    write_map(map, 1);
    while (requests[1].size() > 0 || req_valid[1])
      @(posedge ck_core);
    for (int i = 0; i < 12; i++) begin
      push(0, $urandom_range(1), traffic_address(0), random_word());
      push(1, $urandom_range(1), traffic_address(1), random_word());
    end
    while (requests[1].size() > 0 || req_valid[1])
      @(posedge ck_core);
    traffic(1, 2, 50, 3);
    push_packet(0, activate_packet());
    rows = '0;
    rows[0] = changed[100];
    rows[0][2:0] = {1'b0, KIND_READ};
    push_packet(0, rows_packet(100, 1, rows));
    for (int i = 0; i < 12; i++)
      push(0, $urandom_range(1), traffic_address(0), random_word());
    wait_class_idle(0, 4000);
    traffic(1, 2, 50, 0);
    activate(0, "of the row written behind the pending activate");
    traffic(0, 2, 50, 0);
    wait_cycles(400);

    // class 3 down to two PCs, so addresses carry one PC bit and PCs 14 and 15 are left
    // without an owner, which nothing says must still be refreshed
    traffic(0, 0);
    traffic(3, 0);
    wait_class_idle(0);
    wait_class_idle(3);
    moved = map;
    moved.k[3] = 3'd1;
    moved.list[3] = '0;
    moved.list[3][0] = 4'd12;
    moved.list[3][1] = 4'd13;
    write_map(moved, 3);
    activate(0, "of a class with two PCs");
    refresh_check = 0;
    traffic(3, 2, 50, 0);
    wait_cycles(400);
  endtask

  // Table rules 3 and 6 for each PC on its own. Under a map in which every class owns both PCs of
  // one of its channels, the PCs of the other channels are free. A read one row before the refresh
  // of a free PC (a row that the reset table leaves idle on that channel) breaks only that PC's
  // refresh spacing. Then the free PCs lose their writes (pc1) or their refresh (pc0), and each is
  // claimed in turn in place of an owned PC, which breaks only rule 3. Each channel keeps the kind
  // that one of its PCs lacks, so a kind seen on the wrong PC of the channel would show.
  task automatic per_pc_rules();
    slot_table_t base;
    slot_table_t bare;
    slot_table_t trial;
    class_map_t map;
    class_map_t claim;

    base = reset_table();
    for (int half = 0; half < 2; half++) begin
      map = reset_map();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        map.k[c] = 3'd1;
        map.list[c] = '0;
        map.list[c][0] = 4'(2 * (2 * c + half));
        map.list[c][1] = 4'(2 * (2 * c + half) + 1);
        write_map(map, c);
      end
      if (!table_legal(base, map))
        fail("bench: the reset table is not legal with one channel per class");

      // refresh spacing, one channel at a time, as each row packet rewrites the whole row
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        int row;
        row = reset_position(1 - half, pc) + 119;
        for (int n = 1 - half; n < NUM_CHANNELS; n += 2) begin
          trial = base;
          trial[row][n] = {pc[0], KIND_READ};
          if (table_legal(trial, map))
            fail($sformatf("bench: a ch%0d pc%0d read in row %0d leaves the table legal", n, pc, row));
          write_rows(trial, row, 1);
          activate(1, $sformatf("with a ch%0d pc%0d read in the row before its refresh", n, pc));
        end
        write_rows(base, row, 1);
      end

      // a kind missing on a claimed PC
      bare = base;
      for (int n = 1 - half; n < NUM_CHANNELS; n += 2) begin
        for (int i = 17; i <= 29; i++)
          bare[reset_position(n, 1) + 4 * i][n] = '0;
        bare[reset_position(n, 0) + 120][n] = '0;
      end
      if (!table_legal(bare, map))
        fail("bench: the table with kinds missing on free PCs is not legal");
      write_rows(bare, 68, 54);
      for (int n = 1 - half; n < NUM_CHANNELS; n += 2) begin
        for (int pc = 0; pc < NUM_PCS; pc++) begin
          claim = map;
          claim.list[n / 2][1] = 4'(2 * n + pc);
          if (!table_legal(base, claim) || table_legal(bare, claim))
            fail($sformatf("bench: claiming ch%0d pc%0d does not break rule 3 alone", n, pc));
          write_map(claim, n / 2);
          activate(1, $sformatf("claiming ch%0d pc%0d, which has no %s", n, pc, pc ? "write" : "refresh"));
        end
        write_map(map, n / 2);
      end
      write_rows(base, 68, 54);
    end
    for (int c = 0; c < NUM_CLASSES; c++)
      write_map(reset_map(), c);
  endtask

  // every class in turn on every channel pair, first isolated so that each read latency is
  // checked, then flooding the queues
  task automatic rotate_classes();
    class_map_t map;
    for (int shift = 1; shift < NUM_CLASSES; shift++) begin
      traffic_off();
      wait_idle();
      map = reset_map();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        int owner;
        owner = (c + shift) % NUM_CLASSES;
        map = map_with(map, c, 4 * owner, 4 * owner + 1, 4 * owner + 2, 4 * owner + 3);
      end
      for (int c = 0; c < NUM_CLASSES; c++)
        write_map(map, c);
      activate(0, $sformatf("with every class moved by %0d channel pairs", shift));
      for (int c = 0; c < NUM_CLASSES; c++) begin
        isolated[c] = 1;
        traffic(c, 2, 50, 0);
      end
      wait_cycles(400);
      crowded_queues(32);
    end
  endtask

  // The activate's order cases. Class 0 and class 1 exchange PCs 3 and 7, so both classes'
  // PCs are drained. Writes to one location of PC 3 wait in class 0's pool behind a queue of
  // reads and hold the drain for several frames, since each waits out the bank busy time of
  // the one before in the write half of a frame. Meanwhile a class 0 read taken just after
  // the activate is answered before it, a read of each class presented well after the table
  // check is held at the head and takes the new map, and a second activate waits at the port
  // until the first one's response has been taken.
  task automatic activate_order_cases();
    class_map_t map;
    class_map_t moved;
    logic [255:0] first_word;
    logic [255:0] second_word;
    logic [26:0] pooled;
    int first_activate;
    int second_activate;
    int early_read;
    int held [2];

    traffic_off();
    wait_idle();
    map = reset_map();
    first_word = random_word();
    second_word = random_word();
    push(0, 1, address(3, 5, 77, 3), first_word);
    push(1, 1, address(3, 5, 77, 3), second_word);
    wait_idle();
    moved = map_with(map_with(map, 0, 0, 1, 2, 7), 1, 4, 5, 6, 3);
    write_map(moved, 0);
    write_map(moved, 1);

    wait_slot(60);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      push(0, 0, address(3, i, 90, i));
    pooled = address(3, 14, 91, 2);
    for (int i = 0; i < CLASS_POOL_ENTRIES - 1; i++)
      push(0, 1, pooled, random_word());
    wait_cycles(QUEUE_DEPTH + CLASS_POOL_ENTRIES + 8);
    if (queued[3] <= QUEUE_DEPTH)
      fail("bench: no write for PC 3 waits in the pool at the activate");
    push_packet(0, activate_packet());
    first_activate = last_handle;
    push(0, 0, address(0, 2, 33, 4));
    early_read = last_handle;
    wait_answer(early_read);
    if (!accepted_in.exists(first_activate))
      fail("bench: the activate was not taken");
    while (cycle < accepted_in[first_activate] + NEW_MAP_AFTER)
      @(posedge ck_core);
    if (answer_seen.exists(first_activate))
      fail("bench: the drain of PC 3 ended before the held requests were presented");
    push(0, 0, address(3, 5, 77, 3));
    held[0] = last_handle;
    push(1, 0, address(3, 5, 77, 3));
    held[1] = last_handle;
    while (!accepted_in.exists(held[0]))
      @(posedge ck_core);
    push_packet(0, activate_packet());
    second_activate = last_handle;
    wait_answer(first_activate, 2000);
    wait_answer(second_activate, 1000);
    wait_idle();

    if (!answered_before(early_read, first_activate))
      fail("the class 0 read taken after the activate was not answered before it");
    for (int c = 0; c < 2; c++)
      if (!answered_before(first_activate, held[c]))
        fail($sformatf("the cl%0d read held over the copy was answered before the activate", c));
    if (!answered_before(first_activate, second_activate)
        || accepted_in[second_activate] <= answered_in[first_activate])
      fail("the second activate was taken before the first one's response");
    if (answer_err[first_activate] || answer_err[second_activate])
      fail("an activate of a legal map was refused");

    // class 1 now reads what the pooled writes left in PC 3
    push(1, 0, pooled);
    write_map(map, 0);
    write_map(map, 1);
    activate(0, "of the reset map");
  endtask

  // activate with every class sending a request every few cycles, each to be taken at once
  task automatic activate_with_requests(string what);
    int handle;
    push_packet(0, activate_packet());
    handle = last_handle;
    while (!accepted_in.exists(handle))
      @(posedge ck_core);
    wait_cycles(OLD_MAP_WITHIN);
    for (int c = 0; c < NUM_CLASSES; c++)
      prompt_accept[c] = 1;
    while (!answer_seen.exists(handle) && cycle - accepted_in[handle] < 600) begin
      for (int c = 0; c < NUM_CLASSES; c++)
        if (requests[c].size() == 0)
          push(c, $urandom_range(1), address($urandom_range(3), $urandom_range(15), $urandom_range(4095),
                                             $urandom_range(31)), random_word());
      wait_cycles(6);
    end
    for (int c = 0; c < NUM_CLASSES; c++)
      prompt_accept[c] = 0;
    wait_answer(handle, 100);
    if (answer_seen.exists(handle) && answer_err[handle])
      fail({"activate ", what, " refused"});
    wait_idle();
  endtask

  // Maps that change only list entries past 2^k - 1 drain no PC, so no class may hold a request
  // at its port while their activate is pending. Every class has k = 2, then 1, then 0, so that a
  // compare that also counts entries past 2^k - 1 is seen, whichever entry from 1 to 15 it takes.
  task automatic uncounted_entries();
    class_map_t map;
    traffic_off();
    wait_idle();
    for (int k = 2; k >= 0; k--) begin
      map = model.active_map;
      if (k < 2) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          map.k[c] = 3'(k);
          write_map(map, c);
        end
        activate(0, $sformatf("with every class down to %0d PCs", 1 << k));
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int j = 1 << map.k[c]; j < 16; j++)
          map.list[c][j] = ~model.active_map.list[c][j];
        write_map(map, c);
      end
      activate_with_requests($sformatf("changing only list entries past 2^k - 1, k = %0d", map.k[0]));
    end
  endtask

  task automatic test_activate();
    cycle_limit = cycle + 26000;
    activate_order_cases();
    for (int c = 1; c < NUM_CLASSES; c++) begin
      isolated[c] = 1;
      traffic(c, 2, 50, 1);
    end
    wait_cycles(400);
    write_rows(swapped_table(), 0, SLOTS);
    activate(0, "in mid-traffic");
    traffic(0, 2, 50, 0);
    wait_cycles(600);

    // The reset table again, then the exchanged one, each activated while class 0 has traffic
    // on the PCs whose rows change, so that the PHY model sees the frame in which the copy lands.
    for (int round = 0; round < 2; round++) begin
      traffic(0, 0);
      wait_class_idle(0);
      write_rows(round == 0 ? reset_table() : swapped_table(), 0, SLOTS);
      traffic(0, 2, 50, 0);
      push_packet(0, activate_packet());
      wait_cycles(600);
    end
    rotate_classes();
    uncounted_entries();
    if (latency_checked < 20)
      fail($sformatf("only %0d read latencies checked", latency_checked));
  endtask

  // Requests of one class in which the older waits and the younger completes first: a read in
  // the write half of the frame, a write to the bank whose refresh is due, and completions
  // that queue up behind rsp_ready held low. Then random traffic with back-pressure.
  task automatic test_out_of_order();
    int older;
    int younger;
    int bank;
    int handles [3];

    // class 1: the read waits for its PC's read half, the write to the next PC does not
    wait_slot(64);
    push(1, 0, address(0, 5, 40, 1));
    older = last_handle;
    push(1, 1, address(1, 6, 41, 2), random_word());
    younger = last_handle;
    wait_answer(older);
    if (!answered_before(younger, older))
      fail("the write of cl1 in its write half was not answered before the older read");

    // class 2: ch5 pc0 refreshes its rotation bank in slot 121, so from slot 77 no ACT goes to it
    wait_slot(74);
    bank = rotation_bank[5][0];
    push(2, 1, address(2, bank, 42, 3), random_word());
    older = last_handle;
    push(2, 1, address(2, (bank + 8) % 16, 43, 4), random_word());
    younger = last_handle;
    wait_answer(older, 1000);
    if (!answered_before(younger, older))
      fail($sformatf("the write of cl2 to ch5 pc0 bank %0d was not answered before the older write to bank %0d",
                     (bank + 8) % 16, bank));

    // class 3: two reads to one address and a write complete while rsp_ready is low
    hold_ready[3] = 1;
    wait_slot(0);
    push(3, 0, address(0, 9, 44, 5));
    handles[0] = last_handle;
    push(3, 0, address(0, 9, 44, 5));
    handles[1] = last_handle;
    push(3, 1, address(3, 2, 45, 6), random_word());
    handles[2] = last_handle;
    wait_cycles(200);
    for (int i = 0; i < 3; i++)
      if (answer_seen.exists(handles[i]))
        fail("cl3 answered with rsp_ready held low");
    hold_ready[3] = 0;
    for (int i = 0; i < 3; i++)
      wait_answer(handles[i]);

    // random traffic, every class with its own kind of IDs
    rsp_ready_percent = 60;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      random_ids[c] = c % 2;
      id_count[c] = c == 3 ? 16 : ID_COUNT;
      traffic(c, 3, 50, c % 2);
    end
    wait_cycles(1000);
    traffic_off();
    wait_idle();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (model.overtakes[c] == 0)
        fail($sformatf("bench: no response of cl%0d passed an older request", c));
      if (!random_ids[c] && quick_reuse[c] == 0)
        fail($sformatf("bench: cl%0d never used an ID again right after its response", c));
    end
  endtask

  // req_ready may fall only when every tag is in use or the pool is full
  int ready_watch = -1;
  int ready_watch_pc = -1;

  always @(posedge ck_core) begin
    if (rst_n && ready_watch >= 0 && !req_ready[ready_watch]) begin
      if (ready_watch_pc >= 0 && queued[ready_watch_pc] < QUEUE_DEPTH + CLASS_POOL_ENTRIES)
        fail($sformatf("cl%0d req_ready low with %0d requests of PC %0d before their ACT, so its pool is not full",
                       ready_watch, queued[ready_watch_pc], ready_watch_pc));
      if (ready_watch_pc < 0 && model.outstanding(ready_watch) < CLASS_TAGS + CLASS_SKID_ENTRIES)
        fail($sformatf("cl%0d req_ready low with %0d requests outstanding, so a tag is free", ready_watch,
                       model.outstanding(ready_watch)));
    end
  end

  // Three classes hold rsp_ready low until every tag is in use, with reads, address errors
  // and refused packets, which complete at once while older requests wait. Class 0 also has
  // an activate refused by its table check, whose response must keep its tag.
  task automatic test_tags();
    slot_table_t changed;
    int refused;

    changed = reset_table();
    changed[60][0] = {1'b0, KIND_READ};
    changed[60][1] = {1'b0, KIND_WRITE};
    write_rows(changed, 60, 1);

    for (int c = 0; c < 3; c++) begin
      hold_ready[c] = 1;
      random_ids[c] = 1;
    end
    push_packet(0, activate_packet());
    refused = last_handle;
    for (int i = 0; i < CLASS_TAGS + 12; i++) begin
      for (int c = 0; c < 3; c++) begin
        if (i % 3 == 0 && i < 120)
          push(c, 0, address(i % 4, $urandom_range(15), $urandom_range(16383), $urandom_range(31)));
        else if (c == 1 && i % 3 == 1)
          push_packet(1, random_word());
        else
          push(c, $urandom_range(1), 27'h400_0000 | address(i % 4, 1, i, 1), random_word());
      end
    end
    ready_watch = 2;
    ready_watch_pc = -1;

    // the hold lasts until the ports stop taking requests
    begin
      longint quiet_since;
      int count;
      int last_count;
      quiet_since = cycle;
      last_count = -1;
      while (cycle - quiet_since < 100 && cycle < cycle_limit) begin
        @(posedge ck_core);
        count = model.outstanding(0) + model.outstanding(1) + model.outstanding(2);
        if (count != last_count)
          quiet_since = cycle;
        last_count = count;
      end
    end
    ready_watch = -1;
    for (int c = 0; c < 3; c++) begin
      if (most_outstanding[c] < CLASS_TAGS + CLASS_SKID_ENTRIES)
        fail($sformatf("cl%0d took only %0d requests with rsp_ready low, not every tag", c, most_outstanding[c]));
      if (most_outstanding[c] > CLASS_TAGS + CLASS_SKID_ENTRIES + CLASS_INPUT_REGISTERS)
        fail($sformatf("cl%0d took %0d requests with rsp_ready low, more than its tags, skid and input registers", c,
                       most_outstanding[c]));
      hold_ready[c] = 0;
    end
    wait_idle();
    if (!answer_seen.exists(refused) || !answer_err[refused])
      fail("the activate of an illegal table was not refused");
    write_rows(reset_table(), 60, 1);
    single_tag_steps();
  endtask

  // Every class holds rsp_ready low until its tags are in use, by writes and by address errors
  // that are writes, in random order. The responses then go one at a time, a random 3 to 6 cycles
  // apart for four frames, and each freed tag goes to the next request. In the write halves a
  // fetch reads a write-buffer bank in most cycles, so an address error often takes the only free
  // tag while its bank is being fetched. It must still take that tag, by the read rule.
  localparam int STEP_FRAMES = 4;

  task automatic single_tag_steps();
    longint start;
    bit filled;
    traffic_off();
    wait_idle();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      hold_ready[c] = 1;
      most_outstanding[c] = 0;
      for (int i = 0; i < 300; i++)
        if ($urandom_range(1))
          push(c, 1, address(i % 4, $urandom_range(15), 900 + i, 3), random_word());
        else
          push(c, 1, 27'h400_0000 | address(i % 4, 2, i, 1), random_word());
    end

    start = cycle;
    do begin
      @(posedge ck_core);
      filled = 1;
      for (int c = 0; c < NUM_CLASSES; c++)
        if (most_outstanding[c] < CLASS_TAGS + CLASS_SKID_ENTRIES)
          filled = 0;
    end while (!filled && cycle - start < 1000);
    if (!filled)
      fail("bench: a class did not take a request for every tag with rsp_ready low");

    start = cycle;
    while (cycle - start < STEP_FRAMES * SLOTS) begin
      @(negedge ck_core);
      for (int c = 0; c < NUM_CLASSES; c++)
        hold_ready[c] = 0;
      @(negedge ck_core);
      for (int c = 0; c < NUM_CLASSES; c++)
        hold_ready[c] = 1;
      wait_cycles($urandom_range(1, 4));
    end
    for (int c = 0; c < NUM_CLASSES; c++)
      hold_ready[c] = 0;
    wait_idle();
  endtask

  // One PC's queue full of one direction while requests to the class's other PCs go on, first
  // reads in the write half of the frame, then writes in the read half.
  task automatic test_full_pc();
    int pc;
    int passed;
    longint full_since;

    pc = 0;
    for (int phase = 0; phase < 2; phase++) begin
      bit write;
      int others [$];
      write = phase == 1;
      wait_slot(write ? 126 : 58);
      ready_watch = 0;
      ready_watch_pc = pc;
      for (int i = 0; i < QUEUE_DEPTH + CLASS_POOL_ENTRIES + 4; i++) begin
        push(0, write, address(0, i % 16, 500 + i + 40 * phase, i % 32), random_word());
        push(0, !write, address(1 + i % 3, i % 16, 600 + i, 3), random_word());
        others.push_back(last_handle);
      end

      // watch until the PC's direction comes round, when the pool starts to drain
      full_since = -1;
      while (slot_now() != (write ? 60 : 124)) begin
        @(posedge ck_core);
        if (full_since < 0 && queued[pc] >= QUEUE_DEPTH)
          full_since = cycle;
      end
      ready_watch = -1;
      passed = 0;
      foreach (others[i])
        if (accepted_in.exists(others[i]) && full_since >= 0 && accepted_in[others[i]] > full_since)
          passed++;
      if (most_queued[pc] < QUEUE_DEPTH + CLASS_POOL_ENTRIES)
        fail($sformatf("PC %0d had at most %0d requests before their ACT, so its pool never filled", pc,
                       most_queued[pc]));
      if (passed < 4)
        fail($sformatf("cl0 took only %0d requests for other PCs while the queue of PC %0d was full", passed, pc));
      wait_class_idle(0, 3000);
      most_queued[pc] = 0;
    end
  endtask

  // rsp_ready in every pattern: isolated requests at their fixed times, toggled every cycle,
  // long spells low, and random
  task automatic test_response_port();
    longint checked;
    checked = latency_checked;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      isolated[c] = 1;
      for (int index = 0; index < 4; index++) begin
        push(c, 1, address(index, 2 * index, 50 + c, 3), random_word());
        push(c, 0, address(index, 2 * index + 1, 51 + c, 4));
      end
    end
    wait_idle();
    if (latency_checked - checked < 32)
      fail($sformatf("bench: only %0d isolated answer times checked", latency_checked - checked));

    low_spell = 60;
    high_spell = 20;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      isolated[c] = 0;
      ready_mode[c] = c < 2 ? READY_TOGGLE : READY_SPELLS;
      traffic(c, 3, 50, 0);
    end
    wait_cycles(1000);
    for (int c = 0; c < NUM_CLASSES; c++)
      ready_mode[c] = READY_RANDOM;
    rsp_ready_percent = 50;
    wait_cycles(500);
    traffic_off();
    wait_idle();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (back_to_back[c] < 20)
        fail($sformatf("bench: cl%0d answered in consecutive cycles only %0d times", c, back_to_back[c]));
      if (held_responses[c] < 50)
        fail($sformatf("bench: cl%0d held a response for rsp_ready only %0d times", c, held_responses[c]));
    end
  endtask

  // Core resets land on chosen cycles of a read bundle, from cycle 5 after an ACT to
  // each cycle of the burst's crossing into ck_core (RDA + 16 to RDA + 23).
  task automatic test_core_reset();
    int offsets [9] = '{-5, 16, 17, 18, 19, 20, 21, 22, 23};
    int channel;
    cycle_limit = 16000;
    for (int c = 0; c < NUM_CLASSES; c++)
      traffic(c, 3, 60, 0);
    wait_cycles(300 + $urandom_range(200));
    foreach (offsets[i]) begin
      if (offsets[i] < 0) begin
        wait_act(channel);
        wait_cycles(-offsets[i] - 1);
      end else begin
        wait_column(0, channel);
        wait_cycles(offsets[i] - 1);
      end
      note($sformatf("core reset at %0d cycles after the %s on ch%0d", offsets[i] < 0 ? -offsets[i] : offsets[i],
                     offsets[i] < 0 ? "ACT" : "RDA", channel));
      core_reset();
      wait_cycles(300 + $urandom_range(50));
      check_alignment();
    end

    // a core reset in the cycle after a REFSB, whose bank is still refreshing at release
    wait_refresh(channel);
    note($sformatf("core reset after a REFSB on ch%0d", channel));
    core_reset();
    wait_cycles(300);
    check_alignment();
    reset_with_backlog();

    traffic_off();
    wait_idle();
    queue_pairs();
    write_reset_sweep();
  endtask

  // rst_n while requests wait in the dispatch pool and responses wait in the completion queue
  // and the skid buffer. Nothing accepted before the reset may be answered. The request
  // presented when req_ready rises is taken at once, and a read behind it returns the word of
  // a write answered before the reset.
  task automatic reset_with_backlog();
    logic [255:0] words [NUM_CLASSES];
    int handles [NUM_CLASSES];
    longint ready_from [NUM_CLASSES];
    bit settled;

    traffic_off();
    wait_idle();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      words[c] = random_word();
      push(c, 1, address(2, 9, 700 + c, 4), words[c]);
    end
    wait_idle();

    wait_slot(58);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      hold_ready[c] = 1;
      for (int i = 0; i < QUEUE_DEPTH + 4; i++) begin
        push(c, 0, address(0, i % 16, 710 + i, 1));
        push(c, 1, address(1 + i % 3, i % 16, 730 + i, 2), random_word());
      end
    end
    wait_cycles(60);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      longint first;
      first = model.first_done(c);
      if (first < 0 || first >= cycle - 5)
        fail($sformatf("bench: cl%0d has no completed response waiting at the reset", c));
      if (queued[4 * c] <= QUEUE_DEPTH)
        fail($sformatf("bench: cl%0d has no request for PC %0d waiting in its pool at the reset", c, 4 * c));
    end

    traffic_off();
    @(negedge ck_core);
    rst_n = 0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      requests[c].delete();
      hold_ready[c] = 0;
    end
    wait_cycles(4);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      push(c, 0, address(2, 9, 700 + c, 4));
      handles[c] = last_handle;
      ready_from[c] = -1;
    end
    repeat (RESET_MIN_CYCLES - 4) @(negedge ck_core);
    rst_n = 1;

    // the first cycle with req_ready high
    do begin
      @(posedge ck_core);
      settled = 1;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (ready_from[c] < 0 && req_ready[c])
          ready_from[c] = cycle;
        if (ready_from[c] < 0)
          settled = 0;
      end
    end while (!settled && cycle < cycle_limit);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      wait_answer(handles[c]);
      if (first_accept[c] != ready_from[c])
        fail($sformatf("cl%0d request presented during the reset was not taken in the first cycle of req_ready", c));
      if (answer_seen.exists(handles[c]) && answer_err[handles[c]])
        fail($sformatf("cl%0d read taken in the first cycle after the reset answered with rsp_err", c));
    end
    wait_cycles(300);
  endtask

  // Every ordered pair of queue entries, on every PC, once as a read that waits only for an older
  // write to its address. The queues take requests from the first cycle after a core reset, and no
  // ACT comes for 141 cycles, so each round lays out all twelve entries in order (a queue fills its
  // lowest free entry): reads at six entries and writes at the other six. The reads leave in the
  // first read slots, and each entry they free takes a read of one write's address, since the port
  // sends it only on that read's credit. The pairs of each round are one matching of the twelve
  // entries, and the 22 rounds give both orders of each pair. Every round but the last ends in a
  // core reset during the write slots, before its waiting reads can issue, and the last one
  // completes and returns the written words.
  task automatic queue_pairs();
    int rounds;
    rounds = 2 * (QUEUE_DEPTH - 1);
    for (int round = 0; round < rounds; round++) begin
      int partner [QUEUE_DEPTH];
      bit reader [QUEUE_DEPTH];
      int turn;
      int row;

      // one matching of the entries, each pair with its reader
      turn = round % (QUEUE_DEPTH - 1);
      partner[QUEUE_DEPTH - 1] = turn;
      partner[turn] = QUEUE_DEPTH - 1;
      reader[QUEUE_DEPTH - 1] = round < QUEUE_DEPTH - 1;
      reader[turn] = round >= QUEUE_DEPTH - 1;
      for (int k = 1; k < QUEUE_DEPTH / 2; k++) begin
        int first;
        int second;
        first = (turn + k) % (QUEUE_DEPTH - 1);
        second = (turn + QUEUE_DEPTH - 1 - k) % (QUEUE_DEPTH - 1);
        partner[first] = second;
        partner[second] = first;
        reader[first] = round < QUEUE_DEPTH - 1;
        reader[second] = round >= QUEUE_DEPTH - 1;
      end

      // layout, entry e on bank e + 1, pushed during the reset
      row = 200 + round;
      @(negedge ck_core);
      rst_n = 0;
      for (int e = 0; e < QUEUE_DEPTH; e++)
        for (int c = 0; c < NUM_CLASSES; c++)
          for (int index = 0; index < 4; index++)
            if (reader[e])
              push(c, 0, address(index, e + 1, row, 1));
            else
              push(c, 1, address(index, e + 1, row, 2), random_word());
      for (int e = 0; e < QUEUE_DEPTH; e++)
        for (int c = 0; c < NUM_CLASSES; c++)
          for (int index = 0; index < 4; index++)
            if (reader[e])
              push(c, 0, address(index, partner[e] + 1, row, 2));
      repeat (RESET_MIN_CYCLES) @(negedge ck_core);
      rst_n = 1;
      if (round == rounds - 1)
        break;

      // The reset waits for the column commands of the last read slots (slot 67 of the second
      // frame), since a read is told from a write only there. The writes issue meanwhile.
      wait_cycles(SLOTS + 100);
      for (int c = 0; c < NUM_CLASSES; c++)
        if (requests[c].size() > 0)
          fail($sformatf("bench: cl%0d still holds %0d requests of queue round %0d", c, requests[c].size(), round));
    end
    wait_idle();
  endtask

  // One write per core reset, with the partition's registered reset first active in cycle
  // WRA + j, j = -1 to 7, on pc0 and pc1 in turn. The top's synchronizer, its root and
  // distribution registers and the partition's input register put that cycle three after the
  // one in which rst_n is sampled low. The PHY model fails any WRA on the bus that misses a beat.
  // The write is never answered, and a read after the reset finds the new word whenever the WRA
  // was on the bus and the old one otherwise.
  localparam int PARTITION_RESET_DELAY = 3;

  task automatic write_reset_sweep();
    cycle_limit = cycle + 4000;
    for (int j = -1; j <= 7; j++) begin
      int class_id;
      int index;
      int pc_id;
      int channel;
      int pc;
      int bank;
      int row;
      logic [26:0] addr;
      logic [255:0] old_word;
      logic [255:0] new_word;
      logic [255:0] expected;
      int write_handle;
      int read_handle;
      longint act;
      longint wra;
      longint fall;
      bit on_bus;

      class_id = (j + 1) % NUM_CLASSES;
      index = (j + 1) % 2;
      pc_id = int'(model.active_map.list[class_id][index]);
      channel = pc_id / 2;
      pc = pc_id % 2;
      bank = j + 2;
      row = 901 + j;
      addr = address(index, bank, row, 3);

      // old word, answered before the reset
      old_word = random_word();
      push(class_id, 1, addr, old_word);
      wait_answer(last_handle);
      new_word = random_word();
      push(class_id, 1, addr, new_word);
      write_handle = last_handle;
      wait_bank_act(channel, pc, bank, act);
      if (act < 0)
        continue;

      // reset fall and WRA sample, in whichever order they come
      wra = act + T_RCD;
      fall = wra + j - PARTITION_RESET_DELAY;
      on_bus = 0;
      fork
        begin
          wait (cycle == fall);
          rst_n = 0;
        end
        begin
          do
            @(posedge ck_core);
          while (cycle < wra);
          on_bus = col_valid[channel] && col_write[channel] && int'(col_pc[channel]) == pc
                   && int'(col_bank[channel]) == bank;
        end
      join
      wait (cycle == fall + RESET_MIN_CYCLES);
      rst_n = 1;
      note($sformatf("core reset registered in the partition %0d cycles after a WRA on ch%0d pc%0d, WRA %s", j, channel,
                     pc, on_bus ? "on the bus" : "not issued"));
      if (on_bus != (j >= 0))
        fail($sformatf("WRA on ch%0d pc%0d %s with the partition's reset from %0d cycles after it", channel, pc,
                       on_bus ? "issued" : "missing", j));

      // read back
      push(class_id, 0, addr);
      read_handle = last_handle;
      wait_answer(read_handle);
      if (answer_seen.exists(write_handle))
        fail($sformatf("cl%0d write cut by a core reset %0d cycles after its WRA was answered", class_id, j));
      expected = on_bus ? new_word : old_word;
      if (answer_seen.exists(read_handle) && (answer_err[read_handle] || answer_rdata[read_handle] != expected))
        fail($sformatf("cl%0d read after a core reset %0d cycles after the WRA on ch%0d pc%0d returned %h..., not the %s word %h...",
                       class_id, j, channel, pc, answer_rdata[read_handle][63:0], on_bus ? "new" : "old",
                       expected[63:0]));
    end
  endtask

  // read-path reset on each channel in turn, released at a chosen time
  task automatic release_read_reset(int channel, real at);
    if (at > $realtime)
      #(at - $realtime);
    rck_rst_n[channel] = 1;
  endtask

  task automatic test_read_reset();
    cycle_limit = cycle + 8000;
    for (int c = 0; c < NUM_CLASSES; c++)
      traffic(c, 3, 70, 0);
    wait_cycles(300);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      longint fall;
      longint slot;
      real offset;
      #(period_ns * real'($urandom_range(999)) / 1000.0);
      fall = cycle;
      allow_loss(n, fall - 30, fall + RESET_MIN_CYCLES + 140);
      case (n)
        2, 3: begin
          for (int p = 0; p < NUM_PCS; p++)
            for (int d = 0; d < NUM_DWORDS; d++)
              rck_running[n][p][d] = 0;
          #(period_ns * 3.3);
          rck_rst_n[n] = 0;
          if (n == 2) begin
            wait_cycles(20);
            for (int p = 0; p < NUM_PCS; p++)
              for (int d = 0; d < NUM_DWORDS; d++)
                rck_running[n][p][d] = 1;
            wait_cycles(RESET_MIN_CYCLES - 20);
            rck_rst_n[n] = 1;
          end else begin
            wait_cycles(RESET_MIN_CYCLES);
            rck_rst_n[n] = 1;
            wait_cycles(20);
            for (int p = 0; p < NUM_PCS; p++)
              for (int d = 0; d < NUM_DWORDS; d++)
                rck_running[n][p][d] = 1;
          end
          note($sformatf("read-path reset on ch%0d with its read clocks stopped", n));
        end
        default: begin
          rck_rst_n[n] = 0;
          wait_cycles(20);
          stray_slot[n] = cycle + 5;
          wait_cycles(10);

          // stray beats around the release: before, between and after the two beats
          slot = fall + RESET_MIN_CYCLES + 2;
          stray_slot[n] = slot;
          offset = n < 2 ? 0.3 * real'(n) : 0.5 * real'(2 * n - 9);
          release_read_reset(n, period_ns * (0.5 + real'(slot) + rck_phase[n][0][0] + offset));
          note($sformatf("read-path reset on ch%0d released %0.2f periods from a stray burst", n, offset));
        end
      endcase
      wait_cycles(150);
    end
    stopped_clock_resets();
    read_reset_sweep();
  endtask

  // A read-path reset on every channel at once, each with one read clock stopped from just
  // before the fall until 200 cycles after the release: dword n mod 4 on channel n, so every
  // dword of both PCs is left in reset on two channels. The stop outlasts a frame, so read
  // slots come while that domain is still in reset. The PHY model fails a read bundle that
  // comes before all four domains have left reset and 32 more cycles have passed.
  localparam int STOPPED_AFTER_RELEASE = 200;

  int stopped_running;

  task automatic stopped_clock_reset(int channel);
    int pc;
    int d;
    longint fall;
    pc = channel / 2 % 2;
    d = channel % 2;
    #(period_ns * real'($urandom_range(999)) / 1000.0);
    fall = cycle;
    allow_loss(channel, fall - 30, fall + RESET_MIN_CYCLES + STOPPED_AFTER_RELEASE + 140);
    rck_running[channel][pc][d] = 0;
    #(period_ns * 3.3);
    rck_rst_n[channel] = 0;
    wait_cycles(RESET_MIN_CYCLES);
    rck_rst_n[channel] = 1;
    wait_cycles(STOPPED_AFTER_RELEASE);
    rck_running[channel][pc][d] = 1;
    note($sformatf("read-path reset on ch%0d with the read clock of pc%0d dw%0d stopped until %0d cycles after the release",
                   channel, pc, d, STOPPED_AFTER_RELEASE));
    wait_cycles(150);
    stopped_running--;
  endtask

  task automatic stopped_clock_resets();
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      automatic int channel = n;
      stopped_running++;
      fork
        stopped_clock_reset(channel);
      join_none
    end
    wait (stopped_running == 0);
  endtask

  // A read-path reset for one read per value of k, on channel k mod 8, falling k / 4 periods
  // after the edge that starts RDA + 15, k = 0 to 27. The first beat of dw0 is moved to its
  // latest, 50 ps before RDA + 18, and that of dw1 early to RDA + 16.3, so the falls land before,
  // between and after the beats of both dwords. Reads with their RDA in R - 17 or later, where R
  // is the cycle of the fall, must end in rsp_err, and reads after the resynchronization must
  // return their own words.
  int sweeps_running;

  task automatic read_reset_at(int channel, int k);
    longint rda;
    longint fall;
    real at;
    do
      @(posedge ck_core);
    while (!(col_valid[channel] && !col_write[channel]));
    rda = cycle;
    fall = rda + 15 + k / 4;
    at = period_ns * (0.5 + real'(rda) + 15.0 + real'(k) / 4.0);
    #(at - $realtime);
    rck_rst_n[channel] = 0;
    allow_loss(channel, fall - 30, fall - 18);
    require_loss(channel, fall - 17, fall + RESET_MIN_CYCLES);
    reads_held_until[channel] = fall + RESET_MIN_CYCLES + 140;
    note($sformatf("read-path reset on ch%0d %0.2f periods after the RDA in cycle %0d", channel, 15.0 + real'(k) / 4.0,
                   rda));
    #(period_ns * real'(RESET_MIN_CYCLES));
    rck_rst_n[channel] = 1;
    wait_cycles(120);
    sweeps_running--;
  endtask

  task automatic read_reset_sweep();
    traffic_off();
    wait_idle();
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      for (int p = 0; p < NUM_PCS; p++) begin
        rck_phase[n][p][0] = 0.0;
        rck_flight[n][p][0] = 2.0 * period_ns - 0.050;
        rck_phase[n][p][1] = 0.3;
        rck_flight[n][p][1] = 0.0;
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++)
      traffic(c, 3, 70, 0);
    wait_cycles(100);
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        automatic int channel = n;
        automatic int k = 8 * round + n;
        if (k < 28) begin
          sweeps_running++;
          fork
            read_reset_at(channel, k);
          join_none
        end
      end
      wait (sweeps_running == 0);
    end
    $display("read-path reset sweep: %0d reads answered with the rsp_err they must carry", errors_required);
    if (errors_required == 0)
      fail("no read answered in the cycles that must end in rsp_err");
  endtask

  task automatic test_resets_together();
    longint fall;
    for (int c = 0; c < NUM_CLASSES; c++)
      traffic(c, 3, 60, 0);
    wait_cycles(300 + $urandom_range(100));

    // all resets in the same cycle
    @(negedge ck_core);
    rst_n = 0;
    for (int n = 0; n < NUM_CHANNELS; n++)
      rck_rst_n[n] = 0;
    repeat (RESET_MIN_CYCLES) @(negedge ck_core);
    rst_n = 1;
    for (int n = 0; n < NUM_CHANNELS; n++)
      rck_rst_n[n] = 1;
    wait_cycles(350);
    check_alignment();

    // read-path resets around a core reset
    fall = cycle;
    for (int n = 0; n < NUM_CHANNELS; n++)
      allow_loss(n, fall - 30, fall + RESET_MIN_CYCLES + 150);
    for (int n = 0; n < NUM_CHANNELS; n++)
      rck_rst_n[n] = 0;
    wait_cycles(10);
    core_reset();
    wait_cycles(10);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      #(period_ns * 0.37);
      rck_rst_n[n] = 1;
    end
    wait_cycles(350);
    check_alignment();
  endtask

  // Every read clock drifts through a full period from its own start phase, up or down, each
  // starting at its own time and ending together. Halfway, one burst on ch2 is held back past
  // its release, and the reads of class 1 that follow on ch2 must return correct data.
  task automatic test_drift();
    int span;
    if (!$value$plusargs("drift_cycles=%d", span))
      span = 2400;
    cycle_limit = span + 3000;
    drift_from = cycle + 100;
    drift_to = drift_from + span;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      isolated[c] = c < 3;
      traffic(c, isolated[c] ? 1 : 3, isolated[c] ? 80 : 70, isolated[c] ? 1 : 0);
    end
    wait (cycle >= drift_from + span / 2);
    late_slots = 5;
    late_channel = 2;
    wait (cycle >= drift_to);
    traffic_off();
    wait_idle();
    if (late_rda < 0)
      fail("bench: no burst was held back");
    else if (reads_after_late == 0)
      fail($sformatf("no read on ch%0d checked after its late burst", late_burst_channel));

    $display("drift over %0d cycles: %0d reads checked, %0d of them at the class port's fixed latency", span,
             reads_checked, latency_checked);
    $display("drift: %0d write-pointer updates within %0.0f ps of a ck_core edge, %0d of them taken a cycle late",
             aperture_updates, 1000.0 * aperture_ns / 2.0, late_updates);
    $display("drift: least margin %0.0f ps from a write-pointer update to the ck_core edge that must load it",
             1000.0 * least_margin_ns);
    if (reads_checked == 0)
      fail("no read checked");
    if (latency_checked < 60)
      fail($sformatf("only %0d read latencies checked", latency_checked));
    if (late_updates == 0)
      fail("no write-pointer update was taken late");
  endtask

  // Right after a reset, ch0 pc0 and ch7 pc1 each get a read to bank 0 and then one to bank 1.
  // Bank 0 is idle after the PREA, and frame 1's lookahead for it starts in row 76, so both reads
  // issue among the read entries of frame 1, which begins with the PREA.
  task automatic refresh_after_reset();
    int classes [2] = '{0, 3};
    int indices [2] = '{0, 3};
    int channel [2];
    int pc [2];
    longint previous [2];
    longint start;
    bit done;

    foreach (classes[i]) begin
      int pc_id;
      pc_id = int'(model.active_map.list[classes[i]][indices[i]]);
      channel[i] = pc_id / 2;
      pc[i] = pc_id % 2;
      previous[i] = last_act[channel[i]][pc[i]][0];
      push(classes[i], 0, address(indices[i], 0, 90 + i, 4));
      push(classes[i], 0, address(indices[i], 1, 90 + i, 4));
    end

    start = cycle;
    do begin
      @(posedge ck_core);
      done = 1;
      foreach (classes[i])
        if (last_act[channel[i]][pc[i]][0] == previous[i])
          done = 0;
    end while (!done && cycle - start < 3 * SLOTS + 100);

    foreach (classes[i]) begin
      longint at;
      int last_row;
      at = last_act[channel[i]][pc[i]][0];
      last_row = reset_position(channel[i], pc[i]) + 52;
      if (at == previous[i])
        fail($sformatf("no ACT to ch%0d pc%0d bank 0 within %0d cycles of the reset", channel[i], pc[i], cycle - start));
      else if (at - prea_cycle[channel[i]] > last_row)
        fail($sformatf("read to ch%0d pc%0d bank 0 after a reset had its ACT %0d cycles after the PREA, past the read entries of frame 1 (last in row %0d)",
                       channel[i], pc[i], at - prea_cycle[channel[i]], last_row));
    end
    wait_idle();
  endtask

  // ch0 pc0 refreshes in rows 104 and 120, and class 0 writes to it at full rate, to the four
  // banks from the rotation on. Each refresh entry must issue its REFSB, and the PHY model fails
  // an ACT to the bank due at an entry in the 44 slots before it. At most 8 writes are outstanding,
  // so that each takes its bank soon after it was drawn.
  task automatic refresh_twice();
    longint checked;
    longint start;
    write_rows(refresh_twice_table(), 104, 1);
    activate(0, "with ch0 pc0 refresh entries in rows 104 and 120");
    refresh_entries_from = cycle + SLOTS;
    checked = refresh_entries_checked;
    start = cycle;
    while (cycle - start < 6 * SLOTS) begin
      if (requests[0].size() + model.outstanding(0) < 8)
        push(0, 1, address(0, (rotation_bank[0][0] + $urandom_range(3)) % 16, $urandom_range(16383),
                           $urandom_range(31)), random_word());
      @(posedge ck_core);
    end
    refresh_entries_from = -1;
    if (refresh_entries_checked - checked < 8 * NUM_CHANNELS)
      fail($sformatf("bench: only %0d refresh entries checked", refresh_entries_checked - checked));
    wait_class_idle(0, 3000);
  endtask

  // With refresh_rotation_table, ch0 pc0 refreshes seven times a frame, so its rotation moves on by
  // 7 banks a frame and within 16 frames every bank is the rotation bank at the start of a frame,
  // with one to six entries ahead. Class 0 writes to the banks in turn, up to 12 outstanding, which
  // keeps a request to nearly every bank waiting. The PHY model fails an ACT to the bank due at an
  // entry in the 44 slots before it, and an ACT or an unused write slot that passes over an older
  // write whose bank is idle and not due, so a hold on the wrong bank fails either way. Six entries
  // 8 rows apart all lie ahead only in the 3 rows before the first of them, where table rule 6
  // allows no ACT of the PC, so no legal table lets the hold of a sixth bank decide an ACT.
  localparam int ROTATION_FRAMES = 32;

  task automatic refresh_rotation();
    int bank;
    int previous;
    int steps;
    longint start;
    longint answered;
    write_rows(refresh_rotation_table(), 0, SLOTS);
    activate(0, "with ch0 pc0 refresh entries in row 44 and every 8 rows from 84 to 124");
    refresh_entries_from = cycle + SLOTS;
    bank = $urandom_range(15);
    previous = rotation_bank[0][0];
    steps = 0;
    answered = responses[0];
    start = cycle;
    while (cycle - start < ROTATION_FRAMES * SLOTS) begin
      if (requests[0].size() + model.outstanding(0) < 12) begin
        push(0, 1, address(0, bank, $urandom_range(16383), $urandom_range(31)), random_word());
        bank = (bank + 1) % 16;
      end
      @(posedge ck_core);
      steps += (rotation_bank[0][0] - previous + 16) % 16;
      previous = rotation_bank[0][0];
    end
    refresh_entries_from = -1;
    $display("refresh rotation: ch0 pc0 rotation moved %0d banks, %0d writes answered in %0d frames", steps,
             responses[0] - answered, ROTATION_FRAMES);
    if (steps < 7 * (ROTATION_FRAMES - 1))
      fail($sformatf("bench: ch0 pc0 rotation moved only %0d banks in %0d frames", steps, ROTATION_FRAMES));
    wait_class_idle(0, 3000);
  endtask

  task automatic test_refresh_lookahead();
    refresh_after_reset();
    refresh_twice();
    refresh_rotation();
  endtask

  // Thirty reads of ch0 pc0, one every 4 cycles from row 0 of a frame, and one of them after the
  // first loses a beat of one dword, a different beat and dword in each round. That read must
  // end in rsp_err with rsp_rdata 0, and the agents fail any read that returns another's word.
  // The read clocks of ch0 pc0 sit 0 to 250 ps after their earliest phase.
  task automatic test_lost_beat();
    int beats [4] = '{1, 0, 0, 1};
    int dwords [4] = '{1, 0, 1, 0};
    real phases [NUM_DWORDS];
    int answered;

    for (int d = 0; d < NUM_DWORDS; d++)
      phases[d] = rck_phase[0][0][d];
    answered = lost_answered;
    for (int round = 0; round < 4; round++) begin
      for (int d = 0; d < NUM_DWORDS; d++)
        rck_phase[0][0][d] = 0.1 * real'((round + d) % 3);
      wait_slot(100);
      lose_pc = 0;
      lose_count = $urandom_range(1, 10);
      lose_beat = beats[round];
      lose_dword = dwords[round];
      lose_channel = 0;
      for (int i = 0; i < PER_PC_LIMIT; i++)
        push(0, 0, address(0, i % 16, 400 + 40 * round + i, i % 32));
      wait_class_idle(0, 3000);
      if (lose_channel >= 0)
        fail($sformatf("bench: no beat left out in round %0d", round));
      wait_cycles(150);
    end
    if (lost_answered - answered != 4)
      fail($sformatf("only %0d of 4 reads with a lost beat answered with rsp_err", lost_answered - answered));
    for (int d = 0; d < NUM_DWORDS; d++)
      rck_phase[0][0][d] = phases[d];
  endtask

  // Class 1 lists each of its PCs twice with k = 3, then four times with k = 4. A write through one
  // list entry and a read through another that names the same PC, with the same bank, row and
  // column, meet on one location. With k = 4 the rows reach address bit 26.
  task automatic test_class_alias();
    class_map_t map;
    logic [255:0] word;
    int write_handle;
    int read_handle;

    map = reset_map();
    map.k[1] = 3'd3;
    for (int j = 0; j < 8; j++)
      map.list[1][j] = 4'(4 + j % 4);
    write_map(map, 1);
    activate(0, "of class 1 with PCs 4 to 7 listed twice");

    word = random_word();
    push(1, 1, address(1, 9, 300, 12, 3), word);
    write_handle = last_handle;
    push(1, 0, address(5, 9, 300, 12, 3));
    read_handle = last_handle;
    for (int j = 0; j < 8; j++) begin
      push(1, 1, address(j, j, 310 + j, j, 3), random_word());
      push(1, 0, address(j ^ 4, j, 310 + j, j, 3));
    end
    push(1, 0, 27'h400_0000 | address(2, 3, 4, 5, 3));
    wait_class_idle(1);
    if (!answered_before(write_handle, read_handle))
      fail("cl1 read through list entry 5 answered before the write through entry 1 to its location");
    else if (answer_err[read_handle] || answer_rdata[read_handle] != word)
      fail("cl1 read through list entry 5 did not return the word written through entry 1");

    map.k[1] = 3'd4;
    for (int j = 0; j < 16; j++)
      map.list[1][j] = 4'(4 + j % 4);
    write_map(map, 1);
    activate(0, "of class 1 with k = 4");
    for (int j = 0; j < 16; j++) begin
      push(1, 1, address(j, 15 - j, 16383 - j, 31 - j, 4), random_word());
      push(1, 0, address((j + 4) % 16, 15 - j, 16383 - j, 31 - j, 4));
    end
    wait_class_idle(1);
  endtask

  // Table rule 7. The spread table is legal. Moving PC 5's only write to one row after its
  // refresh (row 70), or to five rows after its read (row 15), puts it in a shadow, and the
  // activate refuses both. The reset table with ch0 pc0 refreshing twice keeps its writes clear.
  task automatic test_shadowed_entries();
    slot_table_t spread;
    slot_table_t after_refresh;
    slot_table_t after_read;
    logic [255:0] word;

    spread = spread_table();
    after_refresh = spread;
    after_refresh[42][2] = '0;
    after_refresh[70][2] = {1'b1, KIND_WRITE};
    after_read = spread;
    after_read[42][2] = '0;
    after_read[15][2] = {1'b1, KIND_WRITE};
    if (!table_legal(spread, reset_map()) || table_legal(after_refresh, reset_map())
        || table_legal(after_read, reset_map()) || !table_legal(refresh_twice_table(), reset_map()))
      fail("bench: rule 7 does not judge the spread tables as intended");

    write_rows(spread, 0, SLOTS);
    activate(0, "of a table with every PC's entries spread out");
    word = random_word();
    push(1, 1, address(1, 4, 50, 6), word);
    push(1, 0, address(1, 4, 50, 6));
    wait_class_idle(1);

    write_rows(after_refresh, 42, 1);
    write_rows(after_refresh, 70, 1);
    activate(1, "with PC 5's only write one row after its refresh");
    write_rows(after_read, 15, 1);
    write_rows(after_read, 70, 1);
    activate(1, "with PC 5's only write five rows after its read");

    write_rows(refresh_twice_table(), 0, SLOTS);
    activate(0, "of the reset table with ch0 pc0 refresh entries in rows 104 and 120");
  endtask

  // Requests of one class to one PC that keep bank 3 busy at every entry of the other direction.
  // Either feed_write requests to bank 3 alternate with requests of the other direction to the
  // other banks, with the class port never idle, or four feed_write requests to bank 3 are kept
  // in flight. Their rows start at 16, clear of the late request in row 9.
  bit feed_on = 0;
  bit feed_alternate;
  bit feed_write;
  bit feed_to_bank = 1;
  int feed_class;
  int feed_index;

  always @(posedge ck_core) begin
    if (feed_on && feed_alternate && requests[feed_class].size() < 2) begin
      int bank;
      bit write;
      bank = 3;
      write = feed_write;
      if (!feed_to_bank) begin
        bank = $urandom_range(14);
        if (bank >= 3)
          bank++;
        write = !feed_write;
      end
      push(feed_class, write, address(feed_index, bank, 16 + $urandom_range(16367), $urandom_range(31)), random_word());
      feed_to_bank = !feed_to_bank;
    end
    if (feed_on && !feed_alternate && requests[feed_class].size() + model.outstanding(feed_class) < 4)
      push(feed_class, feed_write, address(feed_index, 3, 16 + $urandom_range(16367), $urandom_range(31)),
           random_word());
  end

  // Once a request is the oldest of its PC for AGE_LIMIT cycles, its PC queue takes no request of the
  // other direction to its bank until it issues.
  localparam int OLDEST_AGE_LIMIT = 512;

  // A bound on the late request's answer, counted from its push. The requests ahead of it take at
  // least one entry of each direction a frame (ahead_frames), and refreshes of bank 3, which shut it
  // for REFRESH_LOOKAHEAD and T_RFCSB (172 cycles), can cost two frames more. After OLDEST_AGE_LIMIT
  // cycles as the oldest, its bank is idle within a frame, its next entry follows within another,
  // and a refresh can cost a third. The port and the answer take at most 64 cycles.
  function automatic int late_bound(int ahead_frames);
    return (ahead_frames + 5) * SLOTS + OLDEST_AGE_LIMIT + 64;
  endfunction

  // The feed runs for 400 cycles and a random part of a refresh rotation (16 frames), so that seeds
  // meet the refresh of bank 3 at different times. Then one request to bank 3 row 9 column 4 of the
  // feed's PC, against the feed's direction, must be answered within bound cycles. Once it is the
  // oldest of its PC, only the queue's hold can free its bank, so its ACT must come OLDEST_AGE_LIMIT
  // to OLDEST_AGE_LIMIT plus four frames later. The bench takes it as the oldest from the later of
  // the last older request's ACT and its own dispatch, which is within 16 cycles of the queue's view.
  // The PHY model does not know the hold, so the prompt check is off from the hold to the ACT.
  task automatic late_request(int pc, int bound, int drain_limit, string what);
    int late;
    bit late_write;
    longint start;
    longint behind_at;
    longint oldest_from;
    longint act;
    string name;
    late_write = !feed_write;
    name = late_write ? "write" : "read";
    feed_to_bank = 1;
    feed_on = 1;
    wait_cycles(400 + $urandom_range(16 * SLOTS - 1));
    push(feed_class, late_write, address(feed_index, 3, 9, 4), random_word());
    late = last_handle;
    start = cycle;
    behind_at = -1;
    oldest_from = -1;
    act = -1;
    while (!answer_seen.exists(late) && cycle - start < bound) begin
      int position;
      @(posedge ck_core);
      position = -1;
      foreach (waiting[pc][i])
        if (position < 0 && waiting[pc][i].write == late_write && waiting[pc][i].bank == 4'd3
            && waiting[pc][i].row == 14'd9 && waiting[pc][i].column == 5'd4)
          position = i;
      if (position > 0)
        behind_at = cycle;
      if (position == 0 && oldest_from < 0 && waiting[pc][0].dispatched != NOT_DISPATCHED) begin
        oldest_from = behind_at >= 0 ? cycle - T_RCD : longint'(waiting[pc][0].accepted);
        if (longint'(waiting[pc][0].dispatched) > oldest_from)
          oldest_from = longint'(waiting[pc][0].dispatched);
      end
      if (position < 0 && accepted_in.exists(late) && act < 0)
        act = cycle - T_RCD;
      prompt_check = !(oldest_from >= 0 && act < 0 && cycle >= oldest_from + OLDEST_AGE_LIMIT - 16);
    end
    prompt_check = 1;
    feed_on = 0;

    if (!answer_seen.exists(late)) begin
      fail($sformatf("cl%0d %s to PC %0d bank 3 not answered within %0d cycles of its push, %s", feed_class, name,
                     pc, bound, what));
    end else begin
      $display("late %s to PC %0d bank 3 %s: oldest %0d cycles after its push, ACT %0d cycles later, answered %0d cycles after its push (bound %0d)",
               name, pc, what, oldest_from - start, act - oldest_from, answered_in[late] - start, bound);
      if (oldest_from < 0 || act < 0)
        fail($sformatf("bench: the late %s to PC %0d was not followed to its ACT", name, pc));
      else if (act - oldest_from < OLDEST_AGE_LIMIT - 16 || act - oldest_from > OLDEST_AGE_LIMIT + 4 * SLOTS)
        fail($sformatf("cl%0d %s to PC %0d bank 3 had its ACT %0d cycles after it was the oldest, not %0d to %0d, %s",
                       feed_class, name, pc, act - oldest_from, OLDEST_AGE_LIMIT, OLDEST_AGE_LIMIT + 4 * SLOTS, what));
    end
    wait_class_idle(feed_class, drain_limit);
  endtask

  // The spread table is legal (PC 5 reads in row 10, writes in row 42 and refreshes in row 69),
  // and so is the table with PC 5's only write moved to row 120, 18 rows before its read counting
  // round the frame. In each, steady requests of one direction to bank 3 keep the bank busy at
  // the entry of the other direction, and a late request of that direction must still issue. At
  // most four requests are ahead of it. PC 5's write 13 rows after its read, or its read 12 rows
  // after its write, is clear, and one row less puts the entry in the turnaround shadow. A refused
  // table that the RTL takes anyway is followed by the model.
  task automatic test_busy_shadow();
    slot_table_t spread;
    slot_table_t write_before_read;
    slot_table_t write_after_gap;
    slot_table_t write_in_gap;
    slot_table_t read_after_gap;
    slot_table_t read_in_gap;
    bit taken;

    cycle_limit = cycle + 20000;
    spread = spread_table();
    write_before_read = spread;
    write_before_read[42][2] = '0;
    write_before_read[120][2] = {1'b1, KIND_WRITE};
    write_after_gap = spread;
    write_after_gap[42][2] = '0;
    write_after_gap[23][2] = {1'b1, KIND_WRITE};
    write_in_gap = spread;
    write_in_gap[42][2] = '0;
    write_in_gap[22][2] = {1'b1, KIND_WRITE};
    read_after_gap = spread;
    read_after_gap[10][2] = '0;
    read_after_gap[54][2] = {1'b1, KIND_READ};
    read_in_gap = spread;
    read_in_gap[10][2] = '0;
    read_in_gap[53][2] = {1'b1, KIND_READ};
    if (!table_legal(spread, reset_map()) || !table_legal(write_before_read, reset_map())
        || !table_legal(write_after_gap, reset_map()) || table_legal(write_in_gap, reset_map())
        || !table_legal(read_after_gap, reset_map()) || table_legal(read_in_gap, reset_map()))
      fail("bench: rule 7 does not judge the turnaround tables as intended");

    feed_alternate = 0;
    feed_class = 1;
    feed_index = 1;
    write_rows(spread, 0, SLOTS);
    activate_legal("of the spread table", taken);
    feed_write = 0;
    if (taken)
      late_request(5, late_bound(4), 3000, "with PC 5's only write 32 rows after its read");

    write_rows(write_before_read, 40, 8);
    write_rows(write_before_read, 120, 1);
    activate_legal("with PC 5's only read 18 rows after its write", taken);
    feed_write = 1;
    if (taken)
      late_request(5, late_bound(4), 3000, "with PC 5's only read 18 rows after its write");

    write_rows(write_after_gap, 16, 8);
    write_rows(write_after_gap, 120, 1);
    activate_legal("with PC 5's only write 13 rows after its read", taken);

    write_rows(write_in_gap, 16, 8);
    activate(1, "with PC 5's only write 12 rows after its read");
    if (answer_seen.exists(last_handle) && !answer_err[last_handle])
      model.active_table = write_in_gap;

    write_rows(read_after_gap, 0, 24);
    write_rows(read_after_gap, 40, 16);
    activate_legal("with PC 5's only read 12 rows after its write", taken);

    write_rows(read_in_gap, 48, 8);
    activate(1, "with PC 5's only read 11 rows after its write");
    if (answer_seen.exists(last_handle) && !answer_err[last_handle])
      model.active_table = read_in_gap;
  endtask

  // Case A: in the starve table PC 7 reads in row 15 and writes in rows 52 and 54. Each read of bank
  // 3 keeps the bank busy through row 53, and the write in row 52 to another bank shuts row 54 for
  // tRRD, so a write to bank 3 waits until the queue's hold. Case B: PC 9 writes in row 58 and reads
  // in rows 100 and 102, and each write to bank 3 keeps the bank busy through row 101. Up to
  // PER_PC_LIMIT requests in the port, one presented and two in the bench's list are ahead of the
  // late request, at most 17 of each direction, and one of each direction issues every frame.
  localparam int STARVE_AHEAD_FRAMES = (PER_PC_LIMIT + 3 + 1) / 2;

  task automatic test_starved_request();
    slot_table_t late_write_table;
    slot_table_t late_read_table;
    bit taken;

    cycle_limit = cycle + 24000;
    late_write_table = starve_table(0);
    late_read_table = starve_table(1);
    if (!table_legal(late_write_table, reset_map()) || !table_legal(late_read_table, reset_map()))
      fail("bench: a starve table is not legal");

    write_rows(late_write_table, 0, SLOTS);
    activate_legal("of the starve table", taken);
    feed_alternate = 1;
    feed_class = 1;
    feed_index = 3;
    feed_write = 0;
    if (taken)
      late_request(7, late_bound(STARVE_AHEAD_FRAMES), 4000,
                   "with PC 7's read of bank 3 in row 15 before its writes in rows 52 and 54");

    write_rows(late_read_table, 16, 8);
    write_rows(late_read_table, 96, 8);
    activate_legal("of the starve table with PC 9's reads in rows 100 and 102", taken);
    feed_class = 2;
    feed_index = 1;
    feed_write = 1;
    if (taken)
      late_request(9, late_bound(STARVE_AHEAD_FRAMES), 4000,
                   "with PC 9's write to bank 3 in row 58 before its reads in rows 100 and 102");
    feed_alternate = 0;
  endtask

  // A run may name several tests, separated by commas, to keep within the runs that sign-off
  // allows. Each later test starts from a core reset at the minimum length.
  initial begin
    string names [$];
    string list;
    int from;
    model = new();
    if (!$value$plusargs("test=%s", list))
      list = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    test_name = list;
    cycle_limit = 12000;
    power_up();
    foreach (names[i]) begin
      if (i > 0) begin
        traffic_off();
        wait_idle();
        class_defaults();
        core_reset();
        cycle_limit = cycle + 12000;
      end
      case (names[i])
        "smoke": test_smoke();
        "random": test_random();
        "ordering": test_ordering();
        "out_of_order": test_out_of_order();
        "tags": test_tags();
        "full_pc": test_full_pc();
        "response_port": test_response_port();
        "workload": test_workload();
        "readonly": test_readonly();
        "config": test_config();
        "activate": test_activate();
        "core_reset": test_core_reset();
        "read_reset": test_read_reset();
        "resets_together": test_resets_together();
        "drift": test_drift();
        "refresh_lookahead": test_refresh_lookahead();
        "lost_beat": test_lost_beat();
        "class_alias": test_class_alias();
        "shadowed_entries": test_shadowed_entries();
        "busy_shadow": test_busy_shadow();
        "starved_request": test_starved_request();
        default: fail({"unknown test ", names[i]});
      endcase
    end
    traffic_off();
    wait_idle();
    finish_test();
  end

endmodule
