// Request side of one class port: input skid, address map, tags, credits and dispatch.
// A request waits in the head register until it gets a tag and, for a write, a free write-buffer
// bank, and its PC is not held for an activation. It is then decoded into the dispatch register,
// which sends it on as soon as the PC's queue has a credit. Errors and configuration packets
// take a tag in the same way but are answered without being dispatched. From the acceptance of
// an activate packet until its response has left, class 0 accepts no further configuration packet.
module top_class_request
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

  input  logic [2:0]                    map_k,
  input  logic [NUM_PC_IDS-1:0][3:0]    map_list,
  input  logic [NUM_PC_IDS-1:0]         owned_pcs,
  input  logic [NUM_PC_IDS-1:0]         hold_pcs,
  input  logic [NUM_PC_IDS-1:0]         credit_pulse,
  output logic [NUM_PC_IDS-1:0]         credit_full,

  output logic                          cfg_pending,
  output logic [255:0]                  cfg_packet,
  input  logic                          cfg_finish,
  input  logic                          cfg_err,
  input  logic                          cfg_activate,
  output logic                          cfg_take,

  input  logic [TAG_W:0]                rsp_ptr,
  input  logic                          rsp_transfer,
  output logic [TAG_W:0]                alloc_ptr,
  output logic                          take_valid,
  output logic [TAG_W-1:0]              take_tag,
  output logic                          take_write,
  output logic                          take_done,
  output logic                          take_err,
  output logic                          take_activate,

  input  logic [1:0]                    wbuf_bank_busy,
  output logic                          wbuf_write,
  output logic [TAG_W-1:0]              wbuf_tag,
  output logic [255:0]                  wbuf_wdata,

  output logic                          wait_valid,
  output logic [3:0]                    wait_pc,
  output logic                          send_valid,
  output logic [3:0]                    send_pc,
  output logic                          send_write,
  output logic [3:0]                    send_bank,
  output logic [13:0]                   send_row,
  output logic [4:0]                    send_col,
  output logic [TAG_W-1:0]              send_tag
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic                 head_valid;
  logic                 head_write;
  logic                 head_cfg;
  logic [ADDR_W-1:0]    head_addr;
  logic [255:0]         head_wdata;
  logic                 skid_valid;
  logic                 skid_write;
  logic                 skid_cfg;
  logic [ADDR_W-1:0]    skid_addr;
  logic [255:0]         skid_wdata;
  logic                 push;
  logic                 head_free;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_open;
  logic                 skid_valid_next;
  logic                 head_clk;
  logic                 skid_clk;
  logic                 ready_q;
  logic                 request_seen;

  logic                 activate_push;
  logic                 activate_take;
  logic                 activate_answered;
  logic                 config_hold;
  logic                 config_hold_next;
  logic                 activate_tagged;
  logic [TAG_W-1:0]     activate_tag;

  logic [3:0]           index_mask;
  logic [22:0]          fields;
  logic                 addr_over;
  logic [3:0]           pc;
  logic                 config_here;
  logic                 answer_now;
  logic                 dispatch;
  logic                 tag_free;
  logic                 take;

  logic                 wait_write;
  logic [3:0]           wait_bank;
  logic [13:0]          wait_row;
  logic [4:0]           wait_col;
  logic [TAG_W-1:0]     wait_tag;
  logic                 send;

  logic [NUM_PC_IDS-1:0]               credit_pulse_q;
  logic [NUM_PC_IDS-1:0][CREDIT_W-1:0] credit_count;

  // input skid
  assign req_ready = ready_q && port_rst_n;
  assign push = req_valid && req_ready;
  assign head_free = !head_valid || take;
  assign head_load = head_free && (skid_valid || push);
  assign skid_load = push && !head_free;
  assign skid_valid_next = skid_load || (skid_valid && !head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !take);
      skid_valid <= skid_valid_next;
    end
  end

  // configuration hold, class 0 only
  assign activate_push = CLASS_ID == 0 && push && req_cfg && req_wdata[255:252] == CFG_ACTIVATE;
  assign activate_take = CLASS_ID == 0 && take && head_cfg && head_wdata[255:252] == CFG_ACTIVATE;
  assign activate_answered = activate_tagged && rsp_transfer && rsp_ptr[TAG_W-1:0] - 1'b1 == activate_tag;
  assign config_hold_next = activate_push || (config_hold && !activate_answered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_hold <= 1'b0;
      activate_tagged <= 1'b0;
    end else begin
      config_hold <= config_hold_next;
      if (activate_take) begin
        activate_tagged <= 1'b1;
      end else if (activate_answered) begin
        activate_tagged <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (activate_take) begin
      activate_tag <= alloc_ptr[TAG_W-1:0];
    end
  end

  // Ready cannot look at req_cfg in the same cycle, since the port delays leave no time for a
  // path from pin to pin. During the hold, ready therefore rises only for a request that was
  // already seen waiting, and seen not to be a configuration packet, in the cycle before.
  assign request_seen = req_valid && !req_cfg && !push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next && (!config_hold_next || request_seen);
    end
  end

  // The gates open on registered conditions that cover every load, because
  // req_valid comes from the port too late for a gate, which is clocked well
  // ahead of its registers. A register opened without a load is left invalid.
  // The skid loads only while ready_q is set, and the head only while the skid
  // holds a request or ready_q is set.
  assign head_open = head_free && (skid_valid || ready_q);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_write <= req_write;
    skid_cfg <= req_cfg;
    skid_addr <= req_addr;
    skid_wdata <= req_wdata;
  end

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_write <= skid_write;
      head_cfg <= skid_cfg;
      head_addr <= skid_addr;
      head_wdata <= skid_wdata;
    end else begin
      head_write <= req_write;
      head_cfg <= req_cfg;
      head_addr <= req_addr;
      head_wdata <= req_wdata;
    end
  end

  // address map
  always_comb begin
    unique case (map_k)
      3'd0: begin
        index_mask = 4'b0000;
        fields = head_addr[22:0];
        addr_over = |head_addr[26:23];
      end
      3'd1: begin
        index_mask = 4'b0001;
        fields = head_addr[23:1];
        addr_over = |head_addr[26:24];
      end
      3'd2: begin
        index_mask = 4'b0011;
        fields = head_addr[24:2];
        addr_over = |head_addr[26:25];
      end
      3'd3: begin
        index_mask = 4'b0111;
        fields = head_addr[25:3];
        addr_over = head_addr[26];
      end
      default: begin
        index_mask = 4'b1111;
        fields = head_addr[26:4];
        addr_over = 1'b0;
      end
    endcase
  end

  assign pc = map_list[head_addr[3:0] & index_mask];

  // take a tag
  assign config_here = head_cfg && CLASS_ID == 0;
  assign answer_now = head_cfg ? !config_here : addr_over;
  assign dispatch = !head_cfg && !addr_over;
  assign tag_free = !(alloc_ptr[TAG_W] != rsp_ptr[TAG_W] && alloc_ptr[TAG_W-1:0] == rsp_ptr[TAG_W-1:0]);

  always_comb begin
    take = 1'b0;
    if (head_valid && tag_free) begin
      if (dispatch) begin
        take = (!wait_valid || send) && !hold_pcs[pc] && !(head_write && wbuf_bank_busy[alloc_ptr[0]]);
      end else if (config_here) begin
        take = cfg_finish;
      end else begin
        take = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
    end else if (take) begin
      alloc_ptr <= alloc_ptr + 1'b1;
    end
  end

  assign take_valid = take;
  assign take_tag = alloc_ptr[TAG_W-1:0];
  assign take_write = head_write || head_cfg;
  assign take_done = answer_now || (config_here && !cfg_activate);
  assign take_err = answer_now || (config_here && cfg_err);
  assign take_activate = take && config_here && cfg_activate;

  assign cfg_pending = head_valid && config_here;
  assign cfg_packet = CLASS_ID == 0 ? head_wdata : '0;
  assign cfg_take = take && config_here;

  // write data goes into the buffer as the tag is taken
  assign wbuf_write = take && dispatch && head_write;
  assign wbuf_tag = alloc_ptr[TAG_W-1:0];
  assign wbuf_wdata = head_wdata;

  // dispatch register, waiting for a queue credit
  assign send = wait_valid && credit_count[wait_pc] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else if (take && dispatch) begin
      wait_valid <= 1'b1;
    end else if (send) begin
      wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && dispatch) begin
      wait_pc <= pc;
      wait_write <= head_write;
      wait_bank <= fields[3:0];
      wait_col <= fields[8:4];
      wait_row <= fields[22:9];
      wait_tag <= alloc_ptr[TAG_W-1:0];
    end
  end

  // send register, driving the lanes to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      send_pc <= wait_pc;
      send_write <= wait_write;
      send_bank <= wait_bank;
      send_row <= wait_row;
      send_col <= wait_col;
      send_tag <= wait_tag;
    end
  end

  // queue credits of the PCs this class owns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse_q <= '0;
    end else begin
      credit_pulse_q <= credit_pulse & owned_pcs;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      if (!rst_n) begin
        credit_count[p] <= CREDIT_W'(QUEUE_DEPTH);
      end else if (credit_pulse_q[p] && !(send && wait_pc == 4'(p))) begin
        credit_count[p] <= credit_count[p] + 1'b1;
      end else if (!credit_pulse_q[p] && send && wait_pc == 4'(p)) begin
        credit_count[p] <= credit_count[p] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      credit_full[p] <= !rst_n || credit_count[p] == CREDIT_W'(QUEUE_DEPTH);
    end
  end

endmodule
