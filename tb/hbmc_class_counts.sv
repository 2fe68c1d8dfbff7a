// Stalls, tags in use and latency of one class port, bound into top_class_port
`define HBMC_REQUEST top_class_port.u_request
`define HBMC_RESPONSE top_class_port.u_response

module hbmc_class_counts
  import hbmc_pkg::*;
  import hbmc_tb_pkg::*;
  import hbmc_counts_pkg::*;
(
  input logic clk
);

  int class_id = -1;

  // acceptance cycles of requests that have no tag yet, and the tag on the response port
  longint waiting_tag [$];
  int shown_tag = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "g_class[")
        class_id = path[i + 8] - "0";
    if (class_id < 0)
      fail($sformatf("class counts: no class number in %s", path));
  end

  function automatic void count_head(int c);
    int cause;
    if (!`HBMC_REQUEST.head_valid || `HBMC_REQUEST.take)
      return;
    cause = HEAD_CONFIG;
    if (!`HBMC_REQUEST.tag_free) begin
      cause = HEAD_TAG;
    end else if (`HBMC_REQUEST.dispatch) begin
      if (`HBMC_REQUEST.wait_valid && !`HBMC_REQUEST.send)
        cause = HEAD_CREDIT;
      else if (top_class_port.hold_pcs[`HBMC_REQUEST.pc])
        cause = HEAD_HOLD;
      else
        cause = HEAD_WRITE_BUFFER;
    end
    head_held[c][cause]++;
  endfunction

  // the dispatch register waits on one PC's queue while another PC of the class has room
  function automatic void count_dispatch(int c);
    if (!`HBMC_REQUEST.wait_valid || `HBMC_REQUEST.send)
      return;
    dispatch_held[c]++;
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      if (top_class_port.owned_pcs[p] && p != int'(`HBMC_REQUEST.wait_pc) && `HBMC_REQUEST.credit_count[p] != '0) begin
        credit_elsewhere[c]++;
        return;
      end
    end
  endfunction

  // finished requests behind an unfinished head
  function automatic void count_order(int c);
    int head;
    int finished;
    head = int'(`HBMC_RESPONSE.head);
    if (`HBMC_RESPONSE.outstanding == '0 || `HBMC_RESPONSE.tag_done[head])
      return;
    finished = 0;
    for (int k = 1; k < int'(`HBMC_RESPONSE.outstanding); k++)
      if (`HBMC_RESPONSE.tag_done[(head + k) % TAGS])
        finished++;
    if (finished > 0) begin
      response_held[c]++;
      held_done_sum[c] += finished;
    end
  endfunction

  function automatic void record_response(int c, int tag, longint now);
    int parts [PARTS];
    latency[c].push_back(int'(now - accept_cycle[c][tag]));
    answered[c]++;
    if (act_cycle[c][tag] < take_cycle[c][tag] || done_cycle[c][tag] < act_cycle[c][tag])
      return;
    parts[PART_PORT] = int'(take_cycle[c][tag] - accept_cycle[c][tag]);
    parts[PART_QUEUE] = int'(act_cycle[c][tag] - take_cycle[c][tag]);
    parts[PART_ACCESS] = int'(done_cycle[c][tag] - act_cycle[c][tag]);
    parts[PART_ORDER] = int'(now - done_cycle[c][tag]);
    for (int k = 0; k < PARTS; k++) begin
      part_sum[c][k] += parts[k];
      if (parts[k] > part_max[c][k])
        part_max[c][k] = parts[k];
    end
    parted[c]++;
    queue_wait[c][refresh_held[c][tag]].push_back(parts[PART_QUEUE]);
  endfunction

  always @(posedge clk) begin
    longint now;
    bit counting;
    int c;
    int tag;
    now = cycle;
    c = class_id;
    counting = in_window(now, window_start, window_end);

    if (!top_class_port.rst_n) begin
      waiting_tag.delete();
      shown_tag = -1;
    end else begin

      // port handshakes
      if (top_class_port.req_valid && top_class_port.req_ready) begin
        waiting_tag.push_back(now);
        if (counting)
          accepted[c]++;
      end
      if (top_class_port.rsp_valid && top_class_port.rsp_ready && shown_tag >= 0) begin
        if (counting)
          record_response(c, shown_tag, now);
        shown_tag = -1;
      end
      if (counting) begin
        if (top_class_port.req_valid && !top_class_port.req_ready)
          port_stalled[c]++;
        if (top_class_port.rsp_valid && !top_class_port.rsp_ready)
          response_not_taken[c]++;
        count_head(c);
        count_dispatch(c);
        count_order(c);
        tags_in_use[c][`HBMC_RESPONSE.outstanding]++;
      end

      // tag taken, finished and answered
      if (`HBMC_REQUEST.take) begin
        tag = int'(`HBMC_REQUEST.alloc_ptr[TAG_W-1:0]);
        accept_cycle[c][tag] = waiting_tag.size() > 0 ? waiting_tag.pop_front() : now;
        take_cycle[c][tag] = now;
        act_cycle[c][tag] = -1;
        refresh_held[c][tag] = 0;
        done_cycle[c][tag] = `HBMC_RESPONSE.take_done ? now : -1;
      end
      if (`HBMC_RESPONSE.ack_valid_q)
        done_cycle[c][`HBMC_RESPONSE.ack_tag_q] = now;
      if (`HBMC_RESPONSE.second_valid_q)
        done_cycle[c][`HBMC_RESPONSE.second_tag_q] = now;
      if (`HBMC_RESPONSE.activate_answer)
        done_cycle[c][`HBMC_RESPONSE.activate_tag_q] = now;
      if (`HBMC_RESPONSE.answer)
        shown_tag = int'(`HBMC_RESPONSE.head);
    end
  end

endmodule

`undef HBMC_REQUEST
`undef HBMC_RESPONSE
