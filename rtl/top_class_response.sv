// Response side of one class port: landing lanes, read buffer, completion queue and answer stage.
// Requests complete in any order, and their tags enter the completion queue as they complete. Each
// read-buffer bank reads ahead the oldest read of its own among the first four entries of the queue.
// The answer stage copies the head of the queue, with its ID and, for a read, its word, into a
// two-entry skid buffer that drives the port, and frees the tag.
module top_class_response
  import hbmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  input  logic                   take_valid,
  input  logic [TAG_W-1:0]       take_tag,
  input  logic [7:0]             take_id,
  input  logic                   take_done,
  input  logic                   take_write,
  input  logic                   take_err,
  input  logic                   take_activate,
  input  logic                   activate_answer,
  input  logic                   activate_err,
  output logic                   activate_taken,
  output logic                   release_valid,
  output logic [TAG_W-1:0]       release_tag,

  input  logic                   ack_valid,
  input  logic [TAG_W-1:0]       ack_tag,

  input  logic                   first_valid,
  input  logic                   first_err,
  input  logic [127:0]           first_data,
  input  logic                   second_valid,
  input  logic                   second_err,
  input  logic [TAG_W-1:0]       second_tag,
  input  logic [127:0]           second_data,

  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic                   rsp_write,
  output logic                   rsp_err,
  output logic [255:0]           rsp_rdata,
  output logic [7:0]             rsp_id
);

  localparam int TAGS = 1 << TAG_W;

  typedef struct packed {
    logic             read;
    logic             write;
    logic             err;
    logic [TAG_W-1:0] tag;
  } done_t;

  logic                   ack_valid_q;
  logic [TAG_W-1:0]       ack_tag_q;
  logic                   activate_pending_q;
  logic [TAG_W-1:0]       activate_tag_q;

  logic                   first_valid_q;
  logic                   first_err_q;
  logic [127:0]           first_data_q;
  logic                   held_err_q;
  logic [127:0]           held_data_q;
  logic                   second_valid_q;
  logic                   second_err_q;
  logic [TAG_W-1:0]       second_tag_q;
  logic [127:0]           second_data_q;
  logic                   first_clk;
  logic                   held_clk;
  logic                   second_clk;
  logic                   land_err;

  logic [7:0]             id_q [TAGS];

  logic [3:0]             push_valid;
  done_t [3:0]            push_entry;
  logic [3:0]             window_valid;
  done_t [3:0]            window;
  done_t                  head;
  logic                   head_activate;

  logic [1:0]             word_ready_q;
  logic [1:0]             head_mine;
  logic [1:0]             read_ahead;
  logic [1:0][TAG_W-1:0]  ahead_tag;
  logic [1:0][255:0]      bank_rdata;
  logic                   head_ready;
  logic                   answer;

  logic [1:0]             skid_count_q;
  logic                   skid_write_ptr_q;
  logic                   skid_read_ptr_q;
  logic                   previous_read_ptr_q;
  logic [1:0]             skid_activate_q;
  logic [1:0][7:0]        skid_id_q;
  logic [1:0]             skid_write_q;
  logic [1:0]             skid_err_q;
  logic [1:0][255:0]      skid_rdata_q;
  logic                   transfer;

  // write acknowledges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_tag_q <= ack_tag;
  end

  // activate in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activate_pending_q <= 1'b0;
    end else if (take_activate) begin
      activate_pending_q <= 1'b1;
    end else if (answer && head_activate) begin
      activate_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_activate) begin
      activate_tag_q <= take_tag;
    end
  end

  // landing lanes
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (first_valid_q),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      first_valid_q <= first_valid;
      second_valid_q <= second_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    first_err_q <= first_err;
    first_data_q <= first_data;
  end

  always_ff @(posedge held_clk) begin
    held_err_q <= first_err_q;
    held_data_q <= first_data_q;
  end

  always_ff @(posedge second_clk) begin
    second_err_q <= second_err;
    second_tag_q <= second_tag;
    second_data_q <= second_data;
  end

  assign land_err = second_err_q || held_err_q;

  // IDs of taken tags
  for (genvar t = 0; t < TAGS; t++) begin : g_id
    logic       id_clk;
    logic [7:0] id_entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_valid && take_tag == TAG_W'(t)),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      id_entry_q <= take_id;
    end

    assign id_q[t] = id_entry_q;
  end

  // completions: landing, acknowledge, answered at the tag, activate
  assign push_valid[0] = second_valid_q;
  assign push_entry[0] = '{read: 1'b1, write: 1'b0, err: land_err, tag: second_tag_q};
  assign push_valid[1] = ack_valid_q;
  assign push_entry[1] = '{read: 1'b0, write: 1'b1, err: 1'b0, tag: ack_tag_q};
  assign push_valid[2] = take_valid && take_done;
  assign push_entry[2] = '{read: 1'b0, write: take_write, err: take_err, tag: take_tag};
  assign push_valid[3] = activate_answer;
  assign push_entry[3] = '{read: 1'b0, write: 1'b1, err: activate_err, tag: activate_tag_q};

  top_completion_queue #(
    .WIDTH ($bits(done_t))
  ) u_completion (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_entry   (push_entry),
    .pop          (answer),
    .window_valid (window_valid),
    .window       (window)
  );

  assign head = window[0];
  assign head_activate = activate_pending_q && head.tag == activate_tag_q;

  // read-ahead, one word a bank
  // A bank's word always belongs to the oldest read of that bank in the queue, so the bank looks for
  // the second one while the head read of its own is being answered, and else for the first.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [3:0] mine;
    logic       first_found;
    logic       second_found;
    logic [1:0] first_index;
    logic [1:0] second_index;
    logic       target_found;
    logic [1:0] target_index;
    logic       land_hit;

    always_comb begin
      first_found = 1'b0;
      second_found = 1'b0;
      first_index = '0;
      second_index = '0;
      for (int w = 0; w < 4; w++) begin
        mine[w] = window_valid[w] && window[w].read && window[w].tag[0] == b[0];
        if (mine[w] && first_found && !second_found) begin
          second_found = 1'b1;
          second_index = 2'(w);
        end
        if (mine[w] && !first_found) begin
          first_found = 1'b1;
          first_index = 2'(w);
        end
      end
    end

    assign head_mine[b] = window_valid[0] && head.read && head.tag[0] == b[0];
    assign target_found = word_ready_q[b] ? (answer && head_mine[b] && second_found) : first_found;
    assign target_index = word_ready_q[b] ? second_index : first_index;
    assign ahead_tag[b] = window[target_index].tag;
    assign land_hit = second_valid_q && second_tag_q[0] == b[0];
    assign read_ahead[b] = target_found && !land_hit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_ready_q[b] <= 1'b0;
      end else if (read_ahead[b]) begin
        word_ready_q[b] <= 1'b1;
      end else if (answer && head_mine[b]) begin
        word_ready_q[b] <= 1'b0;
      end
    end

    sram_64x256 u_sram (
      .clk   (clk),
      .ce    (land_hit || read_ahead[b]),
      .we    (land_hit),
      .addr  (land_hit ? second_tag_q[TAG_W-1:1] : ahead_tag[b][TAG_W-1:1]),
      .wdata ({second_data_q, held_data_q}),
      .rdata (bank_rdata[b])
    );
  end

  // answer stage
  // A read whose data was lost still waits for its bank's word, so that it is answered in the cycle
  // in which a good read would be. The stage fills the skid buffer only when the registered count
  // shows a free entry, so rsp_ready never reaches it.
  assign head_ready = window_valid[0] && (!head.read || word_ready_q[head.tag[0]]);
  assign answer = port_rst_n && head_ready && skid_count_q != 2'd2;
  assign release_valid = answer;
  assign release_tag = head.tag;

  // skid buffer
  assign rsp_valid = skid_count_q != '0 && port_rst_n;
  assign transfer = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= '0;
      skid_write_ptr_q <= 1'b0;
      skid_read_ptr_q <= 1'b0;
      previous_read_ptr_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_q + 2'(answer) - 2'(transfer);
      skid_write_ptr_q <= skid_write_ptr_q ^ answer;
      skid_read_ptr_q <= skid_read_ptr_q ^ transfer;
      previous_read_ptr_q <= skid_read_ptr_q;
    end
  end

  // The entries are also loaded during reset to clear them, so that no output is unknown.
  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         fill;
    logic         skid_clk;
    logic [7:0]   id_entry_q;
    logic         write_entry_q;
    logic         err_entry_q;
    logic [255:0] rdata_entry_q;

    assign fill = answer && skid_write_ptr_q == e[0];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      if (!rst_n) begin
        id_entry_q <= '0;
        write_entry_q <= 1'b0;
        err_entry_q <= 1'b0;
        rdata_entry_q <= '0;
      end else begin
        id_entry_q <= id_q[head.tag];
        write_entry_q <= head.write;
        err_entry_q <= head.err;
        rdata_entry_q <= (head.read && !head.err) ? bank_rdata[head.tag[0]] : '0;
      end
    end

    assign skid_id_q[e] = id_entry_q;
    assign skid_write_q[e] = write_entry_q;
    assign skid_err_q[e] = err_entry_q;
    assign skid_rdata_q[e] = rdata_entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_activate_q[e] <= 1'b0;
      end else if (fill) begin
        skid_activate_q[e] <= head_activate;
      end
    end
  end

  assign rsp_id = skid_id_q[skid_read_ptr_q];
  assign rsp_write = skid_write_q[skid_read_ptr_q];
  assign rsp_err = skid_err_q[skid_read_ptr_q];

  // The read data takes its own copy of the read pointer for every 32 bits, since one register
  // driving the 256-bit mux through a buffer tree missed the output budget by 47 ps at global
  // route. Each copy is kept in synthesis, which would otherwise merge them.
  for (genvar part = 0; part < 8; part++) begin : g_rdata
    logic read_ptr_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_ptr_q <= 1'b0;
      end else begin
        read_ptr_q <= read_ptr_q ^ transfer;
      end
    end

    assign rsp_rdata[part*32 +: 32] = skid_rdata_q[read_ptr_q][part*32 +: 32];
  end

  // The activate's response has left once the read pointer has moved past its entry. This is seen
  // a cycle after the transfer, so that rsp_ready loads nothing but the pointers and the count.
  assign activate_taken = skid_read_ptr_q != previous_read_ptr_q && skid_activate_q[previous_read_ptr_q];

endmodule
