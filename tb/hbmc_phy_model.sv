// HBM2 channel and PHY model with DRAM timing checks, for the Chalet-HBMC testbench
`timescale 1ns/1ps

module hbmc_phy_model
  import hbmc_pkg::*;
  import hbmc_ref_model::*;
  import hbmc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic ck_core,
  input  logic rst_n,
  input  logic rck_rst_n,
  input  logic row_valid,
  input  logic row_pc,
  input  logic [1:0] row_cmd,
  input  logic [3:0] row_bank,
  input  logic [13:0] row_addr,
  input  logic col_valid,
  input  logic col_pc,
  input  logic col_write,
  input  logic [3:0] col_bank,
  input  logic [4:0] col_addr,
  input  logic wd_valid [NUM_PCS],
  input  logic [127:0] wd_data [NUM_PCS],
  output logic rck [NUM_PCS][NUM_DWORDS],
  output logic rd_valid [NUM_PCS][NUM_DWORDS],
  output logic [63:0] rd_data [NUM_PCS][NUM_DWORDS]
);

  localparam int BANKS = 16;
  localparam int SLOT_RING = 64;

  typedef enum int {
    POWER_UP,
    RECOVERING,
    PREA_SECOND,
    RUNNING
  } state_t;

  bit trace = $test$plusargs("trace");

  // DRAM contents, never reset
  logic [255:0] dram [dram_key_t];

  // bank state
  bit bank_open [NUM_PCS][BANKS];
  bit column_seen [NUM_PCS][BANKS];
  longint act_cycle [NUM_PCS][BANKS];
  logic [13:0] open_row [NUM_PCS][BANKS];
  longint bank_ready [NUM_PCS][BANKS];
  longint precharge_at [NUM_PCS][BANKS];

  // activation window and data bus
  longint activations [NUM_PCS][$];
  bit last_was_refresh [NUM_PCS];
  longint last_column [NUM_PCS];
  bit last_column_write [NUM_PCS];
  longint prea_at [NUM_PCS];
  int refresh_bank [NUM_PCS];
  longint refresh_deadline [NUM_PCS];

  // per open bank, the oldest request of each direction that was surely ready at its ACT
  bit act_checked [NUM_PCS][BANKS];
  longint ready_read [NUM_PCS][BANKS];
  longint ready_write [NUM_PCS][BANKS];

  // last ACT of each direction, by the kind of its slot
  longint last_read_act [NUM_PCS];
  longint last_write_act [NUM_PCS];
  longint kind_unknown_until [NUM_PCS];
  longint refresh_until [NUM_PCS][BANKS];

  // column commands due, write beats due
  longint column_due [NUM_PCS][$];
  longint beat_cycle [NUM_PCS][$];
  dram_key_t beat_key [NUM_PCS][$];
  int beat_index [NUM_PCS][$];
  longint beat_wra [NUM_PCS][$];

  // reset tracking
  state_t state = POWER_UP;
  bit reset_low = 0;
  longint reset_fall = -1000;
  longint reset_rise = -1000;
  longint first_prea = -1;
  bit prea_missing_reported = 0;
  bit read_reset_low = 0;
  longint read_reset_fall = -1000;
  longint read_reset_rise = -1000;

  // A read-clock domain leaves the read-path reset at the second edge of its own clock after
  // the release, so one whose clock is stopped stays in reset until the clock runs again.
  localparam longint STILL_IN_RESET = 64'h7FFF_FFFF_FFFF_FFFF;

  int edges_since_release [NUM_PCS][NUM_DWORDS];
  longint domain_out [NUM_PCS][NUM_DWORDS];
  bit resume_reported = 1;

  // Read resynchronization after a burst that came too late. Reads already decided when its
  // first beat is found missing at release (ACT + 34) still issue, up to ACT + 35. The last of
  // them leaves the release pipeline after ACT + 35, the core then waits 32 cycles with no read
  // due, sets its read pointers at the end of the last one, and decides a read in the next cycle
  // at the earliest, for an ACT 69 cycles after the last read's ACT.
  localparam int LAST_READ_AFTER_MISS = T_RCD + RELEASE + 1;
  localparam int RESUME_AFTER = T_RCD + RELEASE + BURST - 1 + 32 + 2;

  longint missed_act = -1;
  longint last_read_before = -1;

  // frame alignment, learned from the first REFSB after a core reset
  bit aligned = 0;
  longint held_cycle [$];
  bit held_refresh [$];
  bit held_pc [$];
  bit held_write [$];

  // While an activate is pending, the frames whose bundles only the old table allows and
  // those that only the new one allows. The copy lands on a frame boundary, so every old
  // frame must come before every new one. The frame in which the activate is answered
  // counts as new, since the copy has taken effect by then.
  longint last_old_frame = -1;
  longint first_new_frame = 64'h7FFF_FFFF_FFFF_FFFF;
  bit copy_reported = 0;
  bit was_pending = 0;

  // The tables as they stood at each ACT, since a copy can land before its column command.
  typedef struct packed {
    logic       pending;
    logic [2:0] active;
    logic [2:0] coming;
  } table_view_t;

  table_view_t act_view [NUM_PCS][BANKS];
  bit act_view_valid [NUM_PCS][BANKS];

  // read data by core cycle of its read-clock edge
  longint slot_tag [NUM_PCS][NUM_DWORDS][SLOT_RING];
  logic [63:0] slot_word [NUM_PCS][NUM_DWORDS][SLOT_RING];

  initial begin
    for (int p = 0; p < NUM_PCS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_open[p][b] = 0;
        column_seen[p][b] = 1;
        act_cycle[p][b] = -1000;
        bank_ready[p][b] = 0;
        precharge_at[p][b] = -1000;
        refresh_until[p][b] = -1000;
        act_checked[p][b] = 0;
      end
      last_read_act[p] = -1000;
      last_write_act[p] = -1000;
      kind_unknown_until[p] = 0;
      last_was_refresh[p] = 0;
      last_column[p] = -1000;
      last_column_write[p] = 0;
      prea_at[p] = -1000;
      refresh_bank[p] = 0;
      refresh_deadline[p] = 0;
      for (int d = 0; d < NUM_DWORDS; d++) begin
        edges_since_release[p][d] = 2;
        domain_out[p][d] = -1000;
        for (int i = 0; i < SLOT_RING; i++)
          slot_tag[p][d][i] = -1;
      end
    end
  end

  function automatic logic [255:0] dram_word(dram_key_t key);
    if (dram.exists(key))
      return dram[key];
    return initial_word(key);
  endfunction

  function automatic string where(int pc, int bank);
    return $sformatf("ch%0d pc%0d bank %0d", CHANNEL, pc, bank);
  endfunction

  // a bundle activated shortly before rst_n fell, or up to 8 cycles after, follows the old frame
  function automatic bit near_reset(longint at);
    return at >= reset_fall - T_RCD - 2 && at <= reset_fall + 8;
  endfunction

  function automatic int slot_of(longint at);
    return int'(((at - frame_base[CHANNEL]) % SLOTS + SLOTS) % SLOTS);
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      KIND_READ: return "read";
      KIND_WRITE: return "write";
      KIND_REFRESH: return "refresh";
      default: return "idle";
    endcase
  endfunction

  function automatic table_view_t view_of(longint at);
    table_view_t view;
    view.pending = model.pending;
    view.active = model.active_table[slot_of(at)][CHANNEL];
    view.coming = model.pending ? model.pending_table[slot_of(at)][CHANNEL] : view.active;
    return view;
  endfunction

  function automatic void conform(longint at, bit refresh, bit pc, bit write, table_view_t view);
    logic [1:0] kind;
    int slot;
    longint frame;
    bit old_entry;
    bit new_entry;
    kind = refresh ? KIND_REFRESH : (write ? KIND_WRITE : KIND_READ);
    slot = slot_of(at);
    old_entry = view.active == {pc, kind};
    new_entry = view.pending && view.coming == {pc, kind};
    if (!old_entry && !new_entry)
      fail($sformatf("ch%0d pc%0d %s bundle in slot %0d, which the slot table does not give it",
                     CHANNEL, pc, kind_name(kind), slot));
    if (!view.pending)
      return;

    // one table for every slot of a frame
    frame = (at - frame_base[CHANNEL] - slot) / SLOTS;
    if (old_entry && !new_entry && frame > last_old_frame)
      last_old_frame = frame;
    if (new_entry && !old_entry)
      note_new_frame(at);
    else
      check_copy_frame(at);
  endfunction

  function automatic void note_new_frame(longint at);
    longint frame;
    frame = (at - frame_base[CHANNEL] - slot_of(at)) / SLOTS;
    if (frame < first_new_frame)
      first_new_frame = frame;
    check_copy_frame(at);
  endfunction

  function automatic void check_copy_frame(longint at);
    if (last_old_frame >= first_new_frame && !copy_reported) begin
      fail($sformatf("ch%0d changed its slot table inside a frame, or changed it back (slot %0d, cycle %0d)",
                     CHANNEL, slot_of(at), at));
      copy_reported = 1;
    end
  endfunction

  function automatic void schedule_check(longint at, bit refresh, bit pc, bit write, table_view_t view);
    if (near_reset(at))
      return;
    if (aligned) begin
      conform(at, refresh, pc, write, view);
    end else begin
      held_cycle.push_back(at);
      held_refresh.push_back(refresh);
      held_pc.push_back(pc);
      held_write.push_back(write);
    end
  endfunction

  function automatic void align(longint at, int pc);
    frame_base[CHANNEL] = at - (120 + reset_position(CHANNEL, pc));
    aligned = 1;
    frame_known[CHANNEL] = 1;
    foreach (held_cycle[i])
      conform(held_cycle[i], held_refresh[i], held_pc[i], held_write[i], view_of(held_cycle[i]));
    held_cycle.delete();
    held_refresh.delete();
    held_pc.delete();
    held_write.delete();
  endfunction

  // Requests to one address keep their order. Other requests may pass each other, but
  // an ACT must never leave behind an older request of its direction that was surely
  // ready: bank idle and past its busy time, not held for refresh, and no older request
  // to its address waiting.

  function automatic bit same_address(waiting_t first, waiting_t second);
    return first.bank == second.bank && first.row == second.row && first.column == second.column;
  endfunction

  // The rotation bank counts as held at any time, and each further refresh entry of the
  // PC within the next REFRESH_LOOKAHEAD slots holds the bank after it in the rotation.
  // With a table switch pending, the table with more such entries decides.
  function automatic bit refresh_held(longint now, int pc, int bank);
    int slot;
    int active_entries;
    int coming_entries;
    int held;
    active_entries = 0;
    coming_entries = 0;
    if (aligned) begin
      slot = slot_of(now);
      for (int s = slot + 1; s <= slot + REFRESH_LOOKAHEAD && s < SLOTS; s++) begin
        if (model.active_table[s][CHANNEL] == {pc[0], KIND_REFRESH})
          active_entries++;
        if (model.pending && model.pending_table[s][CHANNEL] == {pc[0], KIND_REFRESH})
          coming_entries++;
      end
    end
    held = active_entries > coming_entries ? active_entries : coming_entries;
    if (held < 1)
      held = 1;
    return (bank - refresh_bank[pc] + BANKS) % BANKS < held;
  endfunction

  function automatic bit surely_ready(longint now, int pc, int index);
    int id;
    int bank;
    id = 2 * CHANNEL + pc;
    bank = int'(waiting[id][index].bank);
    if (bank_open[pc][bank] || bank_ready[pc][bank] > now || now < prea_at[pc] + T_RP || refresh_held(now, pc, bank))
      return 0;
    for (int i = 0; i < index; i++)
      if (same_address(waiting[id][i], waiting[id][index]))
        return 0;
    return 1;
  endfunction

  function automatic longint oldest_ready(longint now, int pc, bit write);
    int id;
    id = 2 * CHANNEL + pc;
    foreach (waiting[id][i])
      if (waiting[id][i].write == write && surely_ready(now, pc, i))
        return longint'(waiting[id][i].accepted);
    return -1;
  endfunction

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string request_name(waiting_t entry);
    return $sformatf("%s of bank %0d row %0h column %0d accepted in cycle %0d", direction(entry.write), entry.bank,
                     entry.row, entry.column, entry.accepted);
  endfunction

  function automatic void note_activation(longint now, int pc, int bank);
    int id;
    bit found;
    logic [2:0] entry;
    id = 2 * CHANNEL + pc;

    // direction of the bundle, from its slot, for the turnaround gaps
    kind_unknown_until[pc] = now + T_RCD + 1;
    if (aligned && !model.pending) begin
      entry = model.active_table[slot_of(now)][CHANNEL];
      if (entry == {pc[0], KIND_READ}) begin
        last_read_act[pc] = now;
        kind_unknown_until[pc] = 0;
      end else if (entry == {pc[0], KIND_WRITE}) begin
        last_write_act[pc] = now;
        kind_unknown_until[pc] = 0;
      end
    end

    act_checked[pc][bank] = !near_reset(now);
    if (near_reset(now))
      return;
    if (queued[id] > 0)
      queued[id]--;
    note_queue_exit(id, now);
    ready_read[pc][bank] = oldest_ready(now, pc, 0);
    ready_write[pc][bank] = oldest_ready(now, pc, 1);
    found = 0;
    foreach (waiting[id][i]) begin
      if (int'(waiting[id][i].bank) == bank && waiting[id][i].row == row_addr) begin
        found = 1;
        for (int j = 0; j < i; j++)
          if (same_address(waiting[id][j], waiting[id][i]))
            found = 0;
      end
      if (found)
        break;
    end
    if (!found) begin
      fail($sformatf("ACT to %s row %0h with no request for that row free to go", where(pc, bank), row_addr));
      if (trace)
        foreach (waiting[id][i])
          $display("  waiting %s", request_name(waiting[id][i]));
    end
  endfunction

  function automatic void serve_request(longint now, int pc, int bank);
    int id;
    longint ready;
    id = 2 * CHANNEL + pc;
    if (!act_checked[pc][bank])
      return;
    act_checked[pc][bank] = 0;
    foreach (waiting[id][i]) begin
      if (int'(waiting[id][i].bank) == bank && waiting[id][i].row == open_row[pc][bank]
          && waiting[id][i].column == col_addr) begin
        if (waiting[id][i].write != col_write) begin
          fail($sformatf("%s to %s row %0h column %0d passes the older %s", col_write ? "WRA" : "RDA", where(pc, bank),
                         open_row[pc][bank], col_addr, request_name(waiting[id][i])));
        end else begin
          ready = col_write ? ready_write[pc][bank] : ready_read[pc][bank];
          if (longint'(waiting[id][i].accepted) >= act_cycle[pc][bank])
            fail($sformatf("ACT in cycle %0d on ch%0d pc%0d serves the %s", act_cycle[pc][bank], CHANNEL, pc,
                           request_name(waiting[id][i])));
          else if (ready >= 0 && ready < longint'(waiting[id][i].accepted))
            fail($sformatf("ACT in cycle %0d on ch%0d pc%0d serves the %s, but the %s accepted in cycle %0d was ready",
                           act_cycle[pc][bank], CHANNEL, pc, request_name(waiting[id][i]), direction(col_write), ready));
        end
        // a request accepted before a core reset has been dropped with it
        if (rst_n)
          model.note_bundle(int'(waiting[id][i].class_id), int'(waiting[id][i].serial), act_cycle[pc][bank], now,
                            col_write);
        waiting[id].delete(i);
        return;
      end
    end
    fail($sformatf("%s to %s row %0h column %0d with no request waiting for that address", col_write ? "WRA" : "RDA",
                   where(pc, bank), open_row[pc][bank], col_addr));
  endfunction

  // A read or write slot left unused while a request that left its class port 16 cycles
  // or more before it was surely ready and the PC's own timers allowed an ACT.
  function automatic void skipped_slot(longint now);
    int slot;
    logic [2:0] entry;
    int pc;
    int id;
    if (!aligned || model.pending)
      return;
    slot = slot_of(now);
    entry = model.active_table[slot][CHANNEL];
    if (entry[1:0] != KIND_READ && entry[1:0] != KIND_WRITE)
      return;
    pc = int'(entry[2]);
    id = 2 * CHANNEL + pc;
    if (trace) begin
      string line;
      line = $sformatf("cycle %0d: ch%0d pc%0d %s slot %0d %s, waiting:", now, CHANNEL, pc, kind_name(entry[1:0]), slot,
                       row_valid && row_cmd == ROW_ACT && int'(row_pc) == pc ? "used" : "idle");
      foreach (waiting[id][i])
        line = {line, $sformatf(" %s%0d/%0d/%0d", waiting[id][i].write ? "w" : "r", waiting[id][i].bank,
                                now - longint'(waiting[id][i].accepted), bank_ready[pc][waiting[id][i].bank] - now)};
      $display("%s", line);
    end
    if (row_valid && row_cmd == ROW_ACT && int'(row_pc) == pc)
      return;
    if (now < kind_unknown_until[pc])
      return;
    if (entry[1:0] == KIND_READ && (loss_allowed(CHANNEL, now) || now < reads_held_until[CHANNEL]))
      return;
    if (activations[pc].size() > 0 && now - activations[pc][activations[pc].size() - 1] < (last_was_refresh[pc] ? T_RREFD : T_RRD))
      return;
    if (activations[pc].size() >= 4 && now - activations[pc][activations[pc].size() - 4] < T_FAW)
      return;
    if (entry[1:0] == KIND_WRITE && now - last_read_act[pc] < GAP_READ_TO_WRITE)
      return;
    if (entry[1:0] == KIND_READ && now - last_write_act[pc] < GAP_WRITE_TO_READ)
      return;
    foreach (waiting[id][i]) begin
      if (waiting[id][i].write == (entry[1:0] == KIND_WRITE) && longint'(waiting[id][i].dispatched) <= now - 16
          && surely_ready(now, pc, i)) begin
        if (now >= window_start && now < window_end)
          window_missed[id]++;
        if (prompt_check)
          fail($sformatf("%s slot %0d of ch%0d pc%0d left unused with the %s ready", kind_name(entry[1:0]), slot,
                         CHANNEL, pc, request_name(waiting[id][i])));
        return;
      end
    end
  endfunction

  // At a refresh entry, no ACT may have gone to the bank due for it in the 44 slots before, and
  // from refresh_entries_from on the entry must issue its REFSB.
  function automatic void refresh_entry(longint now);
    logic [2:0] entry;
    int pc;
    int due;
    if (!aligned || model.pending || near_reset(now))
      return;
    entry = model.active_table[slot_of(now)][CHANNEL];
    if (entry[1:0] != KIND_REFRESH)
      return;
    pc = int'(entry[2]);
    due = refresh_bank[pc];
    if (now - last_act[CHANNEL][pc][due] <= REFRESH_LOOKAHEAD)
      fail($sformatf("ACT to %s %0d slots before the refresh entry in slot %0d that is due to refresh it (lookahead %0d)",
                     where(pc, due), now - last_act[CHANNEL][pc][due], slot_of(now), REFRESH_LOOKAHEAD));
    if (refresh_entries_from < 0 || now < refresh_entries_from)
      return;
    refresh_entries_checked++;
    if (!(row_valid && row_cmd == ROW_REFSB && int'(row_pc) == pc))
      fail($sformatf("no REFSB on ch%0d pc%0d at its refresh entry in slot %0d (rotation at bank %0d)", CHANNEL, pc,
                     slot_of(now), due));
  endfunction

  // ACT and REFSB share tRRD, tRREFD and tFAW
  function automatic void activation_window(longint now, int pc, bit refresh);
    if (activations[pc].size() > 0) begin
      longint last;
      int spacing;
      last = activations[pc][activations[pc].size() - 1];
      spacing = last_was_refresh[pc] ? T_RREFD : T_RRD;
      if (now - last < spacing)
        fail($sformatf("ch%0d pc%0d %s %0d cycles after the previous %s (needs %0d)", CHANNEL, pc,
                       refresh ? "REFSB" : "ACT", now - last, last_was_refresh[pc] ? "REFSB" : "ACT", spacing));
    end
    if (activations[pc].size() >= 4 && now - activations[pc][activations[pc].size() - 4] < T_FAW)
      fail($sformatf("ch%0d pc%0d fifth activation within tFAW (%0d cycles for four)", CHANNEL, pc,
                     now - activations[pc][activations[pc].size() - 4]));
    activations[pc].push_back(now);
    if (activations[pc].size() > 4)
      void'(activations[pc].pop_front());
    last_was_refresh[pc] = refresh;
  endfunction

  function automatic void bank_idle(longint now, int pc, int bank, string command);
    if (bank_open[pc][bank])
      fail($sformatf("%s to %s with row %0h open", command, where(pc, bank), open_row[pc][bank]));
    else if (now < bank_ready[pc][bank])
      fail($sformatf("%s to %s %0d cycles before it is idle", command, where(pc, bank), bank_ready[pc][bank] - now));
    if (now < prea_at[pc] + T_RP)
      fail($sformatf("%s on ch%0d pc%0d within tRP of PREA", command, CHANNEL, pc));
  endfunction

  task automatic row_command(longint now);
    int pc;
    int bank;
    pc = int'(row_pc);
    bank = int'(row_bank);
    if (trace)
      $display("cycle %0d: ch%0d pc%0d row command %0d bank %0d, slot %0d", now, CHANNEL, pc, row_cmd, bank,
               aligned ? slot_of(now) : -1);
    case (row_cmd)
      ROW_ACT: begin
        bank_idle(now, pc, bank, "ACT");
        activation_window(now, pc, 0);
        bank_open[pc][bank] = 1;
        column_seen[pc][bank] = 0;
        act_cycle[pc][bank] = now;
        act_view_valid[pc][bank] = aligned;
        if (aligned)
          act_view[pc][bank] = view_of(now);
        last_act[CHANNEL][pc][bank] = now;
        open_row[pc][bank] = row_addr;
        column_due[pc].push_back(now + T_RCD);
        note_activation(now, pc, bank);
      end
      ROW_REFSB: begin
        bank_idle(now, pc, bank, "REFSB");
        activation_window(now, pc, 1);
        if (bank != refresh_bank[pc])
          fail($sformatf("REFSB to %s, the rotation is at bank %0d", where(pc, bank), refresh_bank[pc]));
        refresh_bank[pc] = (bank + 1) % BANKS;
        rotation_bank[CHANNEL][pc] = refresh_bank[pc];
        bank_ready[pc][bank] = now + T_RFCSB;
        refresh_until[pc][bank] = now + T_RFCSB;
        refresh_deadline[pc] = now + 2 * SLOTS;
        if (!aligned && !near_reset(now))
          align(now, pc);
        schedule_check(now, 1, pc[0], 0, view_of(now));
      end
      ROW_PREA: begin
        if (bank != 0)
          fail($sformatf("PREA on ch%0d pc%0d with bank field %0d", CHANNEL, pc, bank));
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[pc][b] && now - act_cycle[pc][b] < T_RAS)
            fail($sformatf("PREA closes %s %0d cycles after its ACT (tRAS)", where(pc, b), now - act_cycle[pc][b]));
          if (!bank_open[pc][b] && precharge_at[pc][b] > now)
            fail($sformatf("PREA to %s before its auto-precharge", where(pc, b)));
          if (refresh_until[pc][b] > now)
            fail($sformatf("PREA to %s %0d cycles after its REFSB (tRFCSB %0d)", where(pc, b),
                           now - refresh_until[pc][b] + T_RFCSB, T_RFCSB));
          if (bank_open[pc][b])
            bank_ready[pc][b] = now + T_RP;
          bank_open[pc][b] = 0;
          column_seen[pc][b] = 1;
        end
        prea_at[pc] = now;
      end
      default:
        fail($sformatf("unused row command code 3 on ch%0d", CHANNEL));
    endcase
  endtask

  task automatic column_command(longint now);
    int pc;
    int bank;
    int need;
    dram_key_t key;
    pc = int'(col_pc);
    bank = int'(col_bank);
    if (!bank_open[pc][bank] || column_seen[pc][bank]) begin
      fail($sformatf("%s to %s with no open row", col_write ? "WRA" : "RDA", where(pc, bank)));
      return;
    end
    if (now - act_cycle[pc][bank] != T_RCD)
      fail($sformatf("%s to %s %0d cycles after its ACT (tRCD %0d, fixed bundle)", col_write ? "WRA" : "RDA",
                     where(pc, bank), now - act_cycle[pc][bank], T_RCD));
    foreach (column_due[pc][i]) begin
      if (column_due[pc][i] == act_cycle[pc][bank] + T_RCD) begin
        column_due[pc].delete(i);
        break;
      end
    end
    column_seen[pc][bank] = 1;
    bank_open[pc][bank] = 0;
    serve_request(now, pc, bank);
    if (col_write && act_cycle[pc][bank] > last_write_act[pc])
      last_write_act[pc] = act_cycle[pc][bank];
    if (!col_write && act_cycle[pc][bank] > last_read_act[pc])
      last_read_act[pc] = act_cycle[pc][bank];

    // data bus turnaround on the PC
    if (last_column_write[pc] == col_write)
      need = BURST;
    else if (col_write)
      need = RL + BURST + 1 - WL;
    else
      need = WL + BURST + T_WTR;
    if (now - last_column[pc] < need)
      fail($sformatf("%s on ch%0d pc%0d %0d cycles after %s (needs %0d)", col_write ? "WRA" : "RDA", CHANNEL, pc,
                     now - last_column[pc], last_column_write[pc] ? "WRA" : "RDA", need));
    last_column[pc] = now;
    last_column_write[pc] = col_write;

    key = make_key(2 * CHANNEL + pc, bank, int'(open_row[pc][bank]), int'(col_addr));
    if (now >= window_start && now < window_end)
      window_bundles[2 * CHANNEL + pc]++;
    if (col_write) begin
      precharge_at[pc][bank] = now + WL + BURST + T_WR;
      for (int beat = 0; beat < 2; beat++) begin
        beat_cycle[pc].push_back(now + WL + beat);
        beat_key[pc].push_back(key);
        beat_index[pc].push_back(beat);
        beat_wra[pc].push_back(now);
      end
    end else begin
      resume_check(pc, act_cycle[pc][bank]);
      precharge_at[pc][bank] = act_cycle[pc][bank] + T_RAS;
      if (now + T_RTP > precharge_at[pc][bank])
        precharge_at[pc][bank] = now + T_RTP;
      if (read_reset_low && act_cycle[pc][bank] >= read_reset_fall + 6 || act_cycle[pc][bank] > read_reset_fall + 6 && act_cycle[pc][bank] <= read_reset_rise)
        fail($sformatf("read bundle on ch%0d pc%0d activated while the read path is in reset", CHANNEL, pc));
      else
        read_after_reset(pc, act_cycle[pc][bank]);
      read_burst(now, pc, key);
    end
    bank_ready[pc][bank] = precharge_at[pc][bank] + T_RP;
    schedule_check(act_cycle[pc][bank], 0, pc[0], col_write,
                   act_view_valid[pc][bank] ? act_view[pc][bank] : view_of(act_cycle[pc][bank]));
  endtask

  function automatic longint domains_out();
    longint last;
    last = -1000;
    for (int p = 0; p < NUM_PCS; p++) begin
      for (int d = 0; d < NUM_DWORDS; d++) begin
        if (edges_since_release[p][d] < 2)
          return STILL_IN_RESET;
        if (domain_out[p][d] > last)
          last = domain_out[p][d];
      end
    end
    return last;
  endfunction

  // Reads resume only after all four domains have left reset and 32 more cycles have passed.
  function automatic void read_after_reset(int pc, longint act);
    longint out;
    if (act <= read_reset_fall + 6)
      return;
    out = domains_out();
    if (out == STILL_IN_RESET) begin
      fail($sformatf("read bundle on ch%0d pc%0d activated while a read-clock domain is still in reset", CHANNEL, pc));
    end else if (act <= out + 32) begin
      fail($sformatf("read bundle on ch%0d pc%0d activated %0d cycles after the last read-clock domain left reset (needs more than 32)",
                     CHANNEL, pc, act - out));
    end else if (!resume_reported) begin
      note($sformatf("reads resume on ch%0d %0d cycles after the last read-clock domain left reset", CHANNEL, act - out));
      resume_reported = 1;
    end
  endfunction

  // first read after a burst that came too late
  function automatic void resume_check(int pc, longint act);
    if (missed_act < 0)
      return;
    if (act <= missed_act + LAST_READ_AFTER_MISS) begin
      if (act > last_read_before)
        last_read_before = act;
      return;
    end
    if (act < last_read_before + RESUME_AFTER)
      fail($sformatf("read ACT on ch%0d pc%0d in cycle %0d, %0d cycles after the release that found a beat missing and %0d after the last read before the resynchronization, not %0d or more",
                     CHANNEL, pc, act, act - missed_act - T_RCD - RELEASE, act - last_read_before, RESUME_AFTER));
    else
      note($sformatf("reads resume on ch%0d %0d cycles after the last read before the resynchronization", CHANNEL,
                     act - last_read_before));
    missed_act = -1;
  endfunction

  task automatic read_burst(longint now, int pc, dram_key_t key);
    logic [255:0] word;
    longint first;
    bit lose;
    word = dram_word(key);
    lose = 0;
    if (lose_channel == CHANNEL && lose_pc == pc) begin
      if (lose_count > 0) begin
        lose_count--;
      end else begin

        // Found missing at its release, C + 22 or C + 23, so reads decided up to the cycle after may
        // still issue, and every read in flight may end in rsp_err.
        lose = 1;
        lose_channel = -1;
        lost_rda = now;
        lost_key = key;
        allow_loss(CHANNEL, now + 1, now + LAST_READ_AFTER_MISS + 1);
        reads_held_until[CHANNEL] = now + 200;
        missed_act = now - T_RCD + lose_beat;
        last_read_before = now - T_RCD;
        note($sformatf("beat %0d of dw%0d left out for the RDA on ch%0d pc%0d", lose_beat + 1, lose_dword, CHANNEL, pc));
      end
    end
    if (trace)
      $display("cycle %0d: ch%0d pc%0d RDA key %h returns %h", now, CHANNEL, pc, key, word);
    first = now + RL;
    if (late_channel == CHANNEL) begin
      first = first + late_slots;
      late_rda = now;
      late_key = key;
      late_burst_channel = CHANNEL;
      late_channel = -1;
      reads_held_until[CHANNEL] = now + 200;
      missed_act = now - T_RCD;
      last_read_before = missed_act;
      note($sformatf("burst of the RDA on ch%0d pc%0d held back %0d cycles", CHANNEL, pc, late_slots));
    end else if (hold_from[CHANNEL] >= 0 && now >= hold_from[CHANNEL]) begin

      // Six cycles late, so that the burst lands between those of the PC's reads 4 cycles
      // before and after it. Every read in flight on the channel may then end in rsp_err.
      first = first + 6;
      hold_from[CHANNEL] = -1;
      allow_loss(CHANNEL, now, now + LAST_READ_AFTER_MISS);
      reads_held_until[CHANNEL] = now + 200;
      missed_act = now - T_RCD;
      last_read_before = missed_act;
      note($sformatf("burst of the RDA on ch%0d pc%0d held back 6 cycles", CHANNEL, pc));
    end
    for (int beat = 0; beat < 2; beat++) begin
      for (int d = 0; d < NUM_DWORDS; d++) begin
        int index;
        if (lose && beat == lose_beat && d == lose_dword)
          continue;
        index = int'((first + beat) % SLOT_RING);
        if (slot_tag[pc][d][index] == first + beat)
          fail($sformatf("bench: two bursts meet on ch%0d pc%0d dw%0d", CHANNEL, pc, d));
        slot_tag[pc][d][index] = first + beat;
        slot_word[pc][d][index] = word[128 * beat + 64 * d +: 64];
      end
    end
  endtask

  task automatic write_beats(longint now);
    for (int pc = 0; pc < NUM_PCS; pc++) begin
      if (beat_cycle[pc].size() > 0 && beat_cycle[pc][0] == now) begin
        dram_key_t key;
        logic [255:0] word;
        key = beat_key[pc][0];
        word = dram_word(key);
        if (wd_valid[pc]) begin
          word[128 * beat_index[pc][0] +: 128] = wd_data[pc];
        end else begin
          // A core reset excuses no beat, because the DRAM performs every WRA it was given.
          fail($sformatf("no write data on ch%0d pc%0d for beat %0d of the WRA in cycle %0d%s", CHANNEL, pc,
                         beat_index[pc][0] + 1, beat_wra[pc][0], reset_low ? ", during a core reset" : ""));
          word[128 * beat_index[pc][0] +: 128] = ~word[128 * beat_index[pc][0] +: 128];
        end
        dram[key] = word;
        if (trace)
          $display("cycle %0d: ch%0d pc%0d write beat %0d of key %h: %h", now, CHANNEL, pc, beat_index[pc][0] + 1, key,
                   wd_data[pc]);
        void'(beat_cycle[pc].pop_front());
        void'(beat_key[pc].pop_front());
        void'(beat_index[pc].pop_front());
        void'(beat_wra[pc].pop_front());
      end else if (wd_valid[pc] && state != POWER_UP) begin
        fail($sformatf("write data on ch%0d pc%0d with no WRA due", CHANNEL, pc));
      end
    end
  endtask

  task automatic stray_beats(longint now);
    if (stray_slot[CHANNEL] > now) begin
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        for (int d = 0; d < NUM_DWORDS; d++) begin
          for (int beat = 0; beat < 2; beat++) begin
            longint m;
            m = stray_slot[CHANNEL] + beat;
            slot_tag[pc][d][m % SLOT_RING] = m;
            slot_word[pc][d][m % SLOT_RING] = {$urandom, $urandom};
          end
        end
      end
      stray_slot[CHANNEL] = 0;
    end
  endtask

  // reset phases
  task automatic track_resets(longint now);
    if (!rst_n && !reset_low) begin
      reset_low = 1;
      reset_fall = now;
      aligned = 0;
      missed_act = -1;
      frame_known[CHANNEL] = 0;
      held_cycle.delete();
      held_refresh.delete();
      held_pc.delete();
      held_write.delete();
      if (state != POWER_UP)
        state = RECOVERING;
    end
    if (rst_n && reset_low) begin
      reset_low = 0;
      reset_rise = now;
      prea_missing_reported = 0;
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        refresh_bank[pc] = 0;
        rotation_bank[CHANNEL][pc] = 0;
      end
      if (state == POWER_UP)
        state = RECOVERING;
    end
    if (!rck_rst_n && !read_reset_low) begin
      read_reset_low = 1;
      read_reset_fall = now;
    end
    if (rck_rst_n && read_reset_low) begin
      read_reset_low = 0;
      read_reset_rise = now;
    end
  endtask

  task automatic recovery_command(longint now);
    if (reset_low && now < reset_fall + 8) begin
      if (row_valid)
        row_command(now);
      if (col_valid)
        column_command(now);
      return;
    end
    if (col_valid)
      fail($sformatf("column command on ch%0d during core reset recovery", CHANNEL));
    if (!row_valid)
      return;
    if (row_cmd != ROW_PREA) begin
      fail($sformatf("row command %0d on ch%0d before the PREA that ends reset recovery", row_cmd, CHANNEL));
      return;
    end
    if (state == RECOVERING) begin
      if (reset_low || row_pc != 0)
        fail($sformatf("PREA to pc%0d on ch%0d during reset", row_pc, CHANNEL));
      else if (now - reset_rise < RESET_RECOVERY || now - reset_rise > RESET_RECOVERY + 12)
        fail($sformatf("PREA on ch%0d %0d cycles after rst_n release", CHANNEL, now - reset_rise));
      row_command(now);
      first_prea = now;
      prea_cycle[CHANNEL] = now;
      state = PREA_SECOND;
    end else begin
      if (row_pc != 1 || now != first_prea + 1)
        fail($sformatf("second PREA on ch%0d to pc%0d %0d cycles after the first", CHANNEL, row_pc, now - first_prea));
      row_command(now);
      state = RUNNING;
      for (int pc = 0; pc < NUM_PCS; pc++)
        refresh_deadline[pc] = now + 2 * SLOTS;
    end
  endtask

  always @(posedge rck_rst_n) begin
    for (int p = 0; p < NUM_PCS; p++)
      for (int d = 0; d < NUM_DWORDS; d++)
        edges_since_release[p][d] = 0;
    resume_reported = reset_low;
  end

  always @(posedge ck_core) begin
    longint now;
    now = cycle;
    if (model.pending && !was_pending) begin
      last_old_frame = -1;
      first_new_frame = 64'h7FFF_FFFF_FFFF_FFFF;
      copy_reported = 0;
    end
    if (!model.pending && was_pending && aligned && rst_n && !reset_low && now > 0)
      note_new_frame(now - 1);
    was_pending = model.pending;
    if (now >= 0) begin
      track_resets(now);
      stray_beats(now);
      case (state)
        POWER_UP: ;
        RECOVERING, PREA_SECOND: begin
          recovery_command(now);
          if (state == PREA_SECOND && now > first_prea + 1) begin
            fail($sformatf("no PREA to pc1 on ch%0d in the cycle after the PREA to pc0", CHANNEL));
            state = RUNNING;
          end
          if (state == RECOVERING && !reset_low && !prea_missing_reported && now > reset_rise + RESET_RECOVERY + 12) begin
            fail($sformatf("no PREA on ch%0d after reset", CHANNEL));
            prea_missing_reported = 1;
          end
        end
        default: begin
          skipped_slot(now);
          refresh_entry(now);
          if (row_valid)
            row_command(now);
          if (col_valid)
            column_command(now);
          for (int pc = 0; pc < NUM_PCS; pc++) begin
            if (column_due[pc].size() > 0 && column_due[pc][0] < now) begin
              if (!(reset_fall >= column_due[pc][0] - T_RCD - 8 && reset_fall <= column_due[pc][0]))
                fail($sformatf("ACT on ch%0d pc%0d in cycle %0d has no column command", CHANNEL, pc, column_due[pc][0] - T_RCD));
              void'(column_due[pc].pop_front());
            end
            if (refresh_check && !reset_low && now > refresh_deadline[pc]) begin
              fail($sformatf("no REFSB on ch%0d pc%0d for two frames", CHANNEL, pc));
              refresh_deadline[pc] = now + 100 * SLOTS;
            end
          end
        end
      endcase
      if (state != POWER_UP)
        write_beats(now);
    end
  end

  // Read clocks, one per dword, each with its own phase and drift. The drift run in CI moves a
  // phase by a period over 2,000 to 2,400 cycles, about 0.5 ps a cycle, so edges step by the 1 ps
  // resolution of the simulation. The run time follows the number of distinct edge times in a
  // cycle, 32 read-clock edges and two of ck_core, and not the step. The other runs keep their
  // phases on half a period, which needs only the two ck_core time steps a cycle, and there an
  // edge at the rising edge of ck_core is seen by ck_core registers as just after it.
  function automatic real phase_of(int pc, int d, longint m);
    real fraction;
    longint start;
    fraction = 0.0;
    start = drift_from + rck_drift_delay[CHANNEL][pc][d];
    if (drift_to > start && m > start) begin
      if (m >= drift_to)
        fraction = 1.0;
      else
        fraction = real'(m - start) / real'(drift_to - start);
    end
    if (rck_drift_back[CHANNEL][pc][d])
      fraction = 1.0 - fraction;
    return rck_phase[CHANNEL][pc][d] + fraction;
  endfunction

  // A zero-delay simulation has no metastability, so a read-clock edge within the aperture of a
  // ck_core edge is moved to 1 ps before or after that edge at random. The first synchronizer
  // stage of the write pointer then takes the new or the old value, and in the second case the
  // update shows one cycle late.
  function automatic real resolve(real rise, bit update, longint slot);
    real nearest;
    real deadline;
    bit late;
    if (aperture_ns <= 0.0)
      return rise;
    nearest = period_ns * (0.5 + $floor(rise / period_ns));
    if (rise - nearest < aperture_ns / 2.0 && nearest - rise < aperture_ns / 2.0) begin
      late = $urandom_range(1) == 1;
      rise = late ? nearest + 0.001 : nearest - 0.001;
      if (update) begin
        aperture_updates++;
        if (late)
          late_updates++;
      end
    end

    // Stage 1 must hold the update by the ck_core edge that starts cycle slot - RL + RELEASE - 1.
    // The burst held back on purpose misses it and is left out.
    if (update && !(late_rda >= 0 && slot >= late_rda + RL + late_slots && slot <= late_rda + RL + late_slots + 1)) begin
      deadline = period_ns * (0.5 + real'(slot - RL + RELEASE - 1));
      if (deadline - rise < least_margin_ns)
        least_margin_ns = deadline - rise;
    end
    return rise;
  endfunction

  for (genvar p = 0; p < NUM_PCS; p++) begin : g_pc
    for (genvar d = 0; d < NUM_DWORDS; d++) begin : g_dword
      logic clock_level = 0;
      logic valid_level = 0;
      logic [63:0] data_level = '0;

      assign rck[p][d] = clock_level;
      assign rd_valid[p][d] = valid_level;
      assign rd_data[p][d] = data_level;

      // Rising edge m at posedge m of ck_core plus the phase and the flight. The falling edge and
      // the new data come on the ck_core edge, rising or falling, nearest to half a period before,
      // so that they add no time step of their own. The beat captured at edge m - 1 moves the write
      // pointer at edge m.
      initial begin
        longint m;
        real rise;
        real fall;
        real gap;
        bit captured;
        #1;
        m = 2;
        captured = 0;
        forever begin
          rise = period_ns * (0.5 + real'(m) + phase_of(p, d, m)) + rck_flight[CHANNEL][p][d];
          rise = resolve(rise, captured, m - 1);
          fall = period_ns / 2.0 * $floor((rise - period_ns / 2.0) / (period_ns / 2.0) + 0.5);
          gap = fall - $realtime;
          if (gap > 0.0)
            #(gap);
          clock_level = 0;
          if (slot_tag[p][d][m % SLOT_RING] == m) begin
            valid_level = 1;
            data_level = slot_word[p][d][m % SLOT_RING];
          end else begin
            valid_level = 0;
            data_level = {$urandom, $urandom};
          end
          gap = rise - $realtime;
          if (gap > 0.0)
            #(gap);
          captured = 0;
          if (rck_running[CHANNEL][p][d]) begin
            clock_level = 1;
            captured = valid_level;
            if (edges_since_release[p][d] < 2) begin
              edges_since_release[p][d]++;
              domain_out[p][d] = cycle;
            end
          end
          m++;
        end
      end
    end
  end

endmodule
