// Request side of one class port: two input slots, address map, tag choice and the dispatch pool.
// Accepted requests fill the two slots in turn, and the older one waits until a tag is free in a
// suitable bank, the pool has room and its PC is not held for an activation. It then takes the tag and
// is decoded into the pool, which sends it on once the PC's queue has a credit. Errors and
// configuration packets take a tag in the same way and complete a cycle later, when the registered
// take reaches the tag pool, IDs, completion queue and write buffer. From the acceptance of an activate
// packet until its response has left, class 0 accepts no further configuration packet.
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
  input  logic [7:0]                    req_id,

  input  logic [2:0]                    map_k,
  input  logic [NUM_PC_IDS-1:0][3:0]    map_list,
  input  logic [NUM_PC_IDS-1:0]         hold_pcs,
  input  logic [NUM_PC_IDS-1:0]         available,

  output logic                          cfg_pending,
  output logic [255:0]                  cfg_packet,
  input  logic                          cfg_finish,
  input  logic                          cfg_err,
  input  logic                          cfg_activate,
  output logic                          cfg_take,

  input  logic                          activate_taken,
  input  logic [1:0]                    tag_ready,
  input  logic [1:0][TAG_W-1:0]         tag_candidate,
  output logic                          take_bank,
  output logic                          take_valid,
  output logic [TAG_W-1:0]              take_tag,
  output logic [7:0]                    take_id,
  output logic                          take_write,
  output logic                          take_done,
  output logic                          take_err,
  output logic                          take_activate,

  input  logic [1:0]                    wbuf_bank_busy,
  output logic                          wbuf_write,
  output logic [TAG_W-1:0]              wbuf_tag,
  output logic [255:0]                  wbuf_wdata,

  output logic [NUM_PC_IDS-1:0]         waiting_pcs,
  output logic                          send_valid,
  output logic [3:0]                    send_pc,
  output logic                          send_write,
  output logic [3:0]                    send_bank,
  output logic [13:0]                   send_row,
  output logic [4:0]                    send_col,
  output logic [TAG_W-1:0]              send_tag
);

  logic [1:0]               slot_valid;
  logic [1:0]               slot_write;
  logic [1:0]               slot_cfg;
  logic [1:0][ADDR_W-1:0]   slot_addr;
  logic [1:0][255:0]        slot_wdata;
  logic [1:0][7:0]          slot_id;
  logic [1:0]               slot_load;
  logic [1:0]               slot_clear;
  logic [1:0]               slot_valid_next;
  logic [1:0]               slot_open;
  logic [1:0]               slot_clk;
  logic                     read_slot;
  logic                     write_slot;
  logic                     wdata_slot;
  logic                     head_valid;
  logic                     head_write;
  logic                     head_cfg;
  logic [ADDR_W-1:0]        head_addr;
  logic [255:0]             head_wdata;
  logic [7:0]               head_id;
  logic                     push;
  logic                     ready_q;
  logic                     request_seen;

  logic                 activate_push;
  logic                 config_hold;
  logic                 config_hold_next;

  logic [3:0]           index_mask;
  logic [22:0]          fields;
  logic                 addr_over;
  logic [3:0]           pc;
  logic                 config_here;
  logic                 answer_now;
  logic                 dispatch;
  logic                 take;
  logic                 pool_full;

  logic                 bank;
  logic [TAG_W-1:0]     tag;
  logic                 done;
  logic                 err;
  logic                 write_take;

  logic                 last_read_bank;
  logic                 last_write_bank;
  logic                 read_bank;
  logic                 read_tag_free;
  logic [1:0]           write_bank_free;
  logic                 write_bank;
  logic                 write_tag_free;

  // input slots
  assign req_ready = ready_q && port_rst_n;
  assign push = req_valid && req_ready;

  for (genvar i = 0; i < 2; i++) begin : g_slot_state
    assign slot_load[i] = push && write_slot == i[0];
    assign slot_clear[i] = take && read_slot == i[0];
    assign slot_valid_next[i] = slot_load[i] || (slot_valid[i] && !slot_clear[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      read_slot <= read_slot ^ take;
      write_slot <= write_slot ^ push;
    end
  end

  // configuration hold, class 0 only
  assign activate_push = CLASS_ID == 0 && push && req_cfg && req_wdata[255:252] == CFG_ACTIVATE;
  assign config_hold_next = activate_push || (config_hold && !activate_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_hold <= 1'b0;
    end else begin
      config_hold <= config_hold_next;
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
      ready_q <= slot_valid_next != 2'b11 && (!config_hold_next || request_seen);
    end
  end

  // A slot's gate opens while ready_q is set and the port writes that slot next, a registered
  // condition that covers every load. Neither req_valid nor the take can reach a gate in time,
  // since a gate is clocked well ahead of its registers. A slot opened without a load stays invalid.
  // ready_q is set only while the slot at write_slot is free, so a taken slot keeps its word through
  // the next cycle, when the write buffer stores it.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    assign slot_open[i] = ready_q && write_slot == i[0];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_open[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic                write_q;
    logic                cfg_q;
    logic [ADDR_W-1:0]   addr_q;
    logic [255:0]        wdata_q;
    logic [7:0]          id_q;

    always_ff @(posedge slot_clk[i]) begin
      write_q <= req_write;
      cfg_q <= req_cfg;
      addr_q <= req_addr;
      wdata_q <= req_wdata;
      id_q <= req_id;
    end

    assign slot_write[i] = write_q;
    assign slot_cfg[i] = cfg_q;
    assign slot_addr[i] = addr_q;
    assign slot_wdata[i] = wdata_q;
    assign slot_id[i] = id_q;
  end

  // older slot
  assign head_valid = slot_valid[read_slot];
  assign head_write = slot_write[read_slot];
  assign head_cfg = slot_cfg[read_slot];
  assign head_addr = slot_addr[read_slot];
  assign head_id = slot_id[read_slot];

  // Class 0 reads the packet through its own copy of read_slot, to keep 256 loads off the select
  // of the address decode.
  if (CLASS_ID == 0) begin : g_packet
    logic packet_slot;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        packet_slot <= 1'b0;
      end else begin
        packet_slot <= packet_slot ^ take;
      end
    end

    assign head_wdata = slot_wdata[packet_slot];
  end else begin : g_no_packet
    assign head_wdata = '0;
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

  // tag choice
  // Reads alternate between the read-buffer banks whatever order they complete in. A write avoids
  // the write-buffer bank that a fetch reads in the next cycle, when its data goes in.
  assign read_bank = tag_ready[!last_read_bank] ? !last_read_bank : last_read_bank;
  assign read_tag_free = tag_ready != '0;
  assign write_bank_free = tag_ready & ~wbuf_bank_busy;
  assign write_bank = write_bank_free[!last_write_bank] ? !last_write_bank : last_write_bank;
  assign write_tag_free = write_bank_free != '0;

  // take a tag
  assign config_here = head_cfg && CLASS_ID == 0;
  assign answer_now = head_cfg ? !config_here : addr_over;
  assign dispatch = !head_cfg && !addr_over;
  assign write_take = take && dispatch && head_write;

  always_comb begin
    take = 1'b0;
    if (head_valid) begin
      if (dispatch) begin
        take = !pool_full && !hold_pcs[pc] && (head_write ? write_tag_free : read_tag_free);
      end else if (config_here) begin
        take = cfg_finish && read_tag_free;
      end else begin
        take = read_tag_free;
      end
    end
  end

  assign bank = (dispatch && head_write) ? write_bank : read_bank;
  assign tag = tag_candidate[bank];
  assign done = answer_now || (config_here && !cfg_activate);
  assign err = answer_now || (config_here && cfg_err);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_bank <= 1'b1;
      last_write_bank <= 1'b1;
    end else if (write_take) begin
      last_write_bank <= write_bank;
    end else if (take) begin
      last_read_bank <= read_bank;
    end
  end

  assign cfg_pending = head_valid && config_here;
  assign cfg_packet = head_wdata;
  assign cfg_take = take && config_here;

  // registered take
  // The take crosses the whole port to its consumers, which cannot follow the decode in one cycle,
  // so everything outside the input slots and the dispatch pool acts on it a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_activate <= 1'b0;
      wbuf_write <= 1'b0;
    end else begin
      take_valid <= take;
      // Every packet with the activate opcode, refused ones too, holds further packets until its
      // response has left, since the hold began when it was accepted.
      take_activate <= take && config_here && head_wdata[255:252] == CFG_ACTIVATE;
      wbuf_write <= write_take;
    end
  end

  // Every consumer reads these only with take_valid or wbuf_write, so they load in every cycle,
  // which keeps 19 enables off the take.
  always_ff @(posedge clk) begin
    take_bank <= bank;
    take_tag <= tag;
    take_id <= head_id;
    take_write <= head_write || head_cfg;
    take_done <= done;
    take_err <= err;
  end

  assign wbuf_tag = take_tag;

  // write data, read from the slot taken in the previous cycle
  always_ff @(posedge clk) begin
    wdata_slot <= read_slot;
  end

  assign wbuf_wdata = slot_wdata[wdata_slot];

  // dispatch pool and send register
  top_dispatch_pool u_pool (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (take && dispatch),
    .push_pc     (pc),
    .push_write  (head_write),
    .push_bank   (fields[3:0]),
    .push_row    (fields[22:9]),
    .push_col    (fields[8:4]),
    .push_tag    (tag),
    .full        (pool_full),
    .available   (available),
    .waiting_pcs (waiting_pcs),
    .send_valid  (send_valid),
    .send_pc     (send_pc),
    .send_write  (send_write),
    .send_bank   (send_bank),
    .send_row    (send_row),
    .send_col    (send_col),
    .send_tag    (send_tag)
  );

endmodule
