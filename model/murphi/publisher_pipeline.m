-- =====================================================================
-- publisher_pipeline.m
-- Cycle model of the publisher and reorder table
-- =====================================================================

const
  QUEUES   : 2;
  ENTRIES  : 2;
  SEQS     : 4;
  RING     : 2;
  TOKENS   : 2;

  -- Design choices, set to the adopted design. model.mk rewrites them to
  -- replay each counterexample.
  CLEAR_AFTER_RESET : true;
  COMPARE_AT_DATA   : true;
  PARK_FIRST        : true;

type
  queue_t  : 0..QUEUES-1;
  entry_t  : 0..ENTRIES-1;
  seq_t    : 0..SEQS-1;
  token_t  : 0..TOKENS-1;
  ring_p_t : 0..2*RING-1;
  index_t  : 0..QUEUES*ENTRIES-1;
  choice_t : 0..QUEUES*ENTRIES;
  open_c_t : 0..QUEUES;
  clear_t  : 0..QUEUES*ENTRIES;

  word_t : record
    seq   : seq_t;
    token : token_t;
  end;

  job_state_t : enum { J_FREE, J_RUNNING, J_PARKED };

var
  -- reorder table and its read pipeline
  table      : array [index_t] of word_t;
  read_valid : boolean;
  read_queue : queue_t;
  read_seq   : seq_t;
  read_word  : word_t;
  clear_next : clear_t;

  -- publisher flip-flops
  expect     : array [queue_t] of seq_t;
  ring_tail  : array [queue_t] of ring_p_t;
  scan       : queue_t;

  -- outside the publisher: opens, software and the released records
  next_seq   : array [queue_t] of seq_t;
  ring_head  : array [queue_t] of ring_p_t;
  job        : array [index_t] of record
                 state : job_state_t;
                 seq   : seq_t;
                 token : token_t;
               end;
  released   : array [queue_t] of seq_t;

-- ---------------------------------------------------------------------
-- helpers
-- ---------------------------------------------------------------------

function index_of(q : queue_t; s : seq_t) : index_t;
begin
  return q * ENTRIES + s % ENTRIES;
end;

function ring_used(q : queue_t) : ring_p_t;
begin
  return (ring_tail[q] + 2*RING - ring_head[q]) % (2*RING);
end;

-- The cleared word names the sequence one round behind the entry, which
-- no queue expects before the entry's first park.
procedure clear_word(i : index_t);
begin
  table[i].seq   := (i % ENTRIES + SEQS - ENTRIES) % SEQS;
  table[i].token := 0;
end;

procedure reset_flops();
begin
  read_valid := false;
  undefine read_queue;
  undefine read_seq;
  undefine read_word;
  scan := 0;
  if CLEAR_AFTER_RESET then
    clear_next := 0;
  else
    clear_next := QUEUES*ENTRIES;
  end;
  for q : queue_t do
    expect[q]    := 0;
    ring_tail[q] := 0;
    ring_head[q] := 0;
    next_seq[q]  := 0;
    released[q]  := 0;
  end;
  for i : index_t do
    job[i].state := J_FREE;
    undefine job[i].seq;
    undefine job[i].token;
  end;
end;

-- The table holds any contents at power-up and keeps them through rst_n.
ruleset s0 : seq_t; s1 : seq_t; s2 : seq_t; s3 : seq_t do
  startstate "power-up"
  begin
    table[0].seq := s0;
    table[1].seq := s1;
    table[2].seq := s2;
    table[3].seq := s3;
    for i : index_t do
      table[i].token := 0;
    end;
    reset_flops();
  end;
end;

rule "rst_n asserted"
  true
==>
begin
  reset_flops();
end;

-- ---------------------------------------------------------------------
-- one clock cycle
-- ---------------------------------------------------------------------

-- park:   entry whose finished record arrives this cycle, or none
-- open:   queue whose next open reserves its entry this cycle, or none
-- head:   software moves one queue's head this cycle, or none
-- token:  data of the parked record
ruleset park : choice_t; open : open_c_t; head : open_c_t; token : token_t do
  rule "clock"
    (park < QUEUES*ENTRIES -> job[park].state = J_RUNNING & clear_next = QUEUES*ENTRIES)
    & (park = QUEUES*ENTRIES -> token = 0)
    & (open < QUEUES -> job[index_of(open, next_seq[open])].state = J_FREE)
    & (head < QUEUES -> ring_used(head) > 0)
  ==>
  var q       : queue_t;
      i       : index_t;
      target  : queue_t;
      release : boolean;
      issue   : boolean;
      found   : boolean;
      last    : word_t;
  begin
    -- compare stage: read data of the last cycle
    release := false;
    if read_valid then
      q := read_queue;
      last := read_word;
      if COMPARE_AT_DATA then
        release := read_word.seq = expect[q] & ring_used(q) < RING;
      else
        release := read_word.seq = read_seq & ring_used(q) < RING;
      end;
    end;

    -- scan stage: next queue with ring space, from the round-robin pointer
    found := false;
    target := scan;
    for k : queue_t do
      if !found & ring_used((scan + k) % QUEUES) < RING then
        found := true;
        target := (scan + k) % QUEUES;
      end;
    end;

    -- table port: one read or one write
    issue := false;
    if clear_next < QUEUES*ENTRIES then
      clear_word(clear_next);
      clear_next := clear_next + 1;
    elsif park < QUEUES*ENTRIES & (PARK_FIRST | !found) then
      table[park].seq   := job[park].seq;
      table[park].token := token;
      job[park].state   := J_PARKED;
      job[park].token   := token;
    elsif found then
      issue := true;
    end;

    if park < QUEUES*ENTRIES & job[park].state = J_RUNNING then
      error "park dropped";
    end;

    if issue then
      read_valid := true;
      read_queue := target;
      read_seq   := expect[target];
      read_word  := table[index_of(target, expect[target])];
      scan := (target + 1) % QUEUES;
    else
      read_valid := false;
      undefine read_queue;
      undefine read_seq;
      undefine read_word;
    end;

    -- release takes effect at the end of the cycle
    if release then
      i := index_of(q, expect[q]);
      assert job[i].state = J_PARKED "record released before it was parked";
      assert job[i].seq = expect[q] "record of another sequence released";
      assert job[i].seq = released[q] "records out of sequence";
      assert job[i].token = last.token "record data lost";
      job[i].state := J_FREE;
      undefine job[i].seq;
      undefine job[i].token;
      released[q]  := (released[q] + 1) % SEQS;
      expect[q]    := (expect[q] + 1) % SEQS;
      ring_tail[q] := (ring_tail[q] + 1) % (2*RING);
    end;

    -- outside the publisher
    if open < QUEUES then
      i := index_of(open, next_seq[open]);
      job[i].state := J_RUNNING;
      job[i].seq   := next_seq[open];
      next_seq[open] := (next_seq[open] + 1) % SEQS;
    end;
    if head < QUEUES then
      ring_head[head] := (ring_head[head] + 1) % (2*RING);
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- properties
-- ---------------------------------------------------------------------

invariant "ring free space"
  forall q : queue_t do ring_used(q) <= RING end;

invariant "entries hold their own sequence"
  forall i : index_t do
    job[i].state != J_FREE -> job[i].seq % ENTRIES = i % ENTRIES
  end;

-- Every parked record is released once software keeps reading.
liveness "releases"
  forall i : index_t do job[i].state != J_PARKED end;
