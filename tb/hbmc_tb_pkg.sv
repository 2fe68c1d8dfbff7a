// State shared by the Chalet-HBMC testbench modules
package hbmc_tb_pkg;

  import hbmc_pkg::*;
  import hbmc_ref_model::*;

  typedef struct packed {
    logic write;
    logic cfg;
    logic [26:0] addr;
    logic [255:0] wdata;
    logic [31:0] handle;
  } request_t;

  // class port sizes and isolated answer times from the interface
  localparam int CLASS_POOL_ENTRIES = 16;
  localparam int CLASS_INPUT_REGISTERS = 2;
  localparam int CLASS_SKID_ENTRIES = 2;
  localparam int PER_PC_LIMIT = QUEUE_DEPTH + CLASS_POOL_ENTRIES + CLASS_INPUT_REGISTERS;
  localparam int ISOLATED_READ = 30;
  localparam int ISOLATED_WRITE = 24;
  localparam int ID_COUNT = 256;

  ref_model model;

  // cycle whose signals are sampled at the coming ck_core edge
  longint cycle = -1;
  real period_ns = 1.25;
  int errors = 0;
  int notes = 0;

  // class traffic
  request_t requests [NUM_CLASSES][$];
  bit isolated [NUM_CLASSES];
  int valid_percent = 100;
  longint responses [NUM_CLASSES];
  longint window_start = -1;
  longint window_end = -1;
  longint window_responses = 0;
  longint window_bundles [NUM_PC_IDS];
  longint window_stalls [NUM_CLASSES];
  longint window_queued [NUM_PC_IDS];
  longint window_missed [NUM_PC_IDS];
  longint window_outstanding [NUM_CLASSES];
  int window_most [NUM_CLASSES];

  // IDs: the first id_count of them, reused at once or drawn at random
  int id_count [NUM_CLASSES];
  bit random_ids [NUM_CLASSES];

  // rsp_ready: random at a percentage, toggled every cycle, or in spells low and high
  typedef enum int {
    READY_RANDOM,
    READY_TOGGLE,
    READY_SPELLS
  } ready_mode_t;

  ready_mode_t ready_mode [NUM_CLASSES];
  int rsp_ready_percent = 100;
  int low_spell = 0;
  int high_spell = 0;
  bit hold_ready [NUM_CLASSES];

  // answers by the handle given at push
  int handle_count = 0;
  bit answer_seen [int];
  bit answer_err [int];
  longint answered_in [int];
  logic [255:0] answer_rdata [int];
  longint accepted_in [int];

  // response port counts
  longint back_to_back [NUM_CLASSES];
  longint held_responses [NUM_CLASSES];
  int most_outstanding [NUM_CLASSES];
  longint quick_reuse [NUM_CLASSES];
  longint first_accept [NUM_CLASSES];
  bit bubble_check = 1;

  // pairs to one location that met in the dispatch pool, by kind of the older and the younger
  int pooled_pair_count [2][2];

  // accepted requests that have not had their ACT yet, per PC in acceptance order
  typedef struct packed {
    logic write;
    logic [1:0] class_id;
    logic [3:0] bank;
    logic [13:0] row;
    logic [4:0] column;
    logic [63:0] accepted;
    logic [63:0] dispatched;
    logic [31:0] serial;
  } waiting_t;

  waiting_t waiting [NUM_PC_IDS][$];
  int queued [NUM_PC_IDS];
  int most_queued [NUM_PC_IDS];

  // The class port as the bench follows it: requests in the input registers, then with a
  // tag in the dispatch pool. A request moves on in the earliest cycle the port rules
  // allow, and counts as surely in its queue 16 cycles after it leaves the pool.
  localparam longint NOT_DISPATCHED = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    int pc;
    bit cfg;
    int serial;
  } port_entry_t;

  port_entry_t in_port [NUM_CLASSES][$];
  port_entry_t in_pool [NUM_CLASSES][$];
  int dispatched_count [NUM_PC_IDS];
  longint reads_checked = 0;
  longint latency_checked = 0;
  longint errors_allowed = 0;
  longint errors_required = 0;

  // an unused slot with a ready request fails the run unless cleared
  bit prompt_check = 1;

  // While set, a request presented at the class port must be taken within this many cycles.
  // Class 0 needs one cycle during a pending activate, since its req_ready then rises only
  // after a request was seen waiting.
  localparam int ACCEPT_WITHIN = 3;
  bit prompt_accept [NUM_CLASSES];

  // reads may stop on a channel until this cycle (read path resynchronizing)
  longint reads_held_until [NUM_CHANNELS];

  // cycles in which a read on a channel may end in rsp_err, and those in which it must
  longint loss_from [NUM_CHANNELS][$];
  longint loss_to [NUM_CHANNELS][$];
  longint must_fail_from [NUM_CHANNELS][$];
  longint must_fail_to [NUM_CHANNELS][$];

  // read clocks, phases in periods and delays in ns
  bit rck_running [NUM_CHANNELS][NUM_PCS][NUM_DWORDS];
  real rck_phase [NUM_CHANNELS][NUM_PCS][NUM_DWORDS];
  bit rck_drift_back [NUM_CHANNELS][NUM_PCS][NUM_DWORDS];
  real rck_flight [NUM_CHANNELS][NUM_PCS][NUM_DWORDS];
  longint rck_drift_delay [NUM_CHANNELS][NUM_PCS][NUM_DWORDS];
  longint drift_from = -1;
  longint drift_to = -1;

  // synchronizer aperture around every ck_core edge, off when 0
  real aperture_ns = 0.0;
  longint aperture_updates = 0;
  longint late_updates = 0;
  real least_margin_ns = 1.0e9;

  // late burst and stray beats
  int late_channel = -1;
  int late_slots = 0;
  longint late_rda = -1;
  dram_key_t late_key;
  int late_burst_channel = -1;
  longint reads_after_late = 0;
  longint stray_slot [NUM_CHANNELS];

  // the first burst of a channel whose RDA comes in this cycle or later is held back, -1 for none
  longint hold_from [NUM_CHANNELS] = '{default: -1};

  // One beat of one dword left out: on lose_channel, the read of lose_pc after lose_count more of
  // its reads loses beat lose_beat (0 or 1) of dword lose_dword. The PHY model then clears
  // lose_channel and notes the read's RDA and location.
  int lose_channel = -1;
  int lose_pc;
  int lose_count;
  int lose_beat;
  int lose_dword;
  longint lost_rda = -1;
  dram_key_t lost_key;
  int lost_answered = 0;

  // every refresh entry from this cycle on must issue its REFSB, -1 for no such check
  longint refresh_entries_from = -1;
  longint refresh_entries_checked = 0;

  // schedule bookkeeping
  bit refresh_check = 1;
  bit frame_known [NUM_CHANNELS];
  longint frame_base [NUM_CHANNELS];
  longint last_act [NUM_CHANNELS][NUM_PCS][16];
  int rotation_bank [NUM_CHANNELS][NUM_PCS];
  longint prea_cycle [NUM_CHANNELS];

  // A few of each kind of failure are printed, so that one fault repeated
  // does not hide another.
  int shown [string];

  // words with a digit are left out of the kind
  function automatic string failure_kind(string message);
    /* verilator no_inline_task */
    string kind;
    string word;
    bit numeric;
    kind = "";
    word = "";
    numeric = 0;
    for (int i = 0; i <= message.len(); i++) begin
      if (i == message.len() || message[i] == " ") begin
        if (!numeric)
          kind = {kind, " ", word};
        word = "";
        numeric = 0;
      end else begin
        word = {word, string'(message[i])};
        if (message[i] >= "0" && message[i] <= "9")
          numeric = 1;
      end
    end
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind;
    errors++;
    kind = failure_kind(message);
    if (!shown.exists(kind))
      shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= 4 && shown.num() <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    notes++;
    if (notes <= 200)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void model_problems();
    while (model.problems.size() > 0)
      fail(model.problems.pop_front());
  endfunction

  // whether the pending map changes the class's k or a list entry that counts (0 to 2^k - 1)
  function automatic bit map_changes(int class_id);
    if (model.active_map.k[class_id] != model.pending_map.k[class_id])
      return 1;
    for (int j = 0; j < (1 << model.active_map.k[class_id]) && j < 16; j++)
      if (model.active_map.list[class_id][j] != model.pending_map.list[class_id][j])
        return 1;
    return 0;
  endfunction

  // PCs drained by the pending activate: new owner, or a class whose map changes
  function automatic bit drained(int pc);
    int old_owner [NUM_PC_IDS];
    int new_owner [NUM_PC_IDS];
    map_owners(model.active_map, old_owner);
    map_owners(model.pending_map, new_owner);
    if (old_owner[pc] != new_owner[pc])
      return 1;
    for (int c = 0; c < NUM_CLASSES; c++)
      if ((old_owner[pc] == c || new_owner[pc] == c) && map_changes(c))
        return 1;
    return 0;
  endfunction

  function automatic void send_down(port_entry_t entry, longint now);
    dispatched_count[entry.pc]++;
    foreach (waiting[entry.pc][i])
      if (int'(waiting[entry.pc][i].serial) == entry.serial)
        waiting[entry.pc][i].dispatched = now;
  endfunction

  // the head of the input registers takes its tag
  function automatic void take_tag(int class_id, longint now);
    port_entry_t entry;
    entry = in_port[class_id].pop_front();
    if (entry.pc >= 0)
      in_pool[class_id].push_back(entry);
  endfunction

  // the oldest pool entry whose PC has a credit goes down
  function automatic void pool_send(int class_id, longint now);
    foreach (in_pool[class_id][i]) begin
      if (dispatched_count[in_pool[class_id][i].pc] < QUEUE_DEPTH) begin
        send_down(in_pool[class_id][i], now);
        in_pool[class_id].delete(i);
        return;
      end
    end
  endfunction

  // One step of every class port. Tags held by responses in the skid buffer count as in
  // use, and a packet leaves the input registers only once it is answered or a later
  // request is seen past it, so the bench never has a request move on early.
  function automatic void dispatch_step(longint now);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      port_entry_t head;
      pool_send(c, now);
      if (in_port[c].size() == 0)
        continue;
      head = in_port[c][0];
      if (model.outstanding(c) - in_port[c].size() >= CLASS_TAGS)
        continue;
      if (head.cfg)
        continue;
      if (head.pc >= 0 && in_pool[c].size() >= CLASS_POOL_ENTRIES)
        continue;
      if (head.pc >= 0 && model.pending && drained(head.pc))
        continue;
      take_tag(c, now);
    end
  endfunction

  // a response shows that its request and every earlier one of the class took a tag
  function automatic void note_answer(int class_id, int serial, longint now);
    int found;
    found = -1;
    foreach (in_port[class_id][i])
      if (in_port[class_id][i].serial == serial && found < 0)
        found = i;
    for (int i = 0; i <= found; i++)
      take_tag(class_id, now);
  endfunction

  // An ACT with no request of its PC sent down in the bench's view proves that the port let
  // one go earlier: the oldest of that PC, and with it every request that took a tag before.
  function automatic void note_queue_exit(int pc, longint now);
    if (dispatched_count[pc] == 0) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        int found;
        found = -1;
        foreach (in_port[c][i])
          if (in_port[c][i].pc == pc && found < 0)
            found = i;
        for (int i = 0; i <= found; i++)
          take_tag(c, now);
        foreach (in_pool[c][i]) begin
          if (in_pool[c][i].pc == pc) begin
            send_down(in_pool[c][i], now);
            in_pool[c].delete(i);
            break;
          end
        end
      end
    end
    if (dispatched_count[pc] > 0)
      dispatched_count[pc]--;
  endfunction

  function automatic void allow_loss(int channel, longint from_cycle, longint to_cycle);
    loss_from[channel].push_back(from_cycle);
    loss_to[channel].push_back(to_cycle);
  endfunction

  function automatic bit loss_allowed(int channel, longint rda);
    foreach (loss_from[channel][i])
      if (rda >= loss_from[channel][i] && rda <= loss_to[channel][i])
        return 1;
    return 0;
  endfunction

  function automatic void require_loss(int channel, longint from_cycle, longint to_cycle);
    must_fail_from[channel].push_back(from_cycle);
    must_fail_to[channel].push_back(to_cycle);
  endfunction

  function automatic bit loss_required(int channel, longint rda);
    foreach (must_fail_from[channel][i])
      if (rda >= must_fail_from[channel][i] && rda <= must_fail_to[channel][i])
        return 1;
    return 0;
  endfunction

  // stimulus

  // address {row, column, bank, list index} for a class of size k
  function automatic logic [26:0] address(int index, int bank, int row, int column, int k = 2);
    /* verilator no_inline_task */
    logic [26:0] fields;
    fields = {4'b0000, row[13:0], column[4:0], bank[3:0]};
    return (fields << k) | (27'(index) & ((27'd1 << k) - 27'd1));
  endfunction

  function automatic logic [255:0] random_word();
    /* verilator no_inline_task */
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic class_map_t map_with(class_map_t map, int class_id, int first, int second, int third, int fourth);
    /* verilator no_inline_task */
    map.k[class_id] = 3'd2;
    map.list[class_id] = '0;
    map.list[class_id][0] = 4'(first);
    map.list[class_id][1] = 4'(second);
    map.list[class_id][2] = 4'(third);
    map.list[class_id][3] = 4'(fourth);
    return map;
  endfunction

  // class 0's PCs with their read and write rows exchanged
  function automatic slot_table_t swapped_table();
    /* verilator no_inline_task */
    slot_table_t table_value;
    table_value = reset_table();
    for (int channel = 0; channel < 2; channel++) begin
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        for (int i = 0; i < 30; i++) begin
          int row;
          row = reset_position(channel, pc) + 4 * i;
          if (i <= 12)
            table_value[row][channel] = {pc[0], KIND_WRITE};
          else if (i >= 16)
            table_value[row][channel] = {pc[0], KIND_READ};
          else
            table_value[row][channel] = '0;
        end
      end
    end
    return table_value;
  endfunction

  // the reset table moved down by a few rows, which its idle rows 124 to 127 allow
  function automatic slot_table_t turned_table(int turn);
    /* verilator no_inline_task */
    slot_table_t base;
    slot_table_t table_value;
    base = reset_table();
    for (int row = 0; row < SLOTS; row++)
      table_value[(row + turn) % SLOTS] = base[row];
    return table_value;
  endfunction

  // Each PC reads in its entries 0 to 26, refreshes in entry 28 and writes in entry 30. The read
  // in entry 0 lies in the write's turnaround shadow, and the others are clear (rule 7).
  function automatic slot_table_t readonly_table();
    /* verilator no_inline_task */
    slot_table_t table_value;
    table_value = '0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        for (int i = 0; i < 31; i++) begin
          int row;
          row = reset_position(channel, pc) + 4 * i;
          if (i <= 26)
            table_value[row][channel] = {pc[0], KIND_READ};
          else if (i == 28)
            table_value[row][channel] = {pc[0], KIND_REFRESH};
          else if (i == 30)
            table_value[row][channel] = {pc[0], KIND_WRITE};
        end
      end
    end
    return table_value;
  endfunction

  // PC p reads in row 2p, writes in row 32 + 2p and refreshes in row 44 + 5p
  function automatic slot_table_t spread_table();
    /* verilator no_inline_task */
    slot_table_t table_value;
    table_value = '0;
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      table_value[2 * p][p / 2] = {1'(p % 2), KIND_READ};
      table_value[32 + 2 * p][p / 2] = {1'(p % 2), KIND_WRITE};
      table_value[44 + 5 * p][p / 2] = {1'(p % 2), KIND_REFRESH};
    end
    return table_value;
  endfunction

  // PC p reads in row 2p, writes in row 40 + 2p and refreshes in row 80 + 3p, except that PC 7
  // reads in row 15 and writes in rows 52 and 54, and PC 6 writes in row 57. With late_read, PC 9
  // reads in rows 100 and 102 in place of row 18.
  function automatic slot_table_t starve_table(bit late_read);
    /* verilator no_inline_task */
    slot_table_t table_value;
    table_value = '0;
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      table_value[2 * p][p / 2] = {1'(p % 2), KIND_READ};
      table_value[40 + 2 * p][p / 2] = {1'(p % 2), KIND_WRITE};
      table_value[80 + 3 * p][p / 2] = {1'(p % 2), KIND_REFRESH};
    end
    table_value[14][3] = '0;
    table_value[15][3] = {1'b1, KIND_READ};
    table_value[57][3] = table_value[52][3];
    table_value[52][3] = {1'b1, KIND_WRITE};
    if (late_read) begin
      table_value[18][4] = '0;
      table_value[100][4] = {1'b1, KIND_READ};
      table_value[102][4] = {1'b1, KIND_READ};
    end
    return table_value;
  endfunction

  // the reset table with ch0 pc0 refreshing in row 104 in place of a write
  function automatic slot_table_t refresh_twice_table();
    /* verilator no_inline_task */
    slot_table_t table_value;
    table_value = reset_table();
    table_value[104][0] = {1'b0, KIND_REFRESH};
    return table_value;
  endfunction

  // The reset table with ch0 pc0 refreshing in row 44 and every 8 rows from 84 to 124, so up to
  // six of its entries are pending at once and its rotation moves on by 7 banks a frame. It reads
  // in rows 4 to 16 and writes in rows 32 to 80, clear of the tRREFD shadow of every REFSB.
  function automatic slot_table_t refresh_rotation_table();
    /* verilator no_inline_task */
    slot_table_t table_value;
    table_value = reset_table();
    for (int row = 0; row < SLOTS; row += 4) begin
      if (row >= 4 && row <= 16)
        table_value[row][0] = {1'b0, KIND_READ};
      else if (row >= 32 && row <= 80 && row != 44 && row != 48)
        table_value[row][0] = {1'b0, KIND_WRITE};
      else if (row == 44 || (row >= 84 && row % 8 == 4))
        table_value[row][0] = {1'b0, KIND_REFRESH};
      else
        table_value[row][0] = '0;
    end
    return table_value;
  endfunction

endpackage
