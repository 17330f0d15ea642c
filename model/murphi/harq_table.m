-- Open-codeblock table messages

const
  NID: 2;
  NSLOT: 2;
  NCORE_SLOT: 2;
  QUEUE_LEN: 2;
  OWED: 2;

  -- Count attempts modulo 3, enough for two owed records and one arriving
  -- attempt of the same id.
  NTAG: 3;

type
  id_t: scalarset(NID);
  slot_t: 0..NSLOT-1;
  core_slot_t: 0..NCORE_SLOT-1;
  tag_t: 0..NTAG-1;
  queue_count_t: 0..QUEUE_LEN;
  owed_count_t: 0..OWED;

  state_t: enum { FREE, ARRIVING, DEFERRED, DECODING, WAITING };

  -- tag is the attempt number, kept for checking only
  entry_t: record
    state: state_t;
    slot: slot_t;
    tag: tag_t;
    retx: boolean;
    passed: boolean;
  end;

  attempt_t: record
    id: id_t;
    tag: tag_t;
    retx: boolean;
  end;

  deferral_t: record
    busy: boolean;
    owner: id_t;
    data: attempt_t;
  end;

  phase_t: enum { IDLE, LOADING, RUNNING, FINISHED };

  core_slot_rec_t: record
    phase: phase_t;
    id: id_t;
    slot: slot_t;
    data: attempt_t;
    ack: boolean;
  end;

  kind_t: enum { DECODED, EXPIRY };

  record_t: record
    id: id_t;
    tag: tag_t;
    retx: boolean;
    kind: kind_t;
  end;

  ingress_state_t: enum { ING_IDLE, ING_OPEN, ING_DISCARD };

var
  entry: array [id_t] of entry_t;
  deferral: array [slot_t] of deferral_t;
  core_slot: array [core_slot_t] of core_slot_rec_t;
  ing_state: ingress_state_t;
  ing_id: id_t;

  -- one ordered queue for every record
  record_queue: array [0..QUEUE_LEN-1] of record_t;
  queue_count: queue_count_t;

  -- expected records of each id, oldest first
  owed: array [id_t] of array [0..OWED-1] of attempt_t;
  owed_count: array [id_t] of owed_count_t;
  next_tag: array [id_t] of tag_t;

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do !deferral[s].busy endexists;
end;

function lowest_free_slot(): slot_t;
begin
  for s: slot_t do
    if !deferral[s].busy then
      return s;
    endif;
  endfor;
  error "no free deferral slot";
  return 0;
end;

procedure clear_entry(i: id_t);
begin
  entry[i].state := FREE;
  undefine entry[i].slot;
  undefine entry[i].tag;
  undefine entry[i].retx;
  undefine entry[i].passed;
end;

procedure release_slot(s: slot_t; i: id_t);
begin
  assert deferral[s].busy & deferral[s].owner = i "deferral slot released by a non-owner";
  deferral[s].busy := false;
  undefine deferral[s].owner;
  undefine deferral[s].data;
end;

procedure push_record(r: record_t);
begin
  assert queue_count < QUEUE_LEN "record queue overflow";
  record_queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure expect_record(i: id_t);
begin
  assert owed_count[i] < OWED "owed list overflow";
  owed[i][owed_count[i]].id := i;
  owed[i][owed_count[i]].tag := entry[i].tag;
  owed[i][owed_count[i]].retx := entry[i].retx;
  owed_count[i] := owed_count[i] + 1;
end;

function work_pending(): boolean;
begin
  return ing_state != ING_IDLE
       | queue_count > 0
       | (exists i: id_t do entry[i].state != FREE endexists)
       | (exists c: core_slot_t do core_slot[c].phase != IDLE endexists);
end;

startstate
begin
  for i: id_t do
    clear_entry(i);
    owed_count[i] := 0;
    undefine owed[i];
    next_tag[i] := 0;
  endfor;
  for s: slot_t do
    deferral[s].busy := false;
    undefine deferral[s].owner;
    undefine deferral[s].data;
  endfor;
  for c: core_slot_t do
    core_slot[c].phase := IDLE;
    undefine core_slot[c].id;
    undefine core_slot[c].slot;
    undefine core_slot[c].data;
    undefine core_slot[c].ack;
  endfor;
  ing_state := ING_IDLE;
  undefine ing_id;
  undefine record_queue;
  queue_count := 0;
end;

-- ingress first word
ruleset i: id_t do
  rule "first word"
    ing_state = ING_IDLE & free_slot_exists() & owed_count[i] < OWED
  ==>
  var s: slot_t;
  begin
    ing_id := i;
    if entry[i].state = FREE | entry[i].state = WAITING then
      s := lowest_free_slot();
      entry[i].retx := entry[i].state = WAITING;
      entry[i].state := ARRIVING;
      entry[i].slot := s;
      entry[i].tag := next_tag[i];
      entry[i].passed := false;
      next_tag[i] := (next_tag[i] + 1) % NTAG;
      deferral[s].busy := true;
      deferral[s].owner := i;
      deferral[s].data.id := i;
      deferral[s].data.tag := entry[i].tag;
      deferral[s].data.retx := entry[i].retx;
      ing_state := ING_OPEN;
    else
      ing_state := ING_DISCARD;
    endif;
  endrule;
endruleset;

-- ingress last word
rule "last word"
  ing_state = ING_OPEN
==>
begin
  assert entry[ing_id].state = ARRIVING "last word for an id that is not arriving";
  entry[ing_id].state := DEFERRED;
  expect_record(ing_id);
  ing_state := ING_IDLE;
  undefine ing_id;
end;

-- ingress framing error
rule "framing drop"
  ing_state = ING_OPEN
==>
begin
  assert entry[ing_id].state = ARRIVING "framing drop for an id that is not arriving";
  release_slot(entry[ing_id].slot, ing_id);
  clear_entry(ing_id);
  ing_state := ING_IDLE;
  undefine ing_id;
end;

-- discarded duplicate ends
rule "duplicate last word"
  ing_state = ING_DISCARD
==>
begin
  ing_state := ING_IDLE;
  undefine ing_id;
end;

-- dispatch to an idle core slot
ruleset i: id_t; c: core_slot_t do
  rule "dispatch"
    entry[i].state = DEFERRED & core_slot[c].phase = IDLE
  ==>
  begin
    entry[i].state := DECODING;
    core_slot[c].phase := LOADING;
    core_slot[c].id := i;
    core_slot[c].slot := entry[i].slot;
  endrule;
endruleset;

-- load engine reads the slot and frees it
ruleset c: core_slot_t do
  rule "loaded"
    core_slot[c].phase = LOADING
  ==>
  var s: slot_t;
  begin
    s := core_slot[c].slot;
    assert entry[core_slot[c].id].state = DECODING "load for an id that is not decoding";
    core_slot[c].data := deferral[s].data;
    release_slot(s, core_slot[c].id);
    core_slot[c].phase := RUNNING;
    undefine core_slot[c].slot;
  endrule;
endruleset;

-- core stops with a CRC result
ruleset c: core_slot_t; ack: boolean do
  rule "decoded"
    core_slot[c].phase = RUNNING
  ==>
  begin
    core_slot[c].phase := FINISHED;
    core_slot[c].ack := ack;
  endrule;
endruleset;

-- collector makes the record and reports decode done
ruleset c: core_slot_t do
  rule "decode done"
    core_slot[c].phase = FINISHED & queue_count < QUEUE_LEN
  ==>
  var i: id_t;
      r: record_t;
  begin
    i := core_slot[c].id;
    assert entry[i].state = DECODING "decode done for an id that is not decoding";
    assert core_slot[c].data.id = i & core_slot[c].data.tag = entry[i].tag "core holds another attempt";
    r.id := i;
    r.tag := core_slot[c].data.tag;
    r.retx := entry[i].retx;
    r.kind := DECODED;
    push_record(r);
    if core_slot[c].ack | entry[i].passed then
      clear_entry(i);
    else
      entry[i].state := WAITING;
      undefine entry[i].slot;
    endif;
    core_slot[c].phase := IDLE;
    undefine core_slot[c].id;
    undefine core_slot[c].data;
    undefine core_slot[c].ack;
  endrule;
endruleset;

-- deadline of the current attempt passes
ruleset i: id_t do
  rule "deadline passes"
    entry[i].state != FREE & !entry[i].passed
  ==>
  begin
    entry[i].passed := true;
  endrule;
endruleset;

-- expiry scan
ruleset i: id_t do
  rule "expire deferred"
    entry[i].state = DEFERRED & entry[i].passed & queue_count < QUEUE_LEN
  ==>
  var r: record_t;
  begin
    r.id := i;
    r.tag := entry[i].tag;
    r.retx := false;
    r.kind := EXPIRY;
    push_record(r);
    release_slot(entry[i].slot, i);
    clear_entry(i);
  endrule;

  rule "expire waiting"
    entry[i].state = WAITING & entry[i].passed
  ==>
  begin
    clear_entry(i);
  endrule;
endruleset;

-- egress sends the oldest record
rule "egress"
  queue_count > 0
==>
var r: record_t;
    i: id_t;
begin
  r := record_queue[0];
  i := r.id;
  assert owed_count[i] > 0 "record for an attempt that owes none";
  assert owed[i][0].tag = r.tag "record out of order or for another attempt";
  if r.kind = DECODED then
    assert owed[i][0].retx = r.retx "record has the wrong retransmission bit";
  else
    assert !r.retx "expiry record with status bits other than id and expired";
  endif;
  for k := 0 to OWED-2 do
    owed[i][k] := owed[i][k+1];
  endfor;
  undefine owed[i][OWED-1];
  owed_count[i] := owed_count[i] - 1;
  for k := 0 to QUEUE_LEN-2 do
    record_queue[k] := record_queue[k+1];
  endfor;
  undefine record_queue[QUEUE_LEN-1];
  queue_count := queue_count - 1;
end;

rule "idle"
  !work_pending()
==>
begin
end;

-- ownership
invariant "deferral slot owned by its entry"
  forall s: slot_t do
    deferral[s].busy ->
      ((entry[deferral[s].owner].state = ARRIVING | entry[deferral[s].owner].state = DEFERRED)
        & entry[deferral[s].owner].slot = s)
      | (entry[deferral[s].owner].state = DECODING
        & exists c: core_slot_t do core_slot[c].phase = LOADING & core_slot[c].slot = s & core_slot[c].id = deferral[s].owner endexists)
  endforall;

invariant "entry holds its deferral slot"
  forall i: id_t do
    (entry[i].state = ARRIVING | entry[i].state = DEFERRED) ->
      deferral[entry[i].slot].busy & deferral[entry[i].slot].owner = i
  endforall;

invariant "decoding id in exactly one core slot"
  forall i: id_t do
    (entry[i].state = DECODING) =
      (exists c: core_slot_t do core_slot[c].phase != IDLE & core_slot[c].id = i endexists)
    & forall c: core_slot_t do forall d: core_slot_t do
        (c != d & core_slot[c].phase != IDLE & core_slot[d].phase != IDLE) -> core_slot[c].id != core_slot[d].id
      endforall endforall
  endforall;

-- order: nothing owed once the work is gone
invariant "every attempt gets its record"
  !work_pending() -> forall i: id_t do owed_count[i] = 0 endforall;

-- deadlock
liveness "pending work drains"
  !work_pending();
