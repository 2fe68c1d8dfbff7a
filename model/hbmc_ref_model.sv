// Transaction-level reference model of Chalet-HBMC as seen at the class ports
package hbmc_ref_model;

  import hbmc_pkg::*;

  // {pc id, bank, row, column} of one 32-byte word in the stack
  typedef logic [26:0] dram_key_t;

  // one entry per row and channel, {pc, kind}
  typedef logic [SLOTS-1:0][NUM_CHANNELS-1:0][2:0] slot_table_t;

  typedef struct packed {
    logic [NUM_CLASSES-1:0][2:0] k;
    logic [NUM_CLASSES-1:0][15:0][3:0] list;
  } class_map_t;

  // One accepted request as the class port must answer it. Completion cycles are at the
  // PHY pins, and -1 stands for not known yet.
  typedef struct {
    int serial;
    int id;
    int handle;
    longint accepted;
    bit write;
    bit cfg;
    bit err;
    bit activate;
    bit holds_packets;
    bit early;
    bit located;
    bit dont_care;
    dram_key_t key;
    logic [255:0] rdata;
    longint act;
    longint column;
    longint done;
    longint low_at_accept;
    longint low_at_done;
    longint landings_at_done;
    bit late_reported;
  } expectation_t;

  // completion after the bundle, at the PHY pins
  localparam int READ_DONE_AFTER_RDA = 27;
  localparam int WRITE_DONE_AFTER_ACT = 22;

  // completion to rsp_valid of an isolated read, the longer of the two answer paths
  localparam int ANSWER_PIPELINE = 3;

  localparam int CLASS_TAGS = 128;

  // A bound we set for the bench, not one the interface states: no request waits longer than
  // this from acceptance to its response, besides the cycles with rsp_ready low. At most
  // QUEUE_DEPTH + 18 requests of its PC are ahead of a request, and with alternating
  // directions to one address each of them can wait most of a frame.
  localparam int ACCEPT_BOUND = 4000;

  // Requests that take their tag before the activate's table check ends use the old map, and
  // those held at the head after it the new one. The check streams 128 rows after the 16-cycle
  // CRC, so a request accepted within 40 cycles of the activate takes the old map and one
  // accepted 300 or more cycles after it the new map. In between the bench cannot tell.
  localparam int OLD_MAP_WITHIN = 40;
  localparam int NEW_MAP_AFTER = 300;

  // address fields
  function automatic dram_key_t make_key(int pc_id, int bank, int row, int column);
    return {pc_id[3:0], bank[3:0], row[13:0], column[4:0]};
  endfunction

  function automatic int key_pc_id(dram_key_t key);
    return int'(key[26:23]);
  endfunction

  function automatic int key_channel(dram_key_t key);
    return int'(key[26:24]);
  endfunction

  // Pure functions that expand to much code, here and in the testbench, are marked
  // no_inline_task. By default every function is copied into each of its callers, and
  // with these copied the bench took over 20 minutes to compile.

  // DRAM contents before any write
  function automatic logic [255:0] initial_word(dram_key_t key);
    /* verilator no_inline_task */
    logic [63:0] state;
    logic [255:0] word;
    state = {37'h0, key} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < 4; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      word[64*i +: 64] = state;
    end
    return word;
  endfunction

  // CRC-16, x^16 + x^12 + x^5 + 1, MSB first, register preset to ones
  function automatic logic [15:0] crc_step(logic [15:0] crc, logic data_bit);
    logic feedback;
    feedback = crc[15] ^ data_bit;
    crc = {crc[14:0], 1'b0};
    if (feedback)
      crc = crc ^ 16'h1021;
    return crc;
  endfunction

  function automatic logic [15:0] crc_over(logic [255:0] word, int low_bit);
    /* verilator no_inline_task */
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 255; i >= low_bit; i--)
      crc = crc_step(crc, word[i]);
    return crc;
  endfunction

  function automatic logic [255:0] seal(logic [255:0] word);
    /* verilator no_inline_task */
    word[15:0] = ~crc_over(word, 16);
    return word;
  endfunction

  function automatic bit crc_good(logic [255:0] word);
    return crc_over(word, 0) == CRC_RESIDUE;
  endfunction

  // packet builders, each returns a sealed word
  function automatic logic [255:0] rows_packet(int first, int count, logic [7:0][23:0] rows);
    /* verilator no_inline_task */
    logic [255:0] word;
    word = '0;
    word[255:252] = CFG_WRITE_ROWS;
    word[250:244] = first[6:0];
    word[243:240] = 4'(count - 1);
    for (int i = 0; i < count && i < 8; i++)
      word[16 + 24*i +: 24] = rows[i];
    return seal(word);
  endfunction

  function automatic logic [255:0] map_packet(int class_id, int k, logic [15:0][3:0] list);
    /* verilator no_inline_task */
    logic [255:0] word;
    word = '0;
    word[255:252] = CFG_WRITE_MAP;
    word[249:248] = class_id[1:0];
    word[246:244] = k[2:0];
    word[79:16] = list;
    return seal(word);
  endfunction

  function automatic logic [255:0] activate_packet();
    /* verilator no_inline_task */
    logic [255:0] word;
    word = '0;
    word[255:252] = CFG_ACTIVATE;
    return seal(word);
  endfunction

  // reset contents
  function automatic int reset_position(int channel, int pc);
    return (channel % 2) + 2 * pc;
  endfunction

  function automatic slot_table_t reset_table();
    /* verilator no_inline_task */
    slot_table_t table_value;
    table_value = '0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        for (int i = 0; i < 32; i++) begin
          logic [1:0] kind;
          int row;
          row = reset_position(channel, pc) + 4 * i;
          if (i <= 13)
            kind = KIND_READ;
          else if (i >= 17 && i <= 29)
            kind = KIND_WRITE;
          else if (i == 30)
            kind = KIND_REFRESH;
          else
            kind = KIND_IDLE;
          if (kind != KIND_IDLE)
            table_value[row][channel] = {pc[0], kind};
        end
      end
    end
    return table_value;
  endfunction

  function automatic class_map_t reset_map();
    /* verilator no_inline_task */
    class_map_t map;
    map = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      map.k[c] = 3'd2;
      for (int j = 0; j < 4; j++)
        map.list[c][j] = 4'(4 * c + j);
    end
    return map;
  endfunction

  // owning class of every PC, -1 when free, -2 when claimed by two classes
  function automatic void map_owners(class_map_t map, output int owner [NUM_PC_IDS]);
    for (int p = 0; p < NUM_PC_IDS; p++)
      owner[p] = -1;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int j = 0; j < (1 << map.k[c]) && j < 16; j++) begin
        int p;
        p = int'(map.list[c][j]);
        if (owner[p] == -1)
          owner[p] = c;
        else if (owner[p] != c)
          owner[p] = -2;
      end
    end
  endfunction

  function automatic bit map_legal(class_map_t map);
    int owner [NUM_PC_IDS];
    for (int c = 0; c < NUM_CLASSES; c++)
      if (map.k[c] > 4)
        return 0;
    map_owners(map, owner);
    foreach (owner[p])
      if (owner[p] == -2)
        return 0;
    return 1;
  endfunction

  // Rule 6, for every PC whether owned or not: tFAW and tRRD around each refresh entry,
  // and tRREFD between two refresh entries.
  function automatic bit refresh_spacing_legal(slot_table_t table_value);
    /* verilator no_inline_task */
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        for (int row = 0; row < SLOTS; row++) begin
          int accesses;
          if (table_value[row][channel] != {pc[0], KIND_REFRESH})
            continue;
          accesses = 0;
          for (int back = 1; back <= 15; back++) begin
            logic [2:0] entry;
            entry = table_value[(row + SLOTS - back) % SLOTS][channel];
            if (entry[2] != pc[0])
              continue;
            if (entry[1:0] == KIND_READ || entry[1:0] == KIND_WRITE) begin
              accesses++;
              if (back <= 3)
                return 0;
            end
            if (entry[1:0] == KIND_REFRESH && back < 8)
              return 0;
          end
          if (accesses > 3)
            return 0;
        end
      end
    end
    return 1;
  endfunction

  // Rule 7: whether an entry of the PC lies outside the shadow of the PC's own entries. A
  // REFSB holds the next ACT for 7 rows, a read holds a write for 12 and a write a read for 11.
  function automatic bit entry_in_clear(slot_table_t table_value, int channel, int pc, logic [1:0] kind);
    /* verilator no_inline_task */
    logic [1:0] other;
    int other_rows;
    other = kind == KIND_READ ? KIND_WRITE : KIND_READ;
    other_rows = kind == KIND_READ ? GAP_WRITE_TO_READ - 1 : GAP_READ_TO_WRITE - 1;
    for (int row = 0; row < SLOTS; row++) begin
      bit clear;
      if (table_value[row][channel] != {pc[0], kind})
        continue;
      clear = 1;
      for (int back = 1; back <= other_rows; back++) begin
        logic [2:0] entry;
        entry = table_value[(row + SLOTS - back) % SLOTS][channel];
        if (entry == {pc[0], other} || (back < T_RREFD && entry == {pc[0], KIND_REFRESH}))
          clear = 0;
      end
      if (clear)
        return 1;
    end
    return 0;
  endfunction

  // legality at activation, every rule of the slot table
  function automatic bit table_legal(slot_table_t table_value, class_map_t map);
    /* verilator no_inline_task */
    int owner [NUM_PC_IDS];
    bit has_read [NUM_PC_IDS];
    bit has_write [NUM_PC_IDS];
    bit has_refresh [NUM_PC_IDS];
    if (!map_legal(map))
      return 0;
    map_owners(map, owner);
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      has_read[p] = 0;
      has_write[p] = 0;
      has_refresh[p] = 0;
    end
    for (int row = 0; row < SLOTS; row++) begin
      int seen [NUM_CLASSES];
      for (int c = 0; c < NUM_CLASSES; c++)
        seen[c] = 0;
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        logic [1:0] kind;
        int p;
        int previous;
        kind = table_value[row][channel][1:0];
        p = 2 * channel + int'(table_value[row][channel][2]);
        previous = (row + SLOTS - 1) % SLOTS;
        if (kind == KIND_IDLE)
          continue;
        if (kind == KIND_READ)
          has_read[p] = 1;
        if (kind == KIND_WRITE)
          has_write[p] = 1;
        if (kind == KIND_REFRESH)
          has_refresh[p] = 1;
        if (owner[p] >= 0 && (kind == KIND_READ || kind == KIND_WRITE || kind == KIND_REFRESH))
          seen[owner[p]]++;
        if ((kind == KIND_READ || kind == KIND_WRITE) && table_value[previous][channel][1:0] == kind)
          return 0;
        if (row == SLOTS - 1 && (kind == KIND_READ || kind == KIND_WRITE))
          return 0;
        if (row <= 43 && kind == KIND_REFRESH)
          return 0;
      end
      for (int c = 0; c < NUM_CLASSES; c++)
        if (seen[c] > 1)
          return 0;
    end
    for (int p = 0; p < NUM_PC_IDS; p++)
      if (owner[p] >= 0 && !(has_read[p] && has_write[p] && has_refresh[p]))
        return 0;
    for (int p = 0; p < NUM_PC_IDS; p++)
      if (owner[p] >= 0 && !(entry_in_clear(table_value, p / 2, p % 2, KIND_READ)
                             && entry_in_clear(table_value, p / 2, p % 2, KIND_WRITE)))
        return 0;
    return refresh_spacing_legal(table_value);
  endfunction

  class ref_model;
    slot_table_t active_table;
    slot_table_t shadow_table;
    slot_table_t pending_table;
    class_map_t active_map;
    class_map_t shadow_map;
    class_map_t pending_map;
    bit pending;
    longint pending_accepted;

    logic [255:0] memory [dram_key_t];
    bit dont_care [dram_key_t];

    // outstanding requests of each class in acceptance order, and the IDs a reset dropped
    expectation_t expected [NUM_CLASSES][$];
    int reset_ids [NUM_CLASSES][$];
    int next_serial;

    // faults found here, taken out and reported by the bench
    string problems [$];

    // per class: cycles with rsp_ready low, read words landed, responses that passed an
    // older outstanding request
    longint low_cycles [NUM_CLASSES];
    longint landings [NUM_CLASSES];
    longint last_landing [NUM_CLASSES];
    longint overtakes [NUM_CLASSES];

    function new();
      active_table = reset_table();
      shadow_table = active_table;
      active_map = reset_map();
      shadow_map = active_map;
      pending = 0;
      pending_accepted = -1;
      next_serial = 0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        low_cycles[c] = 0;
        landings[c] = 0;
        last_landing[c] = -1000;
        overtakes[c] = 0;
      end
    endfunction

    function void problem(string message);
      problems.push_back(message);
    endfunction

    // A write that was not answered before a core reset may or may not have reached
    // the DRAM, and its burst may have been cut, so its word is unknown until rewritten.
    function void core_reset();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        reset_ids[c].delete();
        foreach (expected[c][i]) begin
          reset_ids[c].push_back(expected[c][i].id);
          if (expected[c][i].write && expected[c][i].located)
            dont_care[expected[c][i].key] = 1;
        end
        expected[c].delete();
        last_landing[c] = -1000;
      end
      active_table = reset_table();
      shadow_table = active_table;
      active_map = reset_map();
      shadow_map = active_map;
      pending = 0;
    endfunction

    function logic [255:0] read_word(dram_key_t key);
      if (memory.exists(key))
        return memory[key];
      return initial_word(key);
    endfunction

    function bit decode(class_map_t map, int class_id, logic [26:0] addr, output dram_key_t key);
      int k;
      int index;
      k = int'(map.k[class_id]);
      index = int'(addr) & ((1 << k) - 1);
      key = make_key(int'(map.list[class_id][index]), int'((addr >> k) & 27'hF),
                     int'((addr >> (k + 9)) & 27'h3FFF), int'((addr >> (k + 4)) & 27'h1F));
      return (addr >> (k + 23)) == 0;
    endfunction

    // the map a request takes while an activate is pending
    function bit translate(int class_id, logic [26:0] addr, longint now, output dram_key_t key);
      dram_key_t new_key;
      bit in_range;
      bit new_in_range;
      in_range = decode(active_map, class_id, addr, key);
      if (!pending)
        return in_range;
      new_in_range = decode(pending_map, class_id, addr, new_key);
      if (new_in_range == in_range && (new_key == key || !in_range))
        return in_range;
      if (now - pending_accepted <= OLD_MAP_WITHIN)
        return in_range;
      if (now - pending_accepted >= NEW_MAP_AFTER) begin
        key = new_key;
        return new_in_range;
      end
      problem($sformatf("bench: cl%0d request to %h accepted %0d cycles after the activate, when either map can apply",
                        class_id, addr, now - pending_accepted));
      return in_range;
    endfunction

    function bit packet_legal(logic [255:0] word);
      logic [3:0] opcode;
      int first;
      int count;
      opcode = word[255:252];
      case (opcode)
        CFG_WRITE_ROWS: begin
          first = int'(word[250:244]);
          count = int'(word[243:240]) + 1;
          if (word[251] || word[239:208] != 0 || count > 8 || first + count - 1 > SLOTS - 1)
            return 0;
          for (int i = count; i < 8; i++)
            if (word[16 + 24*i +: 24] != 0)
              return 0;
          return 1;
        end
        CFG_WRITE_MAP:
          return word[251:250] == 0 && word[247] == 0 && word[246:244] <= 4 && word[243:80] == 0;
        CFG_ACTIVATE:
          return word[251:16] == 0;
        default:
          return 0;
      endcase
    endfunction

    function void apply_packet(logic [255:0] word);
      case (word[255:252])
        CFG_WRITE_ROWS: begin
          for (int i = 0; i <= int'(word[243:240]); i++)
            shadow_table[int'(word[250:244]) + i] = word[16 + 24*i +: 24];
        end
        CFG_WRITE_MAP: begin
          shadow_map.k[word[249:248]] = word[246:244];
          shadow_map.list[word[249:248]] = word[79:16];
        end
        default: ;
      endcase
    endfunction

    function int find_id(int class_id, int id);
      foreach (expected[class_id][i])
        if (expected[class_id][i].id == id)
          return i;
      return -1;
    endfunction

    // One accepted request. Data follows acceptance order per location, because requests
    // of one class to one location reach the DRAM in that order, and a PC that changes
    // owner is drained first.
    function expectation_t accept(int class_id, int id, int handle, bit write, bit cfg, logic [26:0] addr,
                                  logic [255:0] wdata, longint now);
      expectation_t entry;
      dram_key_t key;
      if (find_id(class_id, id) >= 0)
        problem($sformatf("bench: cl%0d presented ID %0d while it was outstanding", class_id, id));
      entry = '{serial: next_serial, id: id, handle: handle, accepted: now, write: write, cfg: cfg, err: 0,
                activate: 0, holds_packets: 0, early: 0, located: 0, dont_care: 0, key: '0, rdata: '0,
                act: -1, column: -1, done: -1, low_at_accept: low_cycles[class_id], low_at_done: 0,
                landings_at_done: 0, late_reported: 0};
      next_serial++;
      if (cfg) begin
        entry.write = 1;
        entry.early = wdata[255:252] != CFG_ACTIVATE;
        if (class_id != 0 || !crc_good(wdata) || !packet_legal(wdata)) begin
          entry.err = 1;
        end else if (wdata[255:252] == CFG_ACTIVATE) begin
          entry.holds_packets = 1;
          if (table_legal(shadow_table, shadow_map)) begin
            entry.activate = 1;
            pending = 1;
            pending_accepted = now;
            pending_table = shadow_table;
            pending_map = shadow_map;
          end else begin
            entry.err = 1;
          end
        end else begin
          apply_packet(wdata);
        end
      end else if (!translate(class_id, addr, now, key)) begin
        entry.err = 1;
        entry.early = 1;
      end else begin
        entry.key = key;
        entry.located = 1;
        if (write) begin
          memory[key] = wdata;
          dont_care.delete(key);
        end else begin
          entry.rdata = read_word(key);
          entry.dont_care = dont_care.exists(key);
        end
      end
      expected[class_id].push_back(entry);
      return entry;
    endfunction

    // the bundle of an outstanding request, seen at its column command
    function void note_bundle(int class_id, int serial, longint act, longint column, bit write);
      foreach (expected[class_id][i]) begin
        if (expected[class_id][i].serial == serial) begin
          expected[class_id][i].act = act;
          expected[class_id][i].column = column;
          expected[class_id][i].done = write ? act + WRITE_DONE_AFTER_ACT : column + READ_DONE_AFTER_RDA;
          return;
        end
      end
      problem($sformatf("cl%0d bundle at the PHY (write %0d, ACT in cycle %0d) for a request already answered", class_id,
                        write, act));
    endfunction

    // Completion order as the rows of the completion table give it: read, write, then a
    // request answered at its tag. An activate completes at the copy, which we do not see.
    function int rank(expectation_t entry);
      if (entry.early)
        return 2;
      if (entry.cfg)
        return 3;
      return entry.write ? 1 : 0;
    endfunction

    // whether the completion of first is known to come before that of second
    function bit completes_before(expectation_t first, expectation_t second);
      if (first.done >= 0 && second.done >= 0)
        return first.done < second.done || (first.done == second.done && rank(first) < rank(second));

      // nothing completes before the cycle after its acceptance
      if (first.done >= 0 && second.done < 0 && (second.early || second.cfg))
        return first.done <= second.accepted;

      // A request answered at its tag takes the tag ahead of every later request of its class,
      // and nothing completes before it takes its tag.
      if (first.early && first.serial < second.serial)
        return 1;
      return 0;
    endfunction

    function string describe(expectation_t entry);
      string what;
      string direction;
      direction = "read";
      if (entry.write)
        direction = "write";
      if (entry.cfg && entry.activate)
        what = "activate";
      else if (entry.cfg)
        what = "packet";
      else if (entry.err)
        what = {direction, " out of range"};
      else
        what = $sformatf("%s of pc%0d bank %0d row %0h col %0d", direction, key_pc_id(entry.key), entry.key[22:19],
                         entry.key[18:5], entry.key[4:0]);
      if (entry.done >= 0)
        return $sformatf("ID %0d (%s, accepted in cycle %0d, complete in cycle %0d)", entry.id, what, entry.accepted,
                         entry.done);
      return $sformatf("ID %0d (%s, accepted in cycle %0d)", entry.id, what, entry.accepted);
    endfunction

    // One response. It must carry the ID of an outstanding request, and it must not pass an
    // older request to its location or a request that completed before it.
    function bit respond(int class_id, int id, longint now, output expectation_t entry);
      int index;
      bit passed;
      bit reported;
      index = find_id(class_id, id);
      if (index < 0) begin
        problem($sformatf("cl%0d response with ID %0d, which is not outstanding", class_id, id));
        return 0;
      end
      entry = expected[class_id][index];
      passed = 0;
      reported = 0;
      foreach (expected[class_id][i]) begin
        expectation_t other;
        if (i == index)
          continue;
        other = expected[class_id][i];
        if (other.serial < entry.serial)
          passed = 1;
        if (reported)
          continue;
        if (other.serial < entry.serial && other.located && entry.located && other.key == entry.key) begin
          problem($sformatf("cl%0d answered %s ahead of the older %s to the same location", class_id, describe(entry),
                            describe(other)));
          reported = 1;
        end else if (completes_before(other, entry)) begin
          problem($sformatf("cl%0d answered %s ahead of %s, which completed first", class_id, describe(entry),
                            describe(other)));
          reported = 1;
        end
      end
      if (passed)
        overtakes[class_id]++;
      expected[class_id].delete(index);
      if (entry.activate) begin
        active_table = pending_table;
        active_map = pending_map;
        pending = 0;
      end
      return 1;
    endfunction

    // Every cycle out of reset: a completed request is answered after at most the 127 that
    // completed before it, the cycles with rsp_ready low and one cycle for each word that
    // landed meanwhile, since a landing can hold the read-ahead of its bank for a cycle.
    function void watch(int class_id, longint now, bit ready_low);
      if (ready_low)
        low_cycles[class_id]++;
      foreach (expected[class_id][i]) begin
        longint done;
        longint allowed;
        done = expected[class_id][i].done;
        if (done == now) begin
          if (!expected[class_id][i].write) begin
            landings[class_id]++;
            last_landing[class_id] = now;
          end
          expected[class_id][i].low_at_done = low_cycles[class_id];
          expected[class_id][i].landings_at_done = landings[class_id];
        end
        if (expected[class_id][i].late_reported)
          continue;
        if (done >= 0 && now > done) begin
          allowed = ANSWER_PIPELINE + CLASS_TAGS - 1 + low_cycles[class_id] - expected[class_id][i].low_at_done
                    + landings[class_id] - expected[class_id][i].landings_at_done;
          if (now - done > allowed) begin
            problem($sformatf("cl%0d %s not answered %0d cycles after it completed", class_id,
                              describe(expected[class_id][i]), now - done));
            expected[class_id][i].late_reported = 1;
          end
        end
        allowed = ACCEPT_BOUND + low_cycles[class_id] - expected[class_id][i].low_at_accept;
        if (!expected[class_id][i].late_reported && now - expected[class_id][i].accepted > allowed) begin
          problem($sformatf("cl%0d %s not answered within %0d cycles", class_id, describe(expected[class_id][i]),
                            ACCEPT_BOUND));
          expected[class_id][i].late_reported = 1;
        end
      end
    endfunction

    // the earliest completion of an unanswered request, -1 if none is known
    function longint first_done(int class_id);
      longint first;
      first = -1;
      foreach (expected[class_id][i])
        if (expected[class_id][i].done >= 0 && (first < 0 || expected[class_id][i].done < first))
          first = expected[class_id][i].done;
      return first;
    endfunction

    function int outstanding(int class_id);
      return expected[class_id].size();
    endfunction

    // acceptance of an unanswered activate that passed its CRC and format, whether its table
    // check passes or not, -1 if there is none
    function longint activate_accepted();
      foreach (expected[0][i])
        if (expected[0][i].holds_packets)
          return expected[0][i].accepted;
      return -1;
    endfunction

    // the latest outstanding request of the class to the location, the new one aside
    function bit older_to(int class_id, dram_key_t key, int serial, output expectation_t older);
      for (int i = expected[class_id].size() - 1; i >= 0; i--) begin
        if (expected[class_id][i].located && expected[class_id][i].key == key
            && expected[class_id][i].serial != serial) begin
          older = expected[class_id][i];
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

endpackage
