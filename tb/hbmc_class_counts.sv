// Stalls, tags in use and latency of one class port, bound into top_class_port
`define HBMC_REQUEST top_class_port.u_request
`define HBMC_RESPONSE top_class_port.u_response
`define HBMC_POOL top_class_port.u_request.u_pool
`define HBMC_COMPLETION top_class_port.u_response.u_completion

module hbmc_class_counts
  import hbmc_pkg::*;
  import hbmc_tb_pkg::*;
  import hbmc_counts_pkg::*;
(
  input logic clk
);

  int class_id = -1;

  // acceptance cycles of requests that have no tag yet, and the tags in the response skid buffer
  longint waiting_tag [$];
  int shown_tag [$];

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
    bit write;
    if (!`HBMC_REQUEST.head_valid || `HBMC_REQUEST.take)
      return;
    write = `HBMC_REQUEST.head_write;
    if (write ? `HBMC_REQUEST.tag_ready == '0 : !`HBMC_REQUEST.read_tag_free)
      cause = HEAD_TAG;
    else if (!`HBMC_REQUEST.dispatch)
      cause = HEAD_CONFIG;
    else if (`HBMC_REQUEST.pool_full)
      cause = HEAD_POOL;
    else if (top_class_port.hold_pcs[`HBMC_REQUEST.pc])
      cause = HEAD_HOLD;
    else
      cause = HEAD_WRITE_BUFFER;
    head_held[c][cause]++;
  endfunction

  // the pool is full and sends nothing, while some PC of the class has room
  function automatic void count_dispatch(int c);
    int owned;
    if (!`HBMC_POOL.full || `HBMC_POOL.send)
      return;
    pool_stopped[c]++;
    owned = 1 << (top_class_port.map_k > 3'd4 ? 4 : int'(top_class_port.map_k));
    for (int k = 0; k < owned; k++) begin
      if (`HBMC_POOL.available[top_class_port.map_list[k]]) begin
        credit_elsewhere[c]++;
        return;
      end
    end
  endfunction

  // completed requests waiting behind a head read whose word is not at its bank's output yet
  function automatic void count_order(int c);
    int waiting;
    if (!`HBMC_RESPONSE.window_valid[0] || `HBMC_RESPONSE.head_ready)
      return;
    waiting = $countones(`HBMC_RESPONSE.window_valid) - 1;
    waiting += int'(`HBMC_COMPLETION.write_ptr_q - `HBMC_COMPLETION.read_ptr_q);
    if (waiting > 0) begin
      response_held[c]++;
      held_done_sum[c] += waiting;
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
      shown_tag.delete();
    end else begin

      // port handshakes
      if (top_class_port.req_valid && top_class_port.req_ready) begin
        waiting_tag.push_back(now);
        if (counting)
          accepted[c]++;
      end
      if (top_class_port.rsp_valid && top_class_port.rsp_ready && shown_tag.size() > 0) begin
        tag = shown_tag.pop_front();
        if (counting)
          record_response(c, tag, now);
      end
      if (counting) begin
        if (top_class_port.req_valid && !top_class_port.req_ready)
          port_stalled[c]++;
        if (top_class_port.rsp_valid && !top_class_port.rsp_ready)
          response_not_taken[c]++;
        count_head(c);
        count_dispatch(c);
        count_order(c);
        tags_in_use[c][TAGS - $countones(top_class_port.u_tags.free_q)]++;
      end

      // tag taken, finished and answered
      if (`HBMC_REQUEST.take) begin
        tag = int'(`HBMC_REQUEST.tag);
        accept_cycle[c][tag] = waiting_tag.size() > 0 ? waiting_tag.pop_front() : now;
        take_cycle[c][tag] = now;
        act_cycle[c][tag] = -1;
        refresh_held[c][tag] = 0;
        done_cycle[c][tag] = `HBMC_REQUEST.done ? now + 1 : -1;
      end
      if (`HBMC_RESPONSE.ack_valid_q)
        done_cycle[c][`HBMC_RESPONSE.ack_tag_q] = now;
      if (`HBMC_RESPONSE.second_valid_q)
        done_cycle[c][`HBMC_RESPONSE.second_tag_q] = now;
      if (`HBMC_RESPONSE.activate_answer)
        done_cycle[c][`HBMC_RESPONSE.activate_tag_q] = now;
      if (`HBMC_RESPONSE.answer)
        shown_tag.push_back(int'(`HBMC_RESPONSE.head.tag));
    end
  end

endmodule

`undef HBMC_REQUEST
`undef HBMC_RESPONSE
`undef HBMC_POOL
`undef HBMC_COMPLETION
