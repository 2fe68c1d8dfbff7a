// One class port with its copy of the class map, tags, credit counters, write buffer and read buffer
module top_class_port
  import hbmc_pkg::*;
#(
  parameter int CLASS_ID = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,
  input  logic                          scan_en,

  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic                          req_write,
  input  logic                          req_cfg,
  input  logic [ADDR_W-1:0]             req_addr,
  input  logic [255:0]                  req_wdata,
  input  logic [7:0]                    req_id,
  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic                          rsp_write,
  output logic                          rsp_err,
  output logic [255:0]                  rsp_rdata,
  output logic [7:0]                    rsp_id,

  input  logic                          map_copy,
  input  logic [2:0]                    shadow_k,
  input  logic [NUM_PC_IDS-1:0][3:0]    shadow_list,
  input  logic [NUM_PC_IDS-1:0]         hold_pcs,
  input  logic [NUM_PC_IDS-1:0]         credit_pulse,
  input  logic [NUM_PC_IDS-1:0]         sent_pcs,
  output logic [NUM_PC_IDS-1:0]         credit_full,
  output logic [NUM_PC_IDS-1:0]         waiting_pcs,

  output logic                          cfg_pending,
  output logic [255:0]                  cfg_packet,
  input  logic                          cfg_finish,
  input  logic                          cfg_err,
  input  logic                          cfg_activate,
  output logic                          cfg_take,
  input  logic                          activate_answer,
  input  logic                          activate_err,

  output logic                          send_valid,
  output logic [3:0]                    send_pc,
  output logic                          send_write,
  output logic [3:0]                    send_bank,
  output logic [13:0]                   send_row,
  output logic [4:0]                    send_col,
  output logic [TAG_W-1:0]              send_tag,

  input  logic                          fetch_valid,
  input  logic [TAG_W-1:0]              fetch_tag,
  input  logic [2:0]                    fetch_channel,
  output logic                          low_valid,
  output logic [2:0]                    low_channel,
  output logic [127:0]                  low_data,
  output logic                          high_valid,
  output logic [2:0]                    high_channel,
  output logic [127:0]                  high_data,

  input  logic                          ack_valid,
  input  logic [TAG_W-1:0]              ack_tag,
  input  logic                          first_valid,
  input  logic                          first_err,
  input  logic [127:0]                  first_data,
  input  logic                          second_valid,
  input  logic                          second_err,
  input  logic [TAG_W-1:0]              second_tag,
  input  logic [127:0]                  second_data
);

  logic [2:0]                   map_k;
  logic [NUM_PC_IDS-1:0][3:0]   map_list;

  logic                   take_valid;
  logic                   take_bank;
  logic [TAG_W-1:0]       take_tag;
  logic [7:0]             take_id;
  logic                   take_write;
  logic                   take_done;
  logic                   take_err;
  logic                   take_activate;
  logic                   activate_taken;
  logic [1:0]             tag_ready;
  logic [1:0][TAG_W-1:0]  tag_candidate;
  logic                   release_valid;
  logic [TAG_W-1:0]       release_tag;
  logic [NUM_PC_IDS-1:0]  available;
  logic [1:0]             wbuf_bank_busy;
  logic                   wbuf_write;
  logic [TAG_W-1:0]       wbuf_tag;
  logic [255:0]           wbuf_wdata;

  // Own copy of the class's active map, loaded by the same copy pulse as the central one and reset
  // in the same cycle. The address decode feeds the head gate's enable, and the wire from the
  // central map to the far classes took over half the cycle. Kept so that synthesis never shares it.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_k <= 3'd2;
      map_list <= '0;
      for (int j = 0; j < 4; j++) begin
        map_list[j] <= 4'(4 * CLASS_ID + j);
      end
    end else if (map_copy) begin
      map_k <= shadow_k;
      map_list <= shadow_list;
    end
  end

  top_class_request #(
    .CLASS_ID (CLASS_ID)
  ) u_request (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_cfg        (req_cfg),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_id         (req_id),
    .map_k          (map_k),
    .map_list       (map_list),
    .hold_pcs       (hold_pcs),
    .available      (available),
    .cfg_pending    (cfg_pending),
    .cfg_packet     (cfg_packet),
    .cfg_finish     (cfg_finish),
    .cfg_err        (cfg_err),
    .cfg_activate   (cfg_activate),
    .cfg_take       (cfg_take),
    .activate_taken (activate_taken),
    .tag_ready      (tag_ready),
    .tag_candidate  (tag_candidate),
    .take_bank      (take_bank),
    .take_valid     (take_valid),
    .take_tag       (take_tag),
    .take_id        (take_id),
    .take_write     (take_write),
    .take_done      (take_done),
    .take_err       (take_err),
    .take_activate  (take_activate),
    .wbuf_bank_busy (wbuf_bank_busy),
    .wbuf_write     (wbuf_write),
    .wbuf_tag       (wbuf_tag),
    .wbuf_wdata     (wbuf_wdata),
    .waiting_pcs    (waiting_pcs),
    .send_valid     (send_valid),
    .send_pc        (send_pc),
    .send_write     (send_write),
    .send_bank      (send_bank),
    .send_row       (send_row),
    .send_col       (send_col),
    .send_tag       (send_tag)
  );

  top_tag_pool u_tags (
    .clk             (clk),
    .rst_n           (rst_n),
    .take            (take_valid),
    .take_bank       (take_bank),
    .take_tag        (take_tag),
    .release_valid   (release_valid),
    .release_tag     (release_tag),
    .candidate_valid (tag_ready),
    .candidate       (tag_candidate)
  );

  top_credits u_credits (
    .clk          (clk),
    .rst_n        (rst_n),
    .credit_pulse (credit_pulse),
    .sent_pcs     (sent_pcs),
    .send_valid   (send_valid),
    .send_pc      (send_pc),
    .available    (available),
    .full         (credit_full)
  );

  top_write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_write    (wbuf_write),
    .port_tag      (wbuf_tag),
    .port_wdata    (wbuf_wdata),
    .bank_busy     (wbuf_bank_busy),
    .fetch_valid   (fetch_valid),
    .fetch_tag     (fetch_tag),
    .fetch_channel (fetch_channel),
    .low_valid     (low_valid),
    .low_channel   (low_channel),
    .low_data      (low_data),
    .high_valid    (high_valid),
    .high_channel  (high_channel),
    .high_data     (high_data)
  );

  top_class_response u_response (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .take_valid      (take_valid),
    .take_tag        (take_tag),
    .take_id         (take_id),
    .take_done       (take_done),
    .take_write      (take_write),
    .take_err        (take_err),
    .take_activate   (take_activate),
    .activate_answer (activate_answer),
    .activate_err    (activate_err),
    .activate_taken  (activate_taken),
    .release_valid   (release_valid),
    .release_tag     (release_tag),
    .ack_valid       (ack_valid),
    .ack_tag         (ack_tag),
    .first_valid     (first_valid),
    .first_err       (first_err),
    .first_data      (first_data),
    .second_valid    (second_valid),
    .second_err      (second_err),
    .second_tag      (second_tag),
    .second_data     (second_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_write       (rsp_write),
    .rsp_err         (rsp_err),
    .rsp_rdata       (rsp_rdata),
    .rsp_id          (rsp_id)
  );

endmodule
