// Outcome of every read and write position of one partition, bound into hbmc_channel
`define HBMC_TIMERS hbmc_channel.u_sequencer.g_pc[p].u_timers
`define HBMC_QUEUE hbmc_channel.g_queue[p].u_queue

module hbmc_channel_counts
  import hbmc_pkg::*;
  import hbmc_tb_pkg::*;
  import hbmc_counts_pkg::*;
(
  input logic clk
);

  int channel = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 4 < path.len(); i++)
      if (channel < 0 && path.substr(i, i + 3) == "u_ch" && path[i + 4] >= "0" && path[i + 4] <= "7")
        channel = path[i + 4] - "0";
    if (channel < 0)
      fail($sformatf("slot counts: no channel number in %s", path));
  end

  for (genvar p = 0; p < NUM_PCS; p++) begin : g_pc

    // outcome decided one cycle ahead of the slot, -1 for no read or write position
    int expected = -1;
    bit expected_write = 0;
    bit expected_full = 0;
    int expected_candidates = 0;

    // banks whose timer was last loaded by a REFSB
    bit refresh_busy [16];

    // bank held by refresh alone: the lookahead block on an idle bank, or its tRFCSB
    function automatic bit refresh_only(int bank);
      bit expired;
      bit blocked;
      expired = `HBMC_TIMERS.bank_expired_next[bank];
      blocked = `HBMC_TIMERS.refresh_hold_next[bank];
      return expired ? blocked : refresh_busy[bank];
    endfunction

    function automatic int entry_bank(int i);
      return `HBMC_QUEUE.push_slot[i] ? int'(`HBMC_QUEUE.push_bank) : int'(`HBMC_QUEUE.entry[i].bank);
    endfunction

    // A request counts against refresh when refresh alone keeps its bank, and against its address
    // when only an older request to that address holds it. Anything else waits on a busy bank.
    function automatic int queue_outcome(bit write);
      bit any_request;
      bit any_ready;
      bit any_refresh;
      bit any_order;
      any_request = 0;
      any_ready = 0;
      any_refresh = 0;
      any_order = 0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        int bank;
        bit ordered;
        if (!`HBMC_QUEUE.valid_next[i] || `HBMC_QUEUE.write_next[i] != write)
          continue;
        any_request = 1;
        bank = entry_bank(i);
        ordered = |`HBMC_QUEUE.depend_next[i];
        if (`HBMC_QUEUE.ready_next[i])
          any_ready = 1;
        else if (!ordered && refresh_only(bank))
          any_refresh = 1;
        else if (ordered && `HBMC_TIMERS.bank_ready_next[bank])
          any_order = 1;
      end
      if (!any_request)
        return NO_REQUEST;
      if (any_ready)
        return USED;
      if (any_refresh)
        return REFRESH;
      if (any_order)
        return SAME_ADDRESS;
      return BANK_BUSY;
    endfunction

    function automatic int slot_outcome(bit write);
      if (!hbmc_channel.u_sequencer.row_free_next || !`HBMC_TIMERS.started_next)
        return READ_PATH;
      if (hbmc_channel.u_sequencer.activation_now[p] || !`HBMC_TIMERS.spacing_expired_next
          || !`HBMC_TIMERS.window_expired_next[`HBMC_TIMERS.window_next])
        return ACTIVATION_WINDOW;
      if (write ? !`HBMC_TIMERS.write_ok_next : !`HBMC_TIMERS.read_ok_next)
        return TURNAROUND;
      if (!write && !hbmc_channel.read_path_ok_next)
        return READ_PATH;
      if (!(write ? hbmc_channel.select_write_next[p] : hbmc_channel.select_read_next[p]))
        return UNEXPLAINED;
      return queue_outcome(write);
    endfunction

    always @(posedge clk) begin
      longint now;
      int id;
      bit found;
      logic [1:0] kind;
      now = cycle;
      id = 2 * channel + p;
      found = hbmc_channel.found[p];

      // the slot decided in the previous cycle
      if (expected >= 0 && in_window(now, window_start, window_end)) begin
        slot_count[id][expected_write][found ? USED : (expected == USED ? UNEXPLAINED : expected)]++;
        if (found != (expected == USED))
          mispredicted[id]++;
        if (!found && expected_full)
          lost_full[id]++;
        candidates[id] += expected_candidates;
      end
      expected = -1;

      if (found)
        act_cycle[hbmc_channel.pick_class[p]][hbmc_channel.pick_tag[p]] = now;

      // bank timers loaded at this edge
      if (`HBMC_TIMERS.precharge_all) begin
        foreach (refresh_busy[b])
          refresh_busy[b] = 0;
      end else if (`HBMC_TIMERS.refresh) begin
        refresh_busy[`HBMC_TIMERS.event_bank] = 1;
      end else if (`HBMC_TIMERS.activate) begin
        refresh_busy[`HBMC_TIMERS.event_bank] = 0;
      end

      // queue contents in the coming cycle
      expected_full = &`HBMC_QUEUE.valid_next;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (!`HBMC_QUEUE.valid_next[i])
          continue;
        if (refresh_only(entry_bank(i))) begin
          refresh_held[`HBMC_QUEUE.push_slot[i] ? `HBMC_QUEUE.push_class : `HBMC_QUEUE.entry[i].class_id]
                      [`HBMC_QUEUE.push_slot[i] ? `HBMC_QUEUE.push_tag : `HBMC_QUEUE.entry[i].tag] = 1;
          if (in_window(now + 1, window_start, window_end))
            refresh_occupancy[id]++;
        end
        if (in_window(now + 1, window_start, window_end))
          occupancy[id]++;
      end

      // the coming slot
      kind = hbmc_channel.slot_kind_next;
      if (!hbmc_channel.reset_q && hbmc_channel.slot_pc_next == 1'(p)) begin
        if (kind == KIND_READ || kind == KIND_WRITE) begin
          expected_write = kind == KIND_WRITE;
          expected_candidates = $countones(`HBMC_QUEUE.valid_next & (expected_write ? `HBMC_QUEUE.write_next
                                                                                      : ~`HBMC_QUEUE.write_next));
          expected = slot_outcome(expected_write);
        end else if (kind == KIND_REFRESH && in_window(now + 1, window_start, window_end)) begin
          refresh_entries[id]++;
          if (hbmc_channel.u_sequencer.refresh_next[p])
            refresh_issued[id]++;
        end
      end
    end
  end

endmodule

`undef HBMC_TIMERS
`undef HBMC_QUEUE
