// Return side of one class port: landing lanes, read buffer, tag status and in-order responses.
// A read word is written into the read buffer in the cycle its second beat lands. Each bank then
// reads ahead the next tag of its own in request order into its output latch, and the response
// register takes the head tag from whichever bank holds it, so the two banks alternate.
// Landing writes have priority, and a bank whose output still holds an unanswered word waits.
module top_class_response
  import hbmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  input  logic [TAG_W:0]         alloc_ptr,
  output logic [TAG_W:0]         rsp_ptr,
  input  logic                   take_valid,
  input  logic [TAG_W-1:0]       take_tag,
  input  logic                   take_write,
  input  logic                   take_done,
  input  logic                   take_err,
  input  logic                   take_activate,
  input  logic                   activate_answer,
  input  logic                   activate_err,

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
  output logic [255:0]           rsp_rdata
);

  localparam int TAGS = 1 << TAG_W;

  logic                   ack_valid_q;
  logic [TAG_W-1:0]       ack_tag_q;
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

  logic [TAGS-1:0]        tag_done;
  logic [TAGS-1:0]        tag_err;
  logic [TAGS-1:0]        tag_write;

  logic [TAG_W:0]         outstanding;
  logic [TAG_W-1:0]       head;
  logic [1:0]             ahead;
  logic [1:0][TAG_W-1:0]  ahead_tag;
  logic [1:0]             ahead_live;
  logic [1:0]             ahead_done;
  logic [1:0]             ahead_write;
  logic [1:0]             ahead_err;
  logic [1:0]             prefetch;
  logic [1:0]             prefetch_valid;
  logic [1:0][255:0]      bank_rdata;
  logic                   head_ready;
  logic                   head_read;
  logic                   answer;
  logic                   shown;
  logic                   rdata_open;
  logic                   rdata_clk;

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

  // tag status
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (take_valid && take_tag == TAG_W'(t)) begin
        tag_write[t] <= take_write;
        tag_done[t] <= take_done;
        tag_err[t] <= take_err;
      end else begin
        if ((ack_valid_q && ack_tag_q == TAG_W'(t))
            || (second_valid_q && second_tag_q == TAG_W'(t))
            || (activate_answer && activate_tag_q == TAG_W'(t))) begin
          tag_done[t] <= 1'b1;
        end
        if ((second_valid_q && land_err && second_tag_q == TAG_W'(t))
            || (activate_answer && activate_err && activate_tag_q == TAG_W'(t))) begin
          tag_err[t] <= 1'b1;
        end
      end
    end
  end

  // read ahead, one tag per bank
  assign outstanding = alloc_ptr - rsp_ptr;
  assign head = rsp_ptr[TAG_W-1:0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (head[0] == b[0]) begin
        ahead_tag[b] = head;
        ahead_live[b] = outstanding != '0;
      end else begin
        ahead_tag[b] = head + 1'b1;
        ahead_live[b] = outstanding > (TAG_W + 1)'(1);
      end
      ahead_done[b] = tag_done[ahead_tag[b]];
      ahead_write[b] = tag_write[ahead_tag[b]];
      ahead_err[b] = tag_err[ahead_tag[b]];
      ahead[b] = ahead_live[b] && ahead_done[b] && !ahead_write[b];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic land_hit;

    assign land_hit = second_valid_q && second_tag_q[0] == b[0];
    assign prefetch[b] = ahead[b] && !prefetch_valid[b] && !land_hit;

    sram_64x256 u_sram (
      .clk   (clk),
      .ce    (land_hit || prefetch[b]),
      .we    (land_hit),
      .addr  (land_hit ? second_tag_q[TAG_W-1:1] : ahead_tag[b][TAG_W-1:1]),
      .wdata ({second_data_q, held_data_q}),
      .rdata (bank_rdata[b])
    );
  end

  // in-order response, the head being one of the two read-ahead tags
  // A read that failed still waits for its bank's read ahead, so that it is answered in the same
  // cycle as a good read would be and the fixed latency holds for errors too.
  assign head_read = !ahead_write[head[0]];
  assign head_ready = outstanding != '0 && ahead_done[head[0]] && (!head_read || prefetch_valid[head[0]]);
  assign answer = port_rst_n && head_ready && (!shown || rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ptr <= '0;
      prefetch_valid <= '0;
    end else begin
      if (answer) begin
        rsp_ptr <= rsp_ptr + 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (prefetch[b]) begin
          prefetch_valid[b] <= 1'b1;
        end else if (answer && head_read && head[0] == b[0]) begin
          prefetch_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown <= 1'b0;
    end else if (answer) begin
      shown <= 1'b1;
    end else if (rsp_valid && rsp_ready) begin
      shown <= 1'b0;
    end
  end

  assign rsp_valid = shown && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_write <= 1'b0;
      rsp_err <= 1'b0;
    end else if (answer) begin
      rsp_write <= ahead_write[head[0]];
      rsp_err <= ahead_err[head[0]];
    end
  end

  // The data register is also opened during reset to clear it, so that no output is unknown.
  // Its gate opens whenever a response is ready, and the register holds unless it is answered,
  // because rsp_ready comes from the port too late for a gate, which is clocked well ahead of
  // its registers.
  assign rdata_open = (port_rst_n && head_ready) || !rst_n;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_open),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (answer || !rst_n) begin
      rsp_rdata <= (rst_n && head_read && !ahead_err[head[0]]) ? bank_rdata[head[0]] : '0;
    end
  end

endmodule
