// Request driver and response checker for one class port
`timescale 1ns/1ps

module hbmc_class_agent
  import hbmc_pkg::*;
  import hbmc_ref_model::*;
  import hbmc_tb_pkg::*;
#(
  parameter int CLASS_ID = 0
) (
  input  logic ck_core,
  input  logic rst_n,
  output logic req_valid,
  input  logic req_ready,
  output logic req_write,
  output logic req_cfg,
  output logic [26:0] req_addr,
  output logic [255:0] req_wdata,
  output logic [7:0] req_id,
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic rsp_write,
  input  logic rsp_err,
  input  logic [255:0] rsp_rdata,
  input  logic [7:0] rsp_id
);

  bit reset_low = 1;
  bit ids_freed = 1;
  bit reset_reported = 0;
  longint reset_fall = 0;
  bit ports_quiet = 0;
  longint shown_since = -1;

  // the response shown in the previous cycle, which must hold until it is taken
  bit held = 0;
  logic [7:0] held_id;
  logic held_write;
  logic held_err;
  logic [255:0] held_rdata;
  longint last_taken = -10;
  longint last_accept = -10;

  // rsp_* stay 0 from the end of a reset until the first response
  bit fresh = 1;

  // free IDs, the most recently freed first, and IDs left outstanding by a reset
  int free_ids [$];
  longint freed_at [int];
  bit stale [int];
  int presented_handle = -1;
  longint presented_at = -1;
  int spell_left = 0;
  bit spell_low = 0;

  initial begin
    req_valid = 0;
    req_write = 0;
    req_cfg = 0;
    req_addr = '0;
    req_wdata = '0;
    req_id = '0;
    rsp_ready = 1;
    for (int id = 0; id < ID_COUNT; id++)
      free_ids.push_back(id);
  end

  function automatic int take_id();
    int index;
    int id;
    index = -1;
    for (int i = 0; i < free_ids.size(); i++) begin
      if (free_ids[i] < id_count[CLASS_ID]) begin
        if (index < 0 || (random_ids[CLASS_ID] && $urandom_range(3) == 0))
          index = i;
        if (!random_ids[CLASS_ID])
          break;
      end
    end
    if (index < 0)
      return -1;
    id = free_ids[index];
    free_ids.delete(index);
    if (freed_at.exists(id) && cycle - freed_at[id] <= 2)
      quick_reuse[CLASS_ID]++;
    return id;
  endfunction

  // After a reset every ID is free again. Those that were outstanding go to the back of the
  // list, so that a response left over from before the reset cannot match a new request.
  function automatic void free_all_ids();
    int kept;
    kept = req_valid ? int'(req_id) : -1;
    stale.delete();
    foreach (model.reset_ids[CLASS_ID][i])
      stale[model.reset_ids[CLASS_ID][i]] = 1;
    free_ids.delete();
    for (int id = 0; id < ID_COUNT; id++)
      if (!stale.exists(id) && id != kept)
        free_ids.push_back(id);
    for (int id = 0; id < ID_COUNT; id++)
      if (stale.exists(id) && id != kept)
        free_ids.push_back(id);
  endfunction

  // the first 64-bit dword of rsp_rdata that differs from the word expected
  function automatic int differing_dword(logic [255:0] expected);
    for (int d = 0; d < 4; d++)
      if (rsp_rdata[64 * d +: 64] != expected[64 * d +: 64])
        return d;
    return 0;
  endfunction

  function automatic void check_read(expectation_t entry);
    int channel;
    bit late;
    bit lost;
    if (entry.column < 0)
      return;
    channel = key_channel(entry.key);
    late = entry.column == late_rda && entry.key == late_key;
    lost = entry.column == lost_rda && entry.key == lost_key;
    if (rsp_err) begin
      if (lost)
        lost_answered++;
      else if (loss_required(channel, entry.column))
        errors_required++;
      else if (late || loss_allowed(channel, entry.column))
        errors_allowed++;
      else
        fail($sformatf("cl%0d read on ch%0d (RDA in cycle %0d) answered with rsp_err", CLASS_ID, channel, entry.column));
      if (rsp_rdata != '0)
        fail($sformatf("cl%0d rsp_rdata not zero with rsp_err", CLASS_ID));
    end else begin
      if (late)
        fail($sformatf("cl%0d read whose burst came late (RDA in cycle %0d) answered without rsp_err", CLASS_ID,
                       entry.column));
      else if (lost)
        fail($sformatf("cl%0d read with a lost beat (RDA in cycle %0d on ch%0d) answered without rsp_err", CLASS_ID,
                       entry.column, channel));
      else if (loss_required(channel, entry.column))
        fail($sformatf("cl%0d read on ch%0d (RDA in cycle %0d) answered without rsp_err after its read-path reset",
                       CLASS_ID, channel, entry.column));
      else if (!entry.dont_care && rsp_rdata != entry.rdata)
        fail($sformatf("cl%0d %s (RDA in cycle %0d) returned bits %0d to %0d as %h, expected %h", CLASS_ID,
                       model.describe(entry), entry.column, 64 * differing_dword(entry.rdata) + 63,
                       64 * differing_dword(entry.rdata), rsp_rdata[64 * differing_dword(entry.rdata) +: 64],
                       entry.rdata[64 * differing_dword(entry.rdata) +: 64]));
      if (!entry.dont_care && rsp_rdata != entry.rdata && $test$plusargs("trace"))
        $display("  returned %h\n  expected %h", rsp_rdata, entry.rdata);
      reads_checked++;
      if (late_rda >= 0 && entry.column > late_rda && channel == late_burst_channel)
        reads_after_late++;
    end
  endfunction

  // An isolated request is answered at a fixed time after its bundle, and no request sooner.
  function automatic void check_timing(expectation_t entry);
    if (!entry.located)
      return;
    if (entry.column < 0) begin
      fail($sformatf("cl%0d %s answered with no bundle at the PHY", CLASS_ID, model.describe(entry)));
      return;
    end
    if (entry.write && shown_since - entry.act < ISOLATED_WRITE)
      fail($sformatf("cl%0d write answered %0d cycles after its ACT, before it can complete", CLASS_ID,
                     shown_since - entry.act));
    if (!entry.write && shown_since - entry.column < ISOLATED_READ)
      fail($sformatf("cl%0d read answered %0d cycles after its RDA, before it can complete", CLASS_ID,
                     shown_since - entry.column));
    if (!isolated[CLASS_ID])
      return;
    if (entry.write && shown_since - entry.act != ISOLATED_WRITE)
      fail($sformatf("cl%0d isolated write took %0d cycles from its ACT to rsp_valid, not %0d", CLASS_ID,
                     shown_since - entry.act, ISOLATED_WRITE));
    if (!entry.write && shown_since - entry.column != ISOLATED_READ)
      fail($sformatf("cl%0d isolated read took %0d cycles from its RDA to rsp_valid, not %0d", CLASS_ID,
                     shown_since - entry.column, ISOLATED_READ));
    latency_checked++;
  endfunction

  function automatic void check_response(longint now);
    expectation_t entry;
    if (!model.respond(CLASS_ID, int'(rsp_id), now, entry)) begin
      if (stale.exists(int'(rsp_id)))
        fail($sformatf("cl%0d response with ID %0d, left over from a request accepted before the reset", CLASS_ID,
                       rsp_id));
      return;
    end
    responses[CLASS_ID]++;
    if (now >= window_start && now < window_end)
      window_responses++;
    answer_seen[entry.handle] = 1;
    answer_err[entry.handle] = rsp_err;
    answered_in[entry.handle] = now;
    answer_rdata[entry.handle] = rsp_rdata;
    note_answer(CLASS_ID, entry.serial, now);
    free_ids.push_front(entry.id);
    freed_at[entry.id] = now;
    stale.delete(entry.id);

    if (rsp_write != entry.write)
      fail($sformatf("cl%0d rsp_write %0d for %s", CLASS_ID, rsp_write, model.describe(entry)));
    if (entry.write && rsp_rdata != '0)
      fail($sformatf("cl%0d rsp_rdata not zero for %s", CLASS_ID, model.describe(entry)));
    if (entry.err) begin
      if (!rsp_err)
        fail($sformatf("cl%0d expected rsp_err for %s", CLASS_ID, model.describe(entry)));
      if (rsp_rdata != '0)
        fail($sformatf("cl%0d rsp_rdata not zero with rsp_err", CLASS_ID));
    end else if (entry.cfg || entry.write) begin
      if (rsp_err)
        fail($sformatf("cl%0d unexpected rsp_err for %s", CLASS_ID, model.describe(entry)));
    end else begin
      check_read(entry);
    end
    check_timing(entry);
  endfunction

  function automatic void check_held();
    if (!held)
      return;
    if (!rsp_valid)
      fail($sformatf("cl%0d rsp_valid dropped before rsp_ready", CLASS_ID));
    else if (rsp_id != held_id || rsp_write != held_write || rsp_err != held_err || rsp_rdata != held_rdata)
      fail($sformatf("cl%0d response of ID %0d changed before rsp_ready", CLASS_ID, held_id));
  endfunction

  // With a completed response waiting, rsp_valid may be low only for the answer pipeline
  // or for a landing that holds the read-ahead.
  function automatic void check_gap(longint now);
    longint first;
    if (rsp_valid || !bubble_check)
      return;
    first = model.first_done(CLASS_ID);
    if (first >= 0 && now - first > ANSWER_PIPELINE + 2 && now - model.last_landing[CLASS_ID] > 4)
      fail($sformatf("cl%0d rsp_valid low with a response complete since cycle %0d", CLASS_ID, first));
  endfunction

  function automatic bit next_ready();
    if (hold_ready[CLASS_ID])
      return 0;
    case (ready_mode[CLASS_ID])
      READY_TOGGLE:
        return !rsp_ready;
      READY_SPELLS: begin
        if (spell_left <= 0) begin
          spell_low = !spell_low;
          spell_left = spell_low ? 1 + $urandom_range(low_spell) : 1 + $urandom_range(high_spell);
        end
        spell_left--;
        return !spell_low;
      end
      default:
        return $urandom_range(99) < rsp_ready_percent;
    endcase
  endfunction

  always @(posedge ck_core) begin
    longint now;
    bit accepted;
    expectation_t entry;
    now = cycle;
    accepted = 0;

    // no transfer while in reset
    if (!rst_n) begin
      if (!reset_low) begin
        reset_reported = 0;
        reset_fall = now;
        ids_freed = 0;
        first_accept[CLASS_ID] = -1;
      end

      // the bench's model drops its requests in the first cycle of the reset
      if (!ids_freed && now > reset_fall) begin
        free_all_ids();
        ids_freed = 1;
      end
      reset_low = 1;
      fresh = 1;
      held = 0;
      if (!req_ready && !rsp_valid && !ports_quiet) begin
        ports_quiet = 1;
        if (now > reset_fall)
          note($sformatf("cl%0d req_ready and rsp_valid low %0d cycles after rst_n was asserted", CLASS_ID,
                         now - reset_fall));
      end
      shown_since = -1;
      if (now >= 4 && (req_ready || rsp_valid) && !reset_reported) begin
        fail($sformatf("cl%0d req_ready or rsp_valid high while rst_n is asserted", CLASS_ID));
        reset_reported = 1;
      end
    end else begin
      reset_low = 0;
      ports_quiet = 0;
      if (req_valid && !req_ready && now >= window_start && now < window_end)
        window_stalls[CLASS_ID]++;
      if (prompt_accept[CLASS_ID] && req_valid && !req_ready && now - presented_at == ACCEPT_WITHIN)
        fail($sformatf("cl%0d request waited %0d cycles at the port with %0d outstanding", CLASS_ID, ACCEPT_WITHIN,
                       model.outstanding(CLASS_ID)));

      // responses
      check_held();
      if (fresh && !rsp_valid && (rsp_id != '0 || rsp_write || rsp_err || rsp_rdata != '0)) begin
        fail($sformatf("cl%0d rsp_id, rsp_write, rsp_err or rsp_rdata not 0 before the first response after reset",
                       CLASS_ID));
        fresh = 0;
      end
      if (rsp_valid)
        fresh = 0;
      if (rsp_valid && shown_since < 0)
        shown_since = now;
      check_gap(now);
      if (rsp_valid && !rsp_ready)
        held_responses[CLASS_ID]++;
      if (rsp_valid && rsp_ready && $test$plusargs("trace"))
        $display("cycle %0d: cl%0d response ID %0d err %0d", now, CLASS_ID, rsp_id, rsp_err);
      if (rsp_valid && rsp_ready) begin
        check_response(now);
        if (last_taken == now - 1)
          back_to_back[CLASS_ID]++;
        last_taken = now;
        shown_since = -1;
      end
      held = rsp_valid && !rsp_ready;
      held_id = rsp_id;
      held_write = rsp_write;
      held_err = rsp_err;
      held_rdata = rsp_rdata;
      model.watch(CLASS_ID, now, !rsp_ready);

      // requests
      if (req_valid && req_ready && $test$plusargs("trace"))
        $display("cycle %0d: cl%0d accepts %s %h with ID %0d", now, CLASS_ID,
                 req_cfg ? "packet" : (req_write ? "write" : "read"), req_cfg ? req_wdata[255:240] : 16'(req_addr),
                 req_id);
      if (req_valid && req_ready) begin
        longint opened;
        opened = CLASS_ID == 0 ? model.activate_accepted() : -1;
        if (req_cfg && opened >= 0)
          fail("cl0 accepted a configuration packet while an activate was pending");

        // The port may see the activate only once it is in the input registers, so the hold on
        // ordinary requests counts from the second cycle after it.
        if (opened >= 0 && last_accept == now - 1 && last_accept >= opened + 2)
          fail("cl0 accepted requests in two cycles running while an activate was pending");
        last_accept = now;
        entry = model.accept(CLASS_ID, int'(req_id), presented_handle, req_write, req_cfg, req_addr, req_wdata, now);
        accepted_in[presented_handle] = now;
        if (first_accept[CLASS_ID] < 0)
          first_accept[CLASS_ID] = now;
        if (entry.located) begin
          int pc;
          expectation_t older;
          pc = key_pc_id(entry.key);

          // pairs to one location that meet in the dispatch pool
          if (model.older_to(CLASS_ID, entry.key, entry.serial, older) && queued[pc] >= QUEUE_DEPTH)
            pooled_pair_count[older.write][entry.write]++;

          // queue entries, the pool and the two input registers
          if (queued[pc] >= PER_PC_LIMIT)
            fail($sformatf("cl%0d accepted a request for PC %0d with %0d requests of that PC still before their ACT",
                           CLASS_ID, pc, queued[pc]));
          queued[pc]++;
          if (queued[pc] > most_queued[pc])
            most_queued[pc] = queued[pc];
          waiting[pc].push_back({entry.write, 2'(CLASS_ID), entry.key[22:19], entry.key[18:5], entry.key[4:0], 64'(now),
                                 64'(NOT_DISPATCHED), 32'(entry.serial)});
          in_port[CLASS_ID].push_back('{pc: pc, cfg: 0, serial: entry.serial});
        end else begin
          in_port[CLASS_ID].push_back('{pc: -1, cfg: entry.cfg, serial: entry.serial});
        end
        if (model.outstanding(CLASS_ID) > most_outstanding[CLASS_ID])
          most_outstanding[CLASS_ID] = model.outstanding(CLASS_ID);
        accepted = 1;
      end
      if (now >= window_start && now < window_end) begin
        window_outstanding[CLASS_ID] += model.outstanding(CLASS_ID);
        if (model.outstanding(CLASS_ID) > window_most[CLASS_ID])
          window_most[CLASS_ID] = model.outstanding(CLASS_ID);
      end
      model_problems();
    end

    if (!req_valid || accepted) begin
      int id;
      id = -1;
      if (requests[CLASS_ID].size() > 0 && !(isolated[CLASS_ID] && (model.outstanding(CLASS_ID) > 0 || accepted))
          && ids_freed && $urandom_range(99) < valid_percent)
        id = take_id();
      if (id >= 0) begin
        request_t next;
        next = requests[CLASS_ID].pop_front();
        req_valid <= 1;
        req_write <= next.write;
        req_cfg <= next.cfg;
        req_addr <= next.addr;
        req_wdata <= next.wdata;
        req_id <= 8'(id);
        presented_handle = int'(next.handle);
        presented_at = now + 1;
      end else begin
        req_valid <= 0;
      end
    end
    rsp_ready <= next_ready();
  end

endmodule
