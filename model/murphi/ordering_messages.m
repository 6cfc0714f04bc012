-- =====================================================================
-- ordering_messages.m
-- Message model of the channel ordering rules
-- =====================================================================

const
  TAGS          : 2;
  QUEUES        : 2;
  ENTRIES       : 2;
  SEQS          : 2;
  SLOTS         : 2;
  OPEN_DEPTH    : 2;
  LANE_DEPTH    : 1;
  REQ_DEPTH     : 1;
  MESH_CREDITS  : 1;
  RING          : 1;
  MAX_LINES     : 1;
  MAX_OPEN      : 6;

  -- Two runs share this file: the protocol run leaves out rst_n and map
  -- writes, the reset run keeps them on a smaller size.
  RESET_RULE    : false;
  MAP_WRITE     : false;

  -- Design choices, set to the adopted design. model.mk rewrites them to
  -- replay each counterexample.
  OPEN_BYPASS           : true;
  DISPATCH_LIMIT        : true;
  READ_OPEN_ORDER       : false;
  DAT_AFTER_REQ_CREDIT  : true;
  ENTRY_FREE_AT_RELEASE : false;

type
  tag_t     : scalarset(TAGS);
  queue_t   : 0..QUEUES-1;
  entry_t   : 0..ENTRIES-1;
  seq_t     : 0..SEQS-1;
  slot_t    : 0..SLOTS-1;
  job_t     : 0..QUEUES*ENTRIES-1;
  txn_t     : 0..SLOTS+QUEUES*ENTRIES-1;
  port_t    : 0..1;
  half_t    : 0..1;
  lane_n_t  : 0..LANE_DEPTH;
  lane_i_t  : 0..LANE_DEPTH-1;
  open_n_t  : 0..OPEN_DEPTH;
  open_i_t  : 0..OPEN_DEPTH-1;
  slot_n_t  : 0..SLOTS;
  lines_t   : 0..MAX_LINES;
  ring_i_t  : 0..RING-1;
  ring_p_t  : 0..2*RING-1;
  count_t   : 0..MAX_OPEN;
  slot_list_t : array [slot_t] of slot_t;

  tag_state_t   : enum { TAG_FREE, TAG_OPEN, TAG_BUSY };
  entry_state_t : enum { E_FREE, E_RESERVED, E_PARKED, E_RELEASED };
  cmpl_state_t  : enum { C_IDLE, C_REQ_WAIT, C_REQ_SENT, C_DAT0, C_DAT1, C_SENT };
  slot_state_t  : enum { S_FREE, S_OPEN, S_COMPLETE };
  req_state_t   : enum { R_WAIT, R_SENT, R_BACK };
  engine_state_t: enum { EN_IDLE, EN_READY, EN_RUN };
  beat_t        : enum { B_OPEN, B_OPEN_LAST, B_FILL, B_FILL_LAST, B_EMPTY_LAST };
  phase_t       : enum { O_IDLE, O_REQ, O_DAT0 };

  job_id_t : record
    queue : queue_t;
    seq   : seq_t;
  end;

  open_t : record
    tag : tag_t;
    job : job_id_t;
  end;

  flit_t : record
    txn  : txn_t;
    port : port_t;
    half : half_t;
  end;

  -- Flits sent into one crossbar input queue and not yet credited.
  -- The first 'gone' of them have left for the port.
  lane_t : record
    count : lane_n_t;
    gone  : lane_n_t;
    flit  : array [lane_i_t] of flit_t;
  end;

var
  -- dispatcher and engine
  next_seq    : array [queue_t] of seq_t;
  outstanding : array [queue_t] of count_t;
  engine      : array [tag_t] of record
                  state   : engine_state_t;
                  job     : job_id_t;
                  pending : boolean;
                  next    : job_id_t;
                  open    : boolean;
                  lines   : lines_t;
                end;
  beat        : record
                  valid : boolean;
                  tag   : tag_t;
                  kind  : beat_t;
                  first : boolean;
                end;

  -- ingress, job table and contexts
  open_queue  : array [open_i_t] of open_t;
  open_count  : open_n_t;
  tag_table   : array [tag_t] of record
                  state : tag_state_t;
                  job   : job_t;
                  seq   : seq_t;
                  slot  : slot_t;
                end;
  port_map    : port_t;
  map_writes  : 0..1;

  -- publisher
  entry       : array [job_t] of record
                  state : entry_state_t;
                  seq   : seq_t;
                  port  : port_t;
                  lines : lines_t;
                end;
  cmpl        : array [job_t] of record
                  state : cmpl_state_t;
                  back  : 0..2;
                  seq   : seq_t;
                  port  : port_t;
                  index : ring_i_t;
                end;
  expect      : array [queue_t] of seq_t;
  ring_tail   : array [queue_t] of ring_p_t;

  -- staging and injector
  slot        : array [slot_t] of record
                  state : slot_state_t;
                  job   : job_t;
                  port  : port_t;
                  req   : req_state_t;
                  sent  : 0..2;
                  back  : 0..2;
                end;
  req_order   : slot_list_t;
  req_count   : slot_n_t;
  read_order  : slot_list_t;
  read_count  : slot_n_t;

  -- crossbar and mesh
  req_lane    : lane_t;
  dat_lane    : lane_t;
  link_up     : boolean;
  mesh_req    : 0..MESH_CREDITS;
  mesh_dat    : 0..MESH_CREDITS;

  -- observers at the port, in memory and in software
  seen        : array [txn_t] of record
                  phase : phase_t;
                  port  : port_t;
                end;
  job_port    : array [job_t] of record
                  valid : boolean;
                  port  : port_t;
                end;
  lines_out   : array [job_t] of lines_t;
  ring        : array [queue_t] of array [ring_i_t] of record
                  valid : boolean;
                  seq   : seq_t;
                end;
  ring_head   : array [queue_t] of ring_p_t;
  read_seq    : array [queue_t] of seq_t;
  resets      : 0..1;
  stopped     : boolean;

-- ---------------------------------------------------------------------
-- helpers
-- ---------------------------------------------------------------------

function job_of(id : job_id_t) : job_t;
begin
  return id.queue * ENTRIES + (id.seq % ENTRIES);
end;

function queue_of(j : job_t) : queue_t;
begin
  return j / ENTRIES;
end;

function cmpl_txn(j : job_t) : txn_t;
begin
  return SLOTS + j;
end;

function ring_used(q : queue_t) : ring_p_t;
begin
  return (ring_tail[q] + 2*RING - ring_head[q]) % (2*RING);
end;

function lane_free(lane : lane_t; depth : lane_n_t) : lane_n_t;
begin
  return depth - lane.count;
end;

procedure lane_push(var lane : lane_t; txn : txn_t; port : port_t; half : half_t);
begin
  assert lane.count < LANE_DEPTH "lane overrun";
  lane.flit[lane.count].txn  := txn;
  lane.flit[lane.count].port := port;
  lane.flit[lane.count].half := half;
  lane.count := lane.count + 1;
end;

procedure lane_pop(var lane : lane_t);
begin
  for i : lane_i_t do
    if i < lane.count - 1 then
      lane.flit[i] := lane.flit[i+1];
    end;
  end;
  undefine lane.flit[lane.count - 1];
  lane.count := lane.count - 1;
  lane.gone  := lane.gone - 1;
end;

procedure lane_clear(var lane : lane_t);
begin
  lane.count := 0;
  lane.gone  := 0;
  undefine lane.flit;
end;

-- A released entry whose completion has left for the port is free again
-- within the credit loop, well inside the 16-cycle wait of a first beat.
function entry_draining(j : job_t) : boolean;
begin
  return entry[j].state = E_RELEASED
       & cmpl[j].state = C_SENT
       & !(exists i : lane_i_t do
             i >= dat_lane.gone & i < dat_lane.count & dat_lane.flit[i].txn = cmpl_txn(j)
           end);
end;

-- An open is blocked while its tag or its reorder entry is in use. A
-- long hold is one that does not end by itself within the wait.
function open_held(o : open_t; long : boolean) : boolean;
begin
  return tag_table[o.tag].state != TAG_FREE
       | (entry[job_of(o.job)].state != E_FREE
          & !(long & entry_draining(job_of(o.job))));
end;

-- Without bypass an open also waits for every open ahead of it. With
-- bypass it waits only for an older open of its own tag.
function open_blocked(i : open_i_t; long : boolean) : boolean;
begin
  if open_held(open_queue[i], long) then
    return true;
  end;
  for k : open_i_t do
    if k < i then
      if open_queue[k].tag = open_queue[i].tag then
        return true;
      end;
      if !OPEN_BYPASS & (!long | open_blocked(k, long)) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure open_remove(i : open_i_t);
begin
  for k : open_i_t do
    if k >= i & k < open_count - 1 then
      open_queue[k] := open_queue[k+1];
    end;
  end;
  undefine open_queue[open_count - 1];
  open_count := open_count - 1;
end;

procedure fifo_pop(var order : slot_list_t; var count : slot_n_t);
begin
  for k : slot_t do
    if k < count - 1 then
      order[k] := order[k+1];
    end;
  end;
  undefine order[count - 1];
  count := count - 1;
end;

procedure line_done(j : job_t);
begin
  assert entry[j].lines > 0 "line count underflow";
  entry[j].lines := entry[j].lines - 1;
end;

procedure clear_all();
begin
  port_map := 0;
  for q : queue_t do
    next_seq[q]    := 0;
    outstanding[q] := 0;
    expect[q]      := 0;
    ring_tail[q]   := 0;
    ring_head[q]   := 0;
    read_seq[q]    := 0;
    for i : ring_i_t do
      ring[q][i].valid := false;
      undefine ring[q][i].seq;
    end;
  end;

  for t : tag_t do
    engine[t].state   := EN_IDLE;
    engine[t].pending := false;
    engine[t].open    := false;
    engine[t].lines   := 0;
    undefine engine[t].job;
    undefine engine[t].next;
    tag_table[t].state := TAG_FREE;
    undefine tag_table[t].job;
    undefine tag_table[t].seq;
    undefine tag_table[t].slot;
  end;
  beat.valid := false;
  undefine beat.tag;
  undefine beat.kind;
  undefine beat.first;

  open_count := 0;
  undefine open_queue;

  for j : job_t do
    entry[j].state := E_FREE;
    entry[j].lines := 0;
    undefine entry[j].seq;
    undefine entry[j].port;
    cmpl[j].state := C_IDLE;
    cmpl[j].back  := 0;
    undefine cmpl[j].seq;
    undefine cmpl[j].port;
    undefine cmpl[j].index;
    job_port[j].valid := false;
    undefine job_port[j].port;
    lines_out[j] := 0;
  end;

  for s : slot_t do
    slot[s].state := S_FREE;
    undefine slot[s].job;
    undefine slot[s].port;
    undefine slot[s].req;
    slot[s].sent := 0;
    slot[s].back := 0;
  end;
  req_count  := 0;
  read_count := 0;
  undefine req_order;
  undefine read_order;

  lane_clear(req_lane);
  lane_clear(dat_lane);
  link_up  := false;
  mesh_req := 0;
  mesh_dat := 0;

  for x : txn_t do
    seen[x].phase := O_IDLE;
    undefine seen[x].port;
  end;
end;

startstate "reset"
begin
  resets     := 0;
  map_writes := 0;
  stopped    := false;
  clear_all();
end;

procedure engine_job_ends(t : tag_t);
begin
  engine[t].open  := false;
  engine[t].lines := 0;
  if engine[t].pending then
    engine[t].state   := EN_READY;
    engine[t].job     := engine[t].next;
    engine[t].pending := false;
    undefine engine[t].next;
  else
    engine[t].state := EN_IDLE;
    undefine engine[t].job;
  end;
end;

-- ---------------------------------------------------------------------
-- ingress: opens, first beats and line slots
-- ---------------------------------------------------------------------

-- Lookups search the open queue, so an open that is not held is as good
-- as written. Opens are written as soon as nothing holds them.
procedure write_opens();
var j     : job_t;
    t     : tag_t;
    moved : boolean;
begin
  moved := true;
  while moved do
    moved := false;
    for i : open_i_t do
      if !moved & i < open_count then
        if !open_blocked(i, false) then
          t := open_queue[i].tag;
          j := job_of(open_queue[i].job);
          assert entry[j].state = E_FREE "reorder entry taken twice";
          tag_table[t].state := TAG_OPEN;
          tag_table[t].job   := j;
          tag_table[t].seq   := open_queue[i].job.seq;
          entry[j].state := E_RESERVED;
          entry[j].seq   := open_queue[i].job.seq;
          entry[j].lines := 0;
          open_remove(i);
          moved := true;
        end;
      end;
    end;
  end;
end;

-- A first beat whose open is held for 16 cycles is discarded up to its
-- tlast, with no record. The discard takes its open out of the queue, so
-- that the tag's next job cannot read it.
ruleset i : open_i_t do
  rule "first beat discarded"
    beat.valid & beat.first
    & tag_table[beat.tag].state != TAG_OPEN
    & i < open_count
    & open_queue[i].tag = beat.tag
    & !(exists k : open_i_t do k < i & open_queue[k].tag = beat.tag end)
    & open_blocked(i, true)
  ==>
  begin
    open_remove(i);
    engine_job_ends(beat.tag);
    beat.valid := false;
    undefine beat.tag;
    undefine beat.kind;
    undefine beat.first;
    write_opens();
  end;
end;

function beat_opens_line() : boolean;
begin
  return beat.kind = B_OPEN | beat.kind = B_OPEN_LAST;
end;

function beat_ready() : boolean;
begin
  return beat.valid
       & (beat.first -> tag_table[beat.tag].state = TAG_OPEN)
       & (beat_opens_line() -> exists s : slot_t do slot[s].state = S_FREE end);
end;

-- The free list is taken as lowest slot first. Slots are alike, so the
-- order does not matter to the checks.
procedure accept_beat();
  var t : tag_t;
      j : job_t;
      s : slot_t;
      line : slot_t;
      last : boolean;
  begin
    t := beat.tag;
    if beat_opens_line() then
      s := 0;
      for k : slot_t do
        if slot[k].state = S_FREE & (slot[s].state != S_FREE | k < s) then
          s := k;
        end;
      end;
    end;

    if beat.first then
      assert job_of(engine[t].job) = tag_table[t].job
           & engine[t].job.seq = tag_table[t].seq "job reads another job's open";
      tag_table[t].state := TAG_BUSY;
      entry[tag_table[t].job].port := port_map;
    end;
    assert tag_table[t].state = TAG_BUSY "beat of a job not in progress";
    j := tag_table[t].job;

    if beat.kind = B_OPEN | beat.kind = B_OPEN_LAST then
      assert slot[s].state = S_FREE "slot taken twice";
      slot[s].state := S_OPEN;
      slot[s].job   := j;
      slot[s].port  := entry[j].port;
      slot[s].req   := R_WAIT;
      slot[s].sent  := 0;
      slot[s].back  := 0;
      req_order[req_count] := s;
      req_count := req_count + 1;
      entry[j].lines := entry[j].lines + 1;
      lines_out[j] := lines_out[j] + 1;
      tag_table[t].slot := s;
      if READ_OPEN_ORDER then
        read_order[read_count] := s;
        read_count := read_count + 1;
      end;
      line := s;
    elsif beat.kind = B_FILL | beat.kind = B_FILL_LAST then
      line := tag_table[t].slot;
    end;

    if beat.kind = B_OPEN_LAST | beat.kind = B_FILL | beat.kind = B_FILL_LAST then
      assert slot[line].state = S_OPEN "line completed twice";
      slot[line].state := S_COMPLETE;
      undefine tag_table[t].slot;
      if !READ_OPEN_ORDER then
        read_order[read_count] := line;
        read_count := read_count + 1;
      end;
    end;

    last := beat.kind = B_OPEN_LAST | beat.kind = B_FILL_LAST | beat.kind = B_EMPTY_LAST;
    if last then
      assert entry[j].state = E_RESERVED "record parked twice";
      entry[j].state := E_PARKED;
      tag_table[t].state := TAG_FREE;
      undefine tag_table[t].job;
      undefine tag_table[t].seq;
      undefine tag_table[t].slot;
      engine_job_ends(t);
    end;

    beat.valid := false;
    undefine beat.tag;
    undefine beat.kind;
    undefine beat.first;
    write_opens();
  end;

rule "beat accepted"
  beat_ready()
==>
begin
  accept_beat();
end;


-- ---------------------------------------------------------------------
-- dispatcher, software and mesh
-- ---------------------------------------------------------------------

ruleset t : tag_t; q : queue_t do
  rule "dispatcher opens a job"
    !stopped
    & open_count < OPEN_DEPTH
    & !engine[t].pending
    & !(engine[t].state = EN_READY)
    & outstanding[q] < MAX_OPEN
    & (!DISPATCH_LIMIT | outstanding[q] < ENTRIES)
  ==>
  var id : job_id_t;
  begin
    id.queue := q;
    id.seq   := next_seq[q];
    next_seq[q] := (next_seq[q] + 1) % SEQS;
    outstanding[q] := outstanding[q] + 1;
    open_queue[open_count].tag := t;
    open_queue[open_count].job := id;
    open_count := open_count + 1;
    if engine[t].state = EN_IDLE then
      engine[t].state := EN_READY;
      engine[t].job   := id;
    else
      engine[t].pending := true;
      engine[t].next    := id;
    end;
    write_opens();
  end;
end;

-- One map write per run is enough to split a job, and an unbounded one
-- would keep every deadlocked state alive.
rule "software writes the port map"
  MAP_WRITE & map_writes = 0 & !stopped
==>
begin
  port_map   := 1 - port_map;
  map_writes := 1;
end;

ruleset q : queue_t do
  rule "software reads a record"
    ring[q][ring_head[q] % RING].valid
  ==>
  begin
    assert ring[q][ring_head[q] % RING].seq = read_seq[q] "records out of sequence";
    ring[q][ring_head[q] % RING].valid := false;
    undefine ring[q][ring_head[q] % RING].seq;
    ring_head[q] := (ring_head[q] + 1) % (2*RING);
    read_seq[q]  := (read_seq[q] + 1) % SEQS;
    outstanding[q] := outstanding[q] - 1;
  end;
end;

rule "link_up rises"
  !link_up
==>
begin
  link_up := true;
end;

rule "mesh grants a REQ credit"
  link_up & mesh_req < MESH_CREDITS
==>
begin
  mesh_req := mesh_req + 1;
end;

rule "mesh grants a DAT credit"
  link_up & mesh_dat < MESH_CREDITS
==>
begin
  mesh_dat := mesh_dat + 1;
end;

-- rst_n clears the main domain, link_up falls and the mesh drops every
-- half-sent transaction. The engine, dispatcher and software restart
-- with it.
rule "rst_n asserted"
  RESET_RULE & resets = 0 & !stopped
==>
begin
  resets := 1;
  clear_all();
end;

-- ---------------------------------------------------------------------
-- engine
-- ---------------------------------------------------------------------

ruleset t : tag_t; k : beat_t do
  rule "engine presents a beat"
    !beat.valid
    & (engine[t].state = EN_READY | engine[t].state = EN_RUN)
    & (engine[t].open -> (k = B_FILL | k = B_FILL_LAST))
    & (!engine[t].open -> (k = B_EMPTY_LAST | k = B_OPEN | k = B_OPEN_LAST))
    & ((k = B_OPEN | k = B_OPEN_LAST) -> engine[t].lines < MAX_LINES)
  ==>
  begin
    beat.valid := true;
    beat.tag   := t;
    beat.kind  := k;
    beat.first := engine[t].state = EN_READY;
    engine[t].state := EN_RUN;
    if k = B_OPEN | k = B_OPEN_LAST then
      engine[t].lines := engine[t].lines + 1;
      engine[t].open  := k = B_OPEN;
    elsif k = B_FILL | k = B_FILL_LAST then
      engine[t].open := false;
    end;
    if beat_ready() then
      accept_beat();
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- publisher
-- ---------------------------------------------------------------------

ruleset q : queue_t do
  rule "record released"
    entry[q * ENTRIES + expect[q] % ENTRIES].state = E_PARKED
    & entry[q * ENTRIES + expect[q] % ENTRIES].seq = expect[q]
    & entry[q * ENTRIES + expect[q] % ENTRIES].lines = 0
    & ring_used(q) < RING
  ==>
  var j : job_t;
  begin
    j := q * ENTRIES + expect[q] % ENTRIES;
    assert cmpl[j].state = C_IDLE "completion identifier in use";
    cmpl[j].state := C_REQ_WAIT;
    cmpl[j].back  := 0;
    cmpl[j].seq   := entry[j].seq;
    cmpl[j].port  := entry[j].port;
    cmpl[j].index := ring_tail[q] % RING;
    ring_tail[q] := (ring_tail[q] + 1) % (2*RING);
    expect[q] := (expect[q] + 1) % SEQS;
    if ENTRY_FREE_AT_RELEASE then
      entry[j].state := E_FREE;
      undefine entry[j].seq;
      undefine entry[j].port;
      write_opens();
    else
      entry[j].state := E_RELEASED;
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- injector to the crossbar
-- ---------------------------------------------------------------------

rule "line REQ sent"
  req_count > 0 & lane_free(req_lane, REQ_DEPTH) > 0
==>
var s : slot_t;
begin
  s := req_order[0];
  assert slot[s].req = R_WAIT "REQ sent twice";
  lane_push(req_lane, s, slot[s].port, 0);
  slot[s].req := R_SENT;
  fifo_pop(req_order, req_count);
end;

ruleset j : job_t do
  rule "completion REQ sent"
    cmpl[j].state = C_REQ_WAIT & lane_free(req_lane, REQ_DEPTH) > 0
  ==>
  begin
    lane_push(req_lane, cmpl_txn(j), cmpl[j].port, 0);
    cmpl[j].state := C_REQ_SENT;
  end;

  rule "completion DAT sent"
    (cmpl[j].state = C_DAT0 | cmpl[j].state = C_DAT1) & lane_free(dat_lane, LANE_DEPTH) > 0
  ==>
  begin
    if cmpl[j].state = C_DAT0 then
      lane_push(dat_lane, cmpl_txn(j), cmpl[j].port, 0);
      cmpl[j].state := C_DAT1;
    else
      lane_push(dat_lane, cmpl_txn(j), cmpl[j].port, 1);
      cmpl[j].state := C_SENT;
    end;
  end;
end;

rule "line DAT sent"
  read_count > 0
  & slot[read_order[0]].state = S_COMPLETE
  & (DAT_AFTER_REQ_CREDIT -> slot[read_order[0]].req = R_BACK)
  & (!DAT_AFTER_REQ_CREDIT -> slot[read_order[0]].req != R_WAIT)
  & lane_free(dat_lane, LANE_DEPTH) > 0
==>
var s : slot_t;
begin
  s := read_order[0];
  lane_push(dat_lane, s, slot[s].port, slot[s].sent);
  slot[s].sent := slot[s].sent + 1;
  if slot[s].sent = 2 then
    fifo_pop(read_order, read_count);
  end;
end;

-- Credits come back in the order the flits were sent, so the head of
-- each lane names the transaction that a credit belongs to.
rule "REQ credit returned"
  req_lane.gone > 0
==>
var x : txn_t;
begin
  x := req_lane.flit[0].txn;
  if x < SLOTS then
    assert slot[x].req = R_SENT "stray REQ credit";
    slot[x].req := R_BACK;
  else
    assert cmpl[x - SLOTS].state = C_REQ_SENT "stray REQ credit";
    cmpl[x - SLOTS].state := C_DAT0;
  end;
  lane_pop(req_lane);
end;

rule "DAT credit returned"
  dat_lane.gone > 0
==>
var x : txn_t;
    j : job_t;
begin
  x := dat_lane.flit[0].txn;
  if x < SLOTS then
    slot[x].back := slot[x].back + 1;
    if slot[x].back = 2 then
      j := slot[x].job;
      slot[x].state := S_FREE;
      undefine slot[x].job;
      undefine slot[x].port;
      undefine slot[x].req;
      slot[x].sent := 0;
      slot[x].back := 0;
      line_done(j);
    end;
  else
    j := x - SLOTS;
    cmpl[j].back := cmpl[j].back + 1;
    if cmpl[j].back = 2 then
      assert cmpl[j].state = C_SENT "completion credit early";
      cmpl[j].state := C_IDLE;
      cmpl[j].back  := 0;
      undefine cmpl[j].seq;
      undefine cmpl[j].port;
      undefine cmpl[j].index;
      if !ENTRY_FREE_AT_RELEASE then
        entry[j].state := E_FREE;
        undefine entry[j].seq;
        undefine entry[j].port;
      end;
    end;
  end;
  lane_pop(dat_lane);
  write_opens();
end;

-- ---------------------------------------------------------------------
-- crossbar to the port, with the checks of the mesh
-- ---------------------------------------------------------------------

function job_of_txn(x : txn_t) : job_t;
begin
  if x < SLOTS then
    return slot[x].job;
  end;
  return x - SLOTS;
end;

procedure check_job_port(x : txn_t; p : port_t);
var j : job_t;
begin
  j := job_of_txn(x);
  if job_port[j].valid then
    assert job_port[j].port = p "job split over two ports";
  else
    job_port[j].valid := true;
    job_port[j].port  := p;
  end;
end;

-- Port 0 is the mesh port of the model. Port 1 stands for the other
-- ports and always has a credit.
rule "REQ leaves for the port"
  link_up & req_lane.gone < req_lane.count
  & (req_lane.flit[req_lane.gone].port = 1 | mesh_req > 0)
==>
var f : flit_t;
begin
  f := req_lane.flit[req_lane.gone];
  if f.port = 0 then
    mesh_req := mesh_req - 1;
  end;
  assert seen[f.txn].phase = O_IDLE "transaction identifier reused";
  seen[f.txn].phase := O_REQ;
  seen[f.txn].port  := f.port;
  check_job_port(f.txn, f.port);
  if f.txn >= SLOTS then
    assert lines_out[f.txn - SLOTS] = 0 "completion ahead of the job's data";
  end;
  req_lane.gone := req_lane.gone + 1;
end;

rule "DAT leaves for the port"
  link_up & dat_lane.gone < dat_lane.count
  & (dat_lane.flit[dat_lane.gone].port = 1 | mesh_dat > 0)
==>
var f : flit_t;
    j : job_t;
    q : queue_t;
begin
  f := dat_lane.flit[dat_lane.gone];
  if f.port = 0 then
    mesh_dat := mesh_dat - 1;
  end;
  assert seen[f.txn].phase != O_IDLE "DAT ahead of its REQ";
  assert seen[f.txn].port = f.port "DAT on another port than its REQ";
  check_job_port(f.txn, f.port);
  if f.half = 0 then
    assert seen[f.txn].phase = O_REQ "first DAT twice";
    seen[f.txn].phase := O_DAT0;
  else
    assert seen[f.txn].phase = O_DAT0 "second DAT ahead of the first";
    seen[f.txn].phase := O_IDLE;
    undefine seen[f.txn].port;
    j := job_of_txn(f.txn);
    if f.txn < SLOTS then
      lines_out[j] := lines_out[j] - 1;
    else
      q := queue_of(j);
      assert !ring[q][cmpl[j].index].valid "record overwrites an unread record";
      ring[q][cmpl[j].index].valid := true;
      ring[q][cmpl[j].index].seq   := cmpl[j].seq;
      job_port[j].valid := false;
      undefine job_port[j].port;
    end;
  end;
  dat_lane.gone := dat_lane.gone + 1;
end;

-- ---------------------------------------------------------------------
-- properties
-- ---------------------------------------------------------------------

invariant "slot owners agree"
  forall s : slot_t do
    slot[s].state != S_FREE -> entry[slot[s].job].state = E_RESERVED
                              | entry[slot[s].job].state = E_PARKED
  end;

invariant "credits bounded"
  req_lane.gone <= req_lane.count & dat_lane.gone <= dat_lane.count;

invariant "ring free space"
  forall q : queue_t do ring_used(q) <= RING end;

function drained() : boolean;
begin
  return open_count = 0
       & !beat.valid
       & (forall t : tag_t do engine[t].state = EN_IDLE end)
       & (forall j : job_t do entry[j].state = E_FREE & cmpl[j].state = C_IDLE end)
       & (forall s : slot_t do slot[s].state = S_FREE end)
       & req_lane.count = 0 & dat_lane.count = 0;
end;

-- Deadlock check. The dispatcher may stop opening jobs in any state.
-- From then on every schedule must drain every opened job, and a state
-- with no rule left to fire that is not drained is reported as a
-- deadlock.
rule "dispatcher stops"
  !stopped
==>
begin
  stopped := true;
end;

rule "drained"
  stopped & drained()
==>
begin
end;
