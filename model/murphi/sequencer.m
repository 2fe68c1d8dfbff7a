-- Chalet-HBMC bundle sequencer of one channel, cycle by cycle

-- Frame of 16 slots for 128. DRAM times are about a quarter of the
-- package values, burst and link beats are kept at full length, and the
-- derived spacings are worked out again from the scaled values below.
const
  FRAME: 16;
  PCS: 2;
  BANKS: 4;

  T_RCD: 3;
  T_RP: 3;
  T_RAS: 7;
  T_RRD: 2;
  T_FAW: 8;
  RL: 4;
  WL: 1;
  BURST: 2;
  T_WR: 3;
  T_RTP: 1;
  T_WTR: 1;
  T_RFCSB: 16;
  T_RREFD: 2;

  BUSY_READ: 10;          -- T_RAS + T_RP
  BUSY_WRITE: 12;         -- T_RCD + WL + BURST + T_WR + T_RP
  GAP_READ_TO_WRITE: 6;   -- RL + BURST + 1 - WL
  GAP_WRITE_TO_READ: 4;   -- WL + BURST + T_WTR
  REFRESH_LOOKAHEAD: 12;  -- BUSY_WRITE
  PENDING_MAX: 6;         -- refresh entries in one lookahead, T_RREFD rows apart
  RELEASE: 10;            -- RL + 6, the margin is cycle level and not scaled
  FETCH_TO_WDATA: 6;
  RESET_RECOVERY: 16;     -- T_RFCSB
  RESET_MIN_CYCLES: 12;

  -- beats seen on the channel links, counted from the ACT
  UP_FIRST: T_RCD + RELEASE + 2;
  DOWN_FIRST: FETCH_TO_WDATA;
  AGE_MAX: 16;

type
  slot_t: 0..FRAME - 1;
  pc_t: 0..PCS - 1;
  bank_t: 0..BANKS - 1;
  age_t: 0..AGE_MAX;
  timer_t: 0..T_RFCSB;
  pending_t: 0..PENDING_MAX;
  kind_t: enum { IDLE, READ, WRITE, REFRESH };
  table_t: enum { RESET_TABLE, NEW_TABLE };
  up_index_t: 0..UP_FIRST + 1;
  down_index_t: 0..DOWN_FIRST + 1;
  column_index_t: 0..T_RCD;
  startup_t: 0..RESET_RECOVERY + 2 + T_RP;
  reset_count_t: 0..RESET_MIN_CYCLES;

  entry_t: record
    kind: kind_t;
    pc: pc_t;
  end;

  column_t: record
    valid: boolean;
    pc: pc_t;
    bank: bank_t;
    write: boolean;
  end;

  -- DRAM bank as the device sees it, from its own rules
  dram_bank_t: record
    open: boolean;
    act_age: age_t;
    column_done: boolean;
    close_in: age_t;
    wait: timer_t;
    refreshing: boolean;
  end;

var
  -- sequencer
  in_reset: boolean;
  reset_count: reset_count_t;
  startup: startup_t;
  slot: slot_t;
  active: table_t;
  busy: array [pc_t] of array [bank_t] of timer_t;
  since_read: array [pc_t] of age_t;
  since_write: array [pc_t] of age_t;
  rotation: array [pc_t] of bank_t;
  pending: array [pc_t] of pending_t;
  column_line: array [column_index_t] of column_t;
  up_link: array [up_index_t] of boolean;
  down_link: array [down_index_t] of boolean;

  -- activation history of a PC, shared by sequencer and checker
  activation_age: array [pc_t] of array [0..3] of age_t;
  since_refresh: array [pc_t] of age_t;

  -- DRAM checker
  dram: array [pc_t] of array [bank_t] of dram_bank_t;
  read_data_end: array [pc_t] of age_t;
  write_data_end: array [pc_t] of age_t;

-- tables

procedure set_entry(var e: entry_t; k: kind_t; p: pc_t);
begin
  e.kind := k;
  e.pc := p;
end;

-- Both tables meet every bank timer and gap with no cycle to spare
-- somewhere in the frame. In the new table PC 0 writes exactly one
-- lookahead before its refresh entry in row 13, and its second entry in
-- row 15 keeps two pending. In the reset table PC 1 writes 11 rows before
-- its refresh entry, so a lookahead two short is seen.
function table_entry(t: table_t; row: slot_t): entry_t;
var
  e: entry_t;
begin
  e.kind := IDLE;
  undefine e.pc;
  if t = RESET_TABLE then
    switch row
    case 0, 2:
      set_entry(e, READ, 0);
    case 1, 3:
      set_entry(e, WRITE, 1);
    case 6, 9:
      set_entry(e, READ, 1);
    case 7, 10:
      set_entry(e, WRITE, 0);
    case 12:
      set_entry(e, REFRESH, 1);
    case 13:
      set_entry(e, REFRESH, 0);
    end;
  else
    switch row
    case 0, 3:
      set_entry(e, READ, 1);
    case 1, 11:
      set_entry(e, WRITE, 0);
    case 5:
      set_entry(e, READ, 0);
    case 9:
      set_entry(e, WRITE, 1);
    case 13, 15:
      set_entry(e, REFRESH, 0);
    case 14:
      set_entry(e, REFRESH, 1);
    end;
  end;
  return e;
end;

function same_direction(a: entry_t; b: entry_t): boolean;
begin
  return (a.kind = READ | a.kind = WRITE) & a.kind = b.kind;
end;

-- rules 2, 4 and 5, and a PC's refresh entry at least T_RRD after its last access
function table_legal(t: table_t): boolean;
var
  e: entry_t;
  earlier: entry_t;
begin
  for row: slot_t do
    e := table_entry(t, row);
    earlier := table_entry(t, (row + 1) % FRAME);
    if same_direction(e, earlier) then
      return false;
    end;
    if row = FRAME - 1 & (e.kind = READ | e.kind = WRITE) then
      return false;
    end;
    if row < REFRESH_LOOKAHEAD & e.kind = REFRESH then
      return false;
    end;
    if e.kind = REFRESH then
      for back: 1..T_RRD - 1 do
        if row >= back then
          earlier := table_entry(t, row - back);
          if earlier.kind != IDLE & earlier.pc = e.pc then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function has_kind(t: table_t; p: pc_t; k: kind_t): boolean;
var
  e: entry_t;
begin
  for row: slot_t do
    e := table_entry(t, row);
    if e.kind = k & e.pc = p then
      return true;
    end;
  end;
  return false;
end;

function slot_entry(): entry_t;
begin
  return table_entry(active, slot);
end;

-- activation limits

function activation_allowed(p: pc_t): boolean;
begin
  return activation_age[p][0] >= T_RRD
    & activation_age[p][3] >= T_FAW
    & since_refresh[p] >= T_RREFD;
end;

procedure record_activation(p: pc_t);
begin
  activation_age[p][3] := activation_age[p][2];
  activation_age[p][2] := activation_age[p][1];
  activation_age[p][1] := activation_age[p][0];
  activation_age[p][0] := 0;
end;

-- refresh lookahead

-- The lookahead row wraps at the end of the frame, as in the design.
-- Rule 5 keeps refresh entries out of the rows it then reads.
function refresh_ahead(p: pc_t): boolean;
var
  ahead: entry_t;
begin
  ahead := table_entry(active, (slot + REFRESH_LOOKAHEAD) % FRAME);
  return ahead.kind = REFRESH & ahead.pc = p;
end;

function refresh_entry(p: pc_t): boolean;
var
  e: entry_t;
begin
  e := slot_entry();
  return e.kind = REFRESH & e.pc = p;
end;

-- Pending entries hold the rotation bank and the banks after it, one
-- each. A lookahead row holds one bank more from its own slot on.
function blocked_for_refresh(p: pc_t; b: bank_t): boolean;
var
  held: 0..PENDING_MAX + 1;
begin
  held := pending[p];
  if refresh_ahead(p) then
    held := held + 1;
  end;
  return (b + BANKS - rotation[p]) % BANKS < held;
end;

-- An entry leaves the count in its own slot, with or without its REFSB.
procedure count_refresh(p: pc_t);
var
  ahead: boolean;
  entry: boolean;
begin
  ahead := refresh_ahead(p);
  entry := refresh_entry(p);
  if ahead & !entry then
    assert pending[p] < PENDING_MAX "pending refresh count above its bound";
    pending[p] := pending[p] + 1;
  elsif entry & !ahead then
    assert pending[p] > 0 "pending refresh count below zero";
    pending[p] := pending[p] - 1;
  end;
end;

-- bundle choice

function bundle_ready(p: pc_t; b: bank_t; write: boolean): boolean;
begin
  if busy[p][b] != 0 | blocked_for_refresh(p, b) | !activation_allowed(p) then
    return false;
  end;
  if write then
    return since_read[p] >= GAP_READ_TO_WRITE;
  else
    return since_write[p] >= GAP_WRITE_TO_READ;
  end;
end;

function slot_bundle_ready(b: bank_t): boolean;
var
  e: entry_t;
begin
  e := table_entry(active, slot);
  if e.kind != READ & e.kind != WRITE then
    return false;
  end;
  return bundle_ready(e.pc, b, e.kind = WRITE);
end;

-- DRAM checker

procedure check_activate(p: pc_t; b: bank_t);
begin
  assert !dram[p][b].open & dram[p][b].wait = 0 "ACT to a bank that is open or not precharged";
  dram[p][b].open := true;
  dram[p][b].act_age := 0;
  dram[p][b].column_done := false;
end;

procedure check_refresh(p: pc_t; b: bank_t);
begin
  assert !dram[p][b].open & dram[p][b].wait = 0 "REFSB to a bank that is open or not precharged";
  dram[p][b].wait := T_RFCSB;
  dram[p][b].refreshing := true;
end;

procedure check_precharge_all(p: pc_t);
begin
  for b: bank_t do
    assert !dram[p][b].refreshing "PREA during a refresh";
    if dram[p][b].open then
      assert !dram[p][b].column_done "PREA with an auto-precharge pending";
      assert dram[p][b].act_age >= T_RAS "PREA before tRAS";
      dram[p][b].open := false;
      undefine dram[p][b].act_age;
      undefine dram[p][b].column_done;
      dram[p][b].wait := T_RP;
    end;
  end;
end;

procedure check_column(c: column_t);
var
  p: pc_t;
  b: bank_t;
  close: age_t;
begin
  p := c.pc;
  b := c.bank;
  assert dram[p][b].open & !dram[p][b].column_done "column command to a closed bank";
  assert dram[p][b].act_age >= T_RCD "column command before tRCD";
  if c.write then
    assert read_data_end[p] + 1 <= WL "write data meets read data on the PC bus";
    assert write_data_end[p] <= WL + T_WTR "write data overlaps write data";
    write_data_end[p] := WL + BURST + T_WTR;
    close := WL + BURST + T_WR;
  else
    assert write_data_end[p] = 0 "read before tWTR after write data";
    assert read_data_end[p] <= RL "read data overlaps read data";
    read_data_end[p] := RL + BURST;
    close := (T_RAS > dram[p][b].act_age + T_RTP ? T_RAS - dram[p][b].act_age : T_RTP);
  end;
  dram[p][b].column_done := true;
  dram[p][b].close_in := close;
end;

procedure dram_tick();
begin
  for p: pc_t do
    for b: bank_t do
      if dram[p][b].wait > 0 then
        dram[p][b].wait := dram[p][b].wait - 1;
        if dram[p][b].wait = 0 then
          dram[p][b].refreshing := false;
        end;
      end;
      if dram[p][b].open then
        if dram[p][b].act_age < AGE_MAX then
          dram[p][b].act_age := dram[p][b].act_age + 1;
        end;
        if dram[p][b].column_done then
          dram[p][b].close_in := dram[p][b].close_in - 1;
          if dram[p][b].close_in = 0 then
            dram[p][b].open := false;
            undefine dram[p][b].act_age;
            undefine dram[p][b].column_done;
            undefine dram[p][b].close_in;
            dram[p][b].wait := T_RP;
          end;
        end;
      end;
    end;
    if read_data_end[p] > 0 then
      read_data_end[p] := read_data_end[p] - 1;
    end;
    if write_data_end[p] > 0 then
      write_data_end[p] := write_data_end[p] - 1;
    end;
  end;
end;

-- sequencer state

procedure clear_pipelines();
begin
  for i: column_index_t do
    undefine column_line[i];
    column_line[i].valid := false;
  end;
  for i: up_index_t do
    up_link[i] := false;
  end;
  for i: down_index_t do
    down_link[i] := false;
  end;
end;

procedure sequencer_reset();
begin
  slot := 0;
  active := RESET_TABLE;
  startup := RESET_RECOVERY + 2 + T_RP;
  for p: pc_t do
    for b: bank_t do
      busy[p][b] := 0;
    end;
    since_read[p] := AGE_MAX;
    since_write[p] := AGE_MAX;
    rotation[p] := 0;
    pending[p] := 0;
  end;
  clear_pipelines();
end;

procedure saturate(var a: age_t);
begin
  if a < AGE_MAX then
    a := a + 1;
  end;
end;

procedure sequencer_tick();
begin
  for p: pc_t do
    for b: bank_t do
      if busy[p][b] > 0 then
        busy[p][b] := busy[p][b] - 1;
      end;
    end;
    saturate(since_read[p]);
    saturate(since_write[p]);
    for i: 0..3 do
      saturate(activation_age[p][i]);
    end;
    saturate(since_refresh[p]);
  end;

  for i: up_index_t do
    if i < UP_FIRST + 1 then
      up_link[i] := up_link[i + 1];
    end;
  end;
  up_link[UP_FIRST + 1] := false;
  for i: down_index_t do
    if i < DOWN_FIRST + 1 then
      down_link[i] := down_link[i + 1];
    end;
  end;
  down_link[DOWN_FIRST + 1] := false;

  for i: column_index_t do
    if i < T_RCD then
      column_line[i] := column_line[i + 1];
    end;
  end;
  undefine column_line[T_RCD];
  column_line[T_RCD].valid := false;
end;

procedure book_link_beats(write: boolean);
begin
  if write then
    assert !down_link[DOWN_FIRST] & !down_link[DOWN_FIRST + 1] "two write bursts on the down link in one cycle";
    down_link[DOWN_FIRST] := true;
    down_link[DOWN_FIRST + 1] := true;
  else
    assert !up_link[UP_FIRST] & !up_link[UP_FIRST + 1] "two read bursts on the up link in one cycle";
    up_link[UP_FIRST] := true;
    up_link[UP_FIRST + 1] := true;
  end;
end;

procedure issue_bundle(p: pc_t; b: bank_t; write: boolean);
begin
  check_activate(p, b);
  record_activation(p);
  if write then
    busy[p][b] := BUSY_WRITE;
    since_write[p] := 0;
  else
    busy[p][b] := BUSY_READ;
    since_read[p] := 0;
  end;
  -- the column command leaves T_RCD cycles after the ACT
  column_line[T_RCD].valid := true;
  column_line[T_RCD].pc := p;
  column_line[T_RCD].bank := b;
  column_line[T_RCD].write := write;
  book_link_beats(write);
end;

procedure issue_refresh(p: pc_t);
var
  b: bank_t;
begin
  b := rotation[p];
  if busy[p][b] != 0 then
    error "refresh entry met a busy bank";
  end;
  if activation_allowed(p) then
    check_refresh(p, b);
    record_activation(p);
    since_refresh[p] := 0;
    busy[p][b] := T_RFCSB;
    rotation[p] := (b + 1) % BANKS;
  else
    error "refresh entry skipped for tRRD, tFAW or tRREFD";
  end;
end;

-- start one cycle after reset ends, DRAM idle

startstate "after power-up reset"
begin
  in_reset := false;
  undefine reset_count;
  sequencer_reset();
  for p: pc_t do
    for b: bank_t do
      dram[p][b].open := false;
      undefine dram[p][b].act_age;
      undefine dram[p][b].column_done;
      undefine dram[p][b].close_in;
      dram[p][b].wait := 0;
      dram[p][b].refreshing := false;
    end;
    read_data_end[p] := 0;
    write_data_end[p] := 0;
    for i: 0..3 do
      activation_age[p][i] := AGE_MAX;
    end;
    since_refresh[p] := AGE_MAX;
  end;
  assert table_legal(RESET_TABLE) & table_legal(NEW_TABLE) "model tables break a table rule";
  assert forall p: pc_t do
      has_kind(NEW_TABLE, p, READ) & has_kind(NEW_TABLE, p, WRITE) & has_kind(NEW_TABLE, p, REFRESH)
    end
    "a PC lacks an entry kind";
end;

-- core reset keeps the DRAM state but loses the delay lines

rule "core reset asserted"
  !in_reset
==>
begin
  in_reset := true;
  reset_count := RESET_MIN_CYCLES;
  undefine slot;
  undefine startup;
  undefine active;
  clear_pipelines();
end;

rule "cycle in reset"
  in_reset
==>
begin
  dram_tick();
  for p: pc_t do
    for i: 0..3 do
      saturate(activation_age[p][i]);
    end;
    saturate(since_refresh[p]);
  end;
  reset_count := reset_count - 1;
  if reset_count = 0 then
    in_reset := false;
    undefine reset_count;
    sequencer_reset();
  end;
end;

-- One cycle has the column command, the row command for the slot, then
-- the timer step. Choice 0 skips the slot and choice b + 1 takes bank b.

ruleset choice: 0..BANKS; copy: boolean do
  rule "cycle"
    !in_reset
    & (copy -> (slot = FRAME - 1 & active = RESET_TABLE))
    & (choice > 0 ->
        (startup = 0 & slot_bundle_ready(choice - 1)))
  ==>
  var
    e: entry_t;
  begin
    if column_line[0].valid then
      check_column(column_line[0]);
    end;

    -- precharge-all after reset, PC 0 then PC 1
    if startup = T_RP + 2 then
      check_precharge_all(0);
    elsif startup = T_RP + 1 then
      check_precharge_all(1);
    end;

    if startup = 0 then
      e := slot_entry();
      if choice > 0 then
        issue_bundle(e.pc, choice - 1, e.kind = WRITE);
      elsif e.kind = REFRESH then
        issue_refresh(e.pc);
      end;
    else
      startup := startup - 1;
    end;

    -- pending refresh entries, counted during startup too
    for p: pc_t do
      count_refresh(p);
    end;

    dram_tick();
    sequencer_tick();

    if copy then
      active := NEW_TABLE;
    end;
    slot := (slot + 1) % FRAME;
  end;
end;
