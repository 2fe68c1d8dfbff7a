-- Chalet-HBMC class ports, dispatch pool, PC queues and out-of-order responses

-- The Makefile also runs it with TAGS 2 and QUEUE_DEPTH 2.
const
  QUEUE_DEPTH: 1;
  POOL_DEPTH: 2;
  TAGS: 3;
  CLASS1_TAGS: 1;
  IDS: 3;

type
  class_t: 0..1;
  pc_t: 0..1;
  bank_t: 0..0;
  addr_t: 0..1;
  data_t: 0..1;
  tag_t: scalarset(TAGS);
  id_t: scalarset(IDS);
  tag_count_t: 0..IDS;
  position_t: 0..QUEUE_DEPTH - 1;
  depth_t: 0..QUEUE_DEPTH;
  pool_index_t: 0..POOL_DEPTH - 1;
  pool_count_t: 0..POOL_DEPTH;
  done_index_t: 0..TAGS - 1;

  op_t: enum { READ, WRITE, ACTIVATE };

  -- WIDE gives class 0 both PCs (k = 1) and class 1 a PC outside the model.
  -- SPLIT gives each class one PC (k = 0). CLASH gives PC 1 to both
  -- classes and is refused.
  map_t: enum { WIDE, SPLIT, CLASH };

  -- where an address goes under one map
  route_t: enum { LOCAL, OUTSIDE, OUT_OF_RANGE };

  location_t: record
    route: route_t;
    pc: pc_t;
    bank: bank_t;
  end;

  request_t: record
    op: op_t;
    id: id_t;
    addr: addr_t;
    map: map_t;
  end;

  tag_state_t: enum { FREE, WAITING, DONE };

  tag_entry_t: record
    state: tag_state_t;
    op: op_t;
    id: id_t;
    pc: pc_t;
    bank: bank_t;
    data: data_t;
    err: boolean;
  end;

  queue_entry_t: record
    class: class_t;
    tag: tag_t;
    write: boolean;
    bank: bank_t;
  end;

  bank_state_t: record
    busy: boolean;
    class: class_t;
    tag: tag_t;
  end;

  message_t: enum { NONE, FETCH, READ_DATA };

  -- what the requester knows of each of its outstanding IDs
  expectation_t: record
    busy: boolean;
    op: op_t;
    err: boolean;
    checked: boolean;
    data: data_t;
    pc: pc_t;
    bank: bank_t;
    older: array [id_t] of boolean;
  end;

var
  -- requesters
  expect: array [class_t] of array [id_t] of expectation_t;

  -- class ports
  head: array [class_t] of request_t;
  head_valid: array [class_t] of boolean;
  tags: array [class_t] of array [tag_t] of tag_entry_t;
  pool: array [class_t] of array [pool_index_t] of tag_t;
  pool_count: array [class_t] of pool_count_t;
  credit: array [pc_t] of depth_t;
  done: array [class_t] of array [done_index_t] of tag_t;
  done_count: array [class_t] of tag_count_t;

  -- links, at most one message per tag
  link: array [class_t] of array [tag_t] of message_t;

  -- partition
  queue: array [pc_t] of array [position_t] of queue_entry_t;
  queue_count: array [pc_t] of depth_t;
  banks: array [pc_t] of array [bank_t] of bank_state_t;

  -- DRAM contents, and the value each location must hold in request order
  memory: array [pc_t] of array [bank_t] of data_t;
  expected_memory: array [pc_t] of array [bank_t] of data_t;

  -- configuration
  active_map: map_t;
  shadow_map: map_t;
  activating: boolean;
  activate_tag: tag_t;
  activate_open: boolean;


-- class map

function owner(map: map_t; p: pc_t): class_t;
begin
  switch map
  case WIDE:
    return 0;
  case SPLIT:
    return p;
  else
    error "owner asked of an illegal map";
  end;
  return 0;
end;

-- Each PC has one bank, which stands for one address. Under WIDE class 0
-- takes the PC from addr[0], and under SPLIT addr[0] must be zero. Class 1
-- sends address 0 only.
function route(map: map_t; c: class_t; a: addr_t): location_t;
var
  l: location_t;
begin
  undefine l;
  if map = CLASH then
    error "translation through an illegal map";
  end;
  if c = 1 then
    if map = SPLIT then
      l.route := LOCAL;
      l.pc := 1;
      l.bank := 0;
    else
      l.route := OUTSIDE;
    end;
    return l;
  end;
  if map = SPLIT & a = 1 then
    l.route := OUT_OF_RANGE;
    return l;
  end;
  l.route := LOCAL;
  l.pc := (map = SPLIT ? 0 : a);
  l.bank := 0;
  return l;
end;

-- Every map change here changes the k of both classes, so every PC that
-- either class owns is drained.
function affected(p: pc_t): boolean;
begin
  return activating & shadow_map != active_map;
end;

function pool_holds(p: pc_t): boolean;
begin
  return exists c: class_t do exists i: pool_index_t do
    i < pool_count[c] & tags[c][pool[c][i]].pc = p
  end end;
end;

function drained(p: pc_t): boolean;
begin
  return !pool_holds(p) & queue_count[p] = 0 & forall b: bank_t do !banks[p][b].busy end;
end;

function copy_possible(): boolean;
begin
  return activating & forall p: pc_t do !affected(p) | drained(p) end;
end;

function tag_limit(c: class_t): tag_count_t;
begin
  return (c = 0 ? TAGS : CLASS1_TAGS);
end;

function tags_busy(c: class_t): tag_count_t;
var
  n: tag_count_t;
begin
  n := 0;
  for t: tag_t do
    if tags[c][t].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function ids_busy(c: class_t): tag_count_t;
var
  n: tag_count_t;
begin
  n := 0;
  for i: id_t do
    if expect[c][i].busy then
      n := n + 1;
    end;
  end;
  return n;
end;


-- dispatch pool: the oldest entry whose PC has a credit leaves first

function send_candidate(c: class_t; i: pool_index_t): boolean;
begin
  return i < pool_count[c] & credit[tags[c][pool[c][i]].pc] > 0;
end;

procedure send(c: class_t; i: pool_index_t);
var
  t: tag_t;
  p: pc_t;
begin
  t := pool[c][i];
  p := tags[c][t].pc;
  if queue_count[p] >= QUEUE_DEPTH then
    error "request sent to a full queue";
  end;
  credit[p] := credit[p] - 1;
  for j: pool_index_t do
    if j >= i & j + 1 < pool_count[c] then
      pool[c][j] := pool[c][j + 1];
    end;
  end;
  pool_count[c] := pool_count[c] - 1;
  undefine pool[c][pool_count[c]];

  queue[p][queue_count[p]].class := c;
  queue[p][queue_count[p]].tag := t;
  queue[p][queue_count[p]].write := tags[c][t].op = WRITE;
  queue[p][queue_count[p]].bank := tags[c][t].bank;
  queue_count[p] := queue_count[p] + 1;
end;

function first_candidate(c: class_t; i: pool_index_t): boolean;
begin
  return send_candidate(c, i) & !exists j: pool_index_t do j < i & send_candidate(c, j) end;
end;

-- Sends are made as soon as they are possible. The design sends one a
-- cycle, which only delays them.
procedure dispatch(c: class_t);
begin
  for round: pool_index_t do
    for i: pool_index_t do
      if first_candidate(c, i) then
        send(c, i);
      end;
    end;
  end;
end;


-- taking a tag at the head of a class port

function take_possible(c: class_t): boolean;
var
  l: location_t;
begin
  if !head_valid[c] | tags_busy(c) >= tag_limit(c) then
    return false;
  end;
  if head[c].op = ACTIVATE then
    return !activate_open;
  end;
  l := route(active_map, c, head[c].addr);
  if l.route = LOCAL then
    return pool_count[c] < POOL_DEPTH & !affected(l.pc);
  end;
  return true;
end;

procedure complete(c: class_t; t: tag_t; err: boolean);
begin
  if tags[c][t].state != WAITING then
    error "completion of a tag that waits for nothing";
  end;
  tags[c][t].state := DONE;
  tags[c][t].err := err;
  done[c][done_count[c]] := t;
  done_count[c] := done_count[c] + 1;
end;

procedure take(c: class_t);
var
  l: location_t;
  t: tag_t;
  found: boolean;
begin
  -- any free tag, the choice being folded by symmetry
  found := false;
  for u: tag_t do
    if !found & tags[c][u].state = FREE then
      t := u;
      found := true;
    end;
  end;
  if !found then
    error "tag taken with none free";
  end;

  tags[c][t].state := WAITING;
  tags[c][t].op := head[c].op;
  tags[c][t].id := head[c].id;
  tags[c][t].err := false;

  if head[c].op = ACTIVATE then
    activate_open := true;
    if head[c].map = CLASH then
      expect[c][head[c].id].err := true;
      complete(c, t, true);
    else
      shadow_map := head[c].map;
      activating := true;
      activate_tag := t;
    end;
  else
    l := route(active_map, c, head[c].addr);
    if l.route = LOCAL then
      tags[c][t].pc := l.pc;
      tags[c][t].bank := l.bank;
      if head[c].op = WRITE then
        tags[c][t].data := 1 - expected_memory[l.pc][l.bank];
        expected_memory[l.pc][l.bank] := tags[c][t].data;
      else
        expect[c][head[c].id].data := expected_memory[l.pc][l.bank];
        expect[c][head[c].id].checked := true;
      end;
      expect[c][head[c].id].pc := l.pc;
      expect[c][head[c].id].bank := l.bank;
      pool[c][pool_count[c]] := t;
      pool_count[c] := pool_count[c] + 1;
      dispatch(c);
    elsif l.route = OUTSIDE then
      -- an access to a PC outside the model, answered without one
      complete(c, t, false);
    else
      expect[c][head[c].id].err := true;
      complete(c, t, true);
    end;
  end;

  undefine head[c];
  head_valid[c] := false;
end;


-- requesters

-- A request that can take a tag at once does so in the cycle it is
-- presented. One that must wait stays at the head and holds every later
-- request of its class.
procedure open_request(c: class_t; i: id_t; op: op_t);
begin
  if expect[c][i].busy then
    error "ID reused while outstanding";
  end;
  undefine expect[c][i];
  expect[c][i].busy := true;
  expect[c][i].op := op;
  expect[c][i].err := false;
  expect[c][i].checked := false;
  for j: id_t do
    expect[c][i].older[j] := j != i & expect[c][j].busy;
  end;
  undefine head[c];
  head[c].op := op;
  head[c].id := i;
  head_valid[c] := true;
end;

procedure try_take(c: class_t);
begin
  if take_possible(c) then
    take(c);
  end;
end;

-- Class 0 may have as many requests outstanding as it has IDs. With more
-- IDs than tags, the extra one waits at the head. Class 1 keeps one.
function id_free(c: class_t; i: id_t): boolean;
begin
  return !head_valid[c] & !expect[c][i].busy & ids_busy(c) < (c = 0 ? IDS : CLASS1_TAGS);
end;

ruleset c: class_t; i: id_t; write: boolean; a: addr_t do
  rule "present access"
    id_free(c, i) & (c = 0 | a = 0)
  ==>
  begin
    open_request(c, i, (write ? WRITE : READ));
    head[c].addr := a;
    try_take(c);
  end;
end;

ruleset i: id_t; map: map_t do
  rule "present activate"
    id_free(0, i)
  ==>
  begin
    open_request(0, i, ACTIVATE);
    head[0].map := map;
    try_take(0);
  end;
end;

ruleset c: class_t do
  rule "take tag at the head"
    take_possible(c)
  ==>
  begin
    take(c);
  end;
end;


-- sequencer: any queued request whose bank is idle and that has no older
-- request to its address (here its bank) in the queue

function eligible(p: pc_t; i: position_t): boolean;
begin
  if i >= queue_count[p] | banks[p][queue[p][i].bank].busy then
    return false;
  end;
  for j: position_t do
    if j < i & queue[p][j].bank = queue[p][i].bank then
      return false;
    end;
  end;
  return true;
end;

ruleset p: pc_t; i: position_t do
  rule "issue bundle"
    eligible(p, i)
  ==>
  var
    entry: queue_entry_t;
  begin
    entry := queue[p][i];
    if entry.class != owner(active_map, p) then
      error "bundle of one class issued in another class's slot";
    end;
    for j: position_t do
      if j >= i & j + 1 < queue_count[p] then
        queue[p][j] := queue[p][j + 1];
      end;
    end;
    queue_count[p] := queue_count[p] - 1;
    undefine queue[p][queue_count[p]];

    -- the credit pulse, counted by the PC's one counter whatever its owner
    if credit[p] >= QUEUE_DEPTH then
      error "credit for a queue that is counted as empty";
    end;
    credit[p] := credit[p] + 1;

    if link[entry.class][entry.tag] != NONE then
      error "second message for one tag";
    end;
    -- The bank stays busy until the bundle completes at the top, which the
    -- design's bank busy times give (rule 2 of the specification).
    banks[p][entry.bank].busy := true;
    banks[p][entry.bank].class := entry.class;
    banks[p][entry.bank].tag := entry.tag;
    if entry.write then
      link[entry.class][entry.tag] := FETCH;
    else
      tags[entry.class][entry.tag].data := memory[p][entry.bank];
      link[entry.class][entry.tag] := READ_DATA;
    end;
    dispatch(entry.class);
  end;
end;


-- link messages, each checked by its receiver

procedure free_bank(c: class_t; t: tag_t);
var
  found: boolean;
begin
  found := false;
  for p: pc_t do
    for b: bank_t do
      if banks[p][b].busy & banks[p][b].class = c & banks[p][b].tag = t then
        if found then
          error "message matches two bundles";
        end;
        found := true;
        undefine banks[p][b];
        banks[p][b].busy := false;
      end;
    end;
  end;
  if !found then
    error "message for no issued bundle";
  end;
end;

ruleset c: class_t; t: tag_t do
  -- The fetch, the word it brings down and the acknowledge are one step,
  -- because their times are fixed and nothing can come between them.
  rule "write round trip"
    link[c][t] = FETCH
  ==>
  begin
    if tags[c][t].state != WAITING | tags[c][t].op != WRITE then
      error "fetch for a tag that waits for no write";
    end;
    memory[tags[c][t].pc][tags[c][t].bank] := tags[c][t].data;
    free_bank(c, t);
    link[c][t] := NONE;
    undefine tags[c][t].data;
    complete(c, t, false);
  end;

  rule "read data lands"
    link[c][t] = READ_DATA
  ==>
  begin
    if tags[c][t].state != WAITING | tags[c][t].op != READ then
      error "read data for a tag that waits for no read";
    end;
    free_bank(c, t);
    link[c][t] := NONE;
    complete(c, t, false);
  end;
end;


-- activation: the copy at a frame boundary once every affected PC is drained

rule "copy shadow to active"
  copy_possible()
==>
begin
  for p: pc_t do
    if affected(p) then
      if queue_count[p] != 0 | pool_holds(p) | exists b: bank_t do banks[p][b].busy end then
        error "PC switched with requests outstanding";
      end;
    end;
  end;
  active_map := shadow_map;
  activating := false;
  complete(0, activate_tag, false);
  undefine activate_tag;
end;


-- responses in completion order

-- The answer stage and the skid buffer behind it are one step here. The
-- skid buffer keeps its own copy of the response, so it adds only delay.
ruleset c: class_t do
  rule "response"
    done_count[c] > 0
  ==>
  var
    t: tag_t;
    e: expectation_t;
    i: id_t;
  begin
    t := done[c][0];
    if tags[c][t].state != DONE | link[c][t] != NONE then
      error "answer for a tag that has not completed";
    end;
    i := tags[c][t].id;
    if !expect[c][i].busy then
      error "response with an ID that is not outstanding";
    end;
    e := expect[c][i];
    if (tags[c][t].op != READ) != (e.op != READ) then
      error "response of the wrong kind";
    end;
    if tags[c][t].err != e.err then
      error "rsp_err other than expected";
    end;
    if e.op = READ & e.checked then
      if tags[c][t].data != e.data then
        error "read returned other than the last write before it";
      end;
    end;
    if e.op != ACTIVATE & !isundefined(e.pc) then
      for j: id_t do
        if expect[c][j].busy & e.older[j] & expect[c][j].op != ACTIVATE
           & !isundefined(expect[c][j].pc) then
          if expect[c][j].pc = e.pc & expect[c][j].bank = e.bank then
            error "response passed an older request to its location";
          end;
        end;
      end;
    end;
    if e.op = ACTIVATE then
      activate_open := false;
    end;

    for j: done_index_t do
      if j + 1 < done_count[c] then
        done[c][j] := done[c][j + 1];
      end;
    end;
    done_count[c] := done_count[c] - 1;
    undefine done[c][done_count[c]];
    undefine tags[c][t];
    tags[c][t].state := FREE;

    undefine expect[c][i];
    expect[c][i].busy := false;
    for j: id_t do
      if expect[c][j].busy then
        expect[c][j].older[i] := false;
      end;
    end;
  end;
end;


startstate "reset"
begin
  for c: class_t do
    for i: id_t do
      undefine expect[c][i];
      expect[c][i].busy := false;
    end;
    undefine head[c];
    head_valid[c] := false;
    for t: tag_t do
      undefine tags[c][t];
      tags[c][t].state := FREE;
      link[c][t] := NONE;
    end;
    undefine pool[c];
    pool_count[c] := 0;
    undefine done[c];
    done_count[c] := 0;
  end;

  for p: pc_t do
    credit[p] := QUEUE_DEPTH;
    undefine queue[p];
    queue_count[p] := 0;
    for b: bank_t do
      undefine banks[p][b];
      banks[p][b].busy := false;
      memory[p][b] := 0;
      expected_memory[p][b] := 0;
    end;
  end;

  active_map := WIDE;
  shadow_map := WIDE;
  activating := false;
  undefine activate_tag;
  activate_open := false;
end;


-- ownership

invariant "queue holds only its owner's requests"
  forall p: pc_t do
    forall i: position_t do
      i < queue_count[p] -> queue[p][i].class = owner(active_map, p)
    end
  end;

invariant "active map legal"
  active_map != CLASH;

invariant "credits and queue add up"
  forall p: pc_t do
    credit[p] + queue_count[p] = QUEUE_DEPTH
  end;

invariant "every outstanding ID at exactly one place"
  forall c: class_t do
    forall i: id_t do
      expect[c][i].busy ->
        ((head_valid[c] & head[c].id = i ? 1 : 0)
         + (exists t: tag_t do tags[c][t].state != FREE & tags[c][t].id = i end ? 1 : 0)) = 1
    end
  end;


-- progress while anything is outstanding

function progress_possible(): boolean;
begin
  return
    (exists c: class_t do
       take_possible(c) | done_count[c] > 0
       | (exists t: tag_t do link[c][t] != NONE end)
     end)
    | (exists p: pc_t do exists i: position_t do eligible(p, i) end end)
    | copy_possible();
end;

invariant "no stall with requests outstanding"
  (exists c: class_t do exists i: id_t do expect[c][i].busy end end) -> progress_possible();
