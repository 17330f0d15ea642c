-- Arbiter pipeline

const
  NID: 2;
  NSLOT: 2;
  NCORE: 1;
  NCORE_SLOT: 2;
  NDEADLINE: 2;
  NTAG: 2;

type
  id_t: 0..NID-1;
  slot_t: 0..NSLOT-1;
  core_t: 0..NCORE-1;
  core_slot_t: 0..NCORE_SLOT-1;
  half_t: 0..1;
  deadline_t: 0..NDEADLINE-1;
  tag_t: 0..NTAG-1;

  state_t: enum { FREE, ARRIVING, DEFERRED, DECODING, WAITING };
  class_t: enum { LARGE, SMALL };

  -- two small shapes stand for two pairs of Z and R
  shape_t: enum { SHAPE_LARGE, SHAPE_SMALL_A, SHAPE_SMALL_B };

  entry_t: record
    state: state_t;
    slot: slot_t;
    retx: boolean;
    passed: boolean;
    tag: tag_t;
  end;

  attempt_t: record
    id: id_t;
    tag: tag_t;
  end;

  deferral_t: record
    busy: boolean;
    ready: boolean;
    owner: id_t;
    deadline: deadline_t;
    shape: shape_t;
    data: attempt_t;
  end;

  half_rec_t: record
    valid: boolean;
    id: id_t;
    slot: slot_t;
    data: attempt_t;
    ack: boolean;
    reported: boolean;
  end;

  phase_t: enum { IDLE, LOADING, RUNNING, FINISHED };

  core_slot_rec_t: record
    phase: phase_t;
    half: array [half_t] of half_rec_t;
  end;

  core_rec_t: record
    cls: class_t;
    slot: array [core_slot_t] of core_slot_rec_t;
  end;

  pick_t: record
    valid: boolean;
    head: id_t;
    head_slot: slot_t;
    head_tag: tag_t;
    shape: shape_t;
    partner_valid: boolean;
    partner: id_t;
    partner_slot: slot_t;
    partner_tag: tag_t;
    core: core_t;
    core_slot: core_slot_t;
  end;

  ing_state_t: enum { ING_IDLE, ING_OPEN };
  ing_req_t: enum { REQ_NONE, REQ_FIRST, REQ_LAST, REQ_DROP };

  done_req_t: record
    valid: boolean;
    core: core_t;
    core_slot: core_slot_t;
    half: half_t;
  end;

  event_t: enum { EV_NONE, EV_INGRESS, EV_DONE, EV_COMMIT, EV_SCAN };

var
  entry: array [id_t] of entry_t;
  deferral: array [slot_t] of deferral_t;
  core: array [core_t] of core_rec_t;
  stage2: pick_t;
  stage3: pick_t;

  ing_state: ing_state_t;
  ing_id: id_t;
  ing_req: ing_req_t;
  req_id: id_t;
  req_shape: shape_t;
  req_deadline: deadline_t;

  done_req: done_req_t;
  load_req: array [core_t] of array [core_slot_t] of boolean;

  -- checking only
  next_tag: array [id_t] of tag_t;
  owes: array [id_t] of boolean;
  owed_tag: array [id_t] of tag_t;
  owed_retx: array [id_t] of boolean;

function core_empty(c: core_t): boolean;
begin
  return forall k: core_slot_t do core[c].slot[k].phase = IDLE endforall;
end;

function class_of(shape: shape_t): class_t;
begin
  if shape = SHAPE_LARGE then
    return LARGE;
  endif;
  return SMALL;
end;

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

-- stage 1 candidate test
function candidate(s: slot_t): boolean;
begin
  if !(deferral[s].busy & deferral[s].ready) then
    return false;
  endif;
  return !entry[deferral[s].owner].passed;
end;

-- earlier deadline, ties to the lower slot
function before(a: slot_t; b: slot_t): boolean;
begin
  return deferral[a].deadline < deferral[b].deadline
       | (deferral[a].deadline = deferral[b].deadline & a < b);
end;

procedure clear_entry(i: id_t);
begin
  entry[i].state := FREE;
  undefine entry[i].slot;
  undefine entry[i].retx;
  undefine entry[i].passed;
  undefine entry[i].tag;
end;

procedure release_slot(s: slot_t; i: id_t);
begin
  assert deferral[s].busy & deferral[s].owner = i "deferral slot released by a non-owner";
  deferral[s].busy := false;
  deferral[s].ready := false;
  undefine deferral[s].owner;
  undefine deferral[s].deadline;
  undefine deferral[s].shape;
  undefine deferral[s].data;
end;

procedure clear_pick(var p: pick_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_half(var h: half_rec_t);
begin
  undefine h;
  h.valid := false;
end;

-- check a record against the attempt that owes it
procedure make_record(i: id_t; tag: tag_t);
begin
  assert owes[i] "record for an attempt that owes none";
  assert owed_tag[i] = tag "record for another attempt";
  assert owed_retx[i] = entry[i].retx "record has the wrong retransmission bit";
  owes[i] := false;
  undefine owed_tag[i];
  undefine owed_retx[i];
end;

-- expiry record holds only the id and the expired bit
procedure make_expiry_record(i: id_t; tag: tag_t);
begin
  assert owes[i] "record for an attempt that owes none";
  assert owed_tag[i] = tag "record for another attempt";
  owes[i] := false;
  undefine owed_tag[i];
  undefine owed_retx[i];
end;

-- ingress event
procedure do_ingress();
var s: slot_t;
    i: id_t;
begin
  switch ing_req
  case REQ_FIRST:
    i := req_id;
    if entry[i].state = FREE | entry[i].state = WAITING then
      s := lowest_free_slot();
      entry[i].retx := entry[i].state = WAITING;
      entry[i].state := ARRIVING;
      entry[i].slot := s;
      entry[i].passed := false;
      entry[i].tag := next_tag[i];
      next_tag[i] := (next_tag[i] + 1) % NTAG;
      deferral[s].busy := true;
      deferral[s].ready := false;
      deferral[s].owner := i;
      deferral[s].deadline := req_deadline;
      deferral[s].shape := req_shape;
      deferral[s].data.id := i;
      deferral[s].data.tag := entry[i].tag;
      ing_state := ING_OPEN;
      ing_id := i;
    endif;
    undefine req_id;
    undefine req_shape;
    undefine req_deadline;
  case REQ_LAST:
    i := ing_id;
    assert entry[i].state = ARRIVING "last word for an id that is not arriving";
    entry[i].state := DEFERRED;
    deferral[entry[i].slot].ready := true;
    assert !owes[i] "owed record lost";
    owes[i] := true;
    owed_tag[i] := entry[i].tag;
    owed_retx[i] := entry[i].retx;
    ing_state := ING_IDLE;
    undefine ing_id;
  case REQ_DROP:
    i := ing_id;
    assert entry[i].state = ARRIVING "framing drop for an id that is not arriving";
    release_slot(entry[i].slot, i);
    clear_entry(i);
    ing_state := ING_IDLE;
    undefine ing_id;
  endswitch;
  ing_req := REQ_NONE;
end;

-- decode done event
procedure do_done();
var c: core_t;
    k: core_slot_t;
    h: half_t;
    i: id_t;
begin
  c := done_req.core;
  k := done_req.core_slot;
  h := done_req.half;
  i := core[c].slot[k].half[h].id;
  assert entry[i].state = DECODING "decode done for an id that is not decoding";
  assert core[c].slot[k].half[h].data.id = i & core[c].slot[k].half[h].data.tag = entry[i].tag
    "core decoded another attempt";
  make_record(i, core[c].slot[k].half[h].data.tag);
  if core[c].slot[k].half[h].ack | entry[i].passed then
    clear_entry(i);
  else
    entry[i].state := WAITING;
    undefine entry[i].slot;
  endif;
  core[c].slot[k].half[h].reported := true;
  undefine core[c].slot[k].half[h].id;
  undefine core[c].slot[k].half[h].data;
  undefine core[c].slot[k].half[h].ack;
  if forall g: half_t do !core[c].slot[k].half[g].valid | core[c].slot[k].half[g].reported endforall then
    core[c].slot[k].phase := IDLE;
    for g: half_t do
      clear_half(core[c].slot[k].half[g]);
    endfor;
    if core_empty(c) then
      undefine core[c].cls;
    endif;
  endif;
  undefine done_req;
  done_req.valid := false;
end;

-- expiry scan event
procedure do_scan(i: id_t);
begin
  if entry[i].state = DEFERRED then
    make_expiry_record(i, entry[i].tag);
    release_slot(entry[i].slot, i);
    clear_entry(i);
  else
    clear_entry(i);
  endif;
end;

-- commit check of one picked codeblock
function still_deferred(i: id_t; s: slot_t): boolean;
begin
  return deferral[s].busy & deferral[s].ready & deferral[s].owner = i
       & !entry[i].passed;
end;

-- pick that holds a deferral slot
function holds(p: pick_t; s: slot_t): boolean;
begin
  return p.valid & (p.head_slot = s | (p.partner_valid & p.partner_slot = s));
end;

-- scan finds a deadline passed
function scan_has_work(i: id_t): boolean;
begin
  return (entry[i].state = DEFERRED | entry[i].state = WAITING) & entry[i].passed;
end;

startstate
begin
  for i: id_t do
    clear_entry(i);
    next_tag[i] := 0;
    owes[i] := false;
    undefine owed_tag[i];
    undefine owed_retx[i];
  endfor;
  for s: slot_t do
    deferral[s].busy := false;
    deferral[s].ready := false;
    undefine deferral[s].owner;
    undefine deferral[s].deadline;
    undefine deferral[s].shape;
    undefine deferral[s].data;
  endfor;
  for c: core_t do
    undefine core[c].cls;
    for k: core_slot_t do
      core[c].slot[k].phase := IDLE;
      for h: half_t do
        clear_half(core[c].slot[k].half[h]);
      endfor;
      load_req[c][k] := false;
    endfor;
  endfor;
  clear_pick(stage2);
  clear_pick(stage3);
  ing_state := ING_IDLE;
  undefine ing_id;
  ing_req := REQ_NONE;
  undefine req_id;
  undefine req_shape;
  undefine req_deadline;
  undefine done_req;
  done_req.valid := false;
end;

-- environment: ingress words that reach the table

ruleset i: id_t; shape: shape_t; d: deadline_t do
  rule "ingress first word"
    ing_state = ING_IDLE & ing_req = REQ_NONE
  ==>
  begin
    ing_req := REQ_FIRST;
    req_id := i;
    req_shape := shape;
    req_deadline := d;
  endrule;
endruleset;

rule "ingress last word"
  ing_state = ING_OPEN & ing_req = REQ_NONE
==>
begin
  ing_req := REQ_LAST;
end;

rule "ingress framing error"
  ing_state = ING_OPEN & ing_req = REQ_NONE
==>
begin
  ing_req := REQ_DROP;
end;

-- environment: time

ruleset i: id_t do
  rule "deadline passes"
    entry[i].state != FREE & !entry[i].passed
  ==>
  begin
    entry[i].passed := true;
  endrule;
endruleset;

-- environment: load engines, cores and collector

ruleset c: core_t; k: core_slot_t do
  rule "load engine sends the last beat"
    core[c].slot[k].phase = LOADING & !load_req[c][k]
  ==>
  begin
    load_req[c][k] := true;
  endrule;
endruleset;

ruleset c: core_t; k: core_slot_t; ack0: boolean; ack1: boolean do
  rule "core stops"
    core[c].slot[k].phase = RUNNING & (core[c].slot[k].half[1].valid | !ack1)
  ==>
  begin
    core[c].slot[k].phase := FINISHED;
    core[c].slot[k].half[0].ack := ack0;
    if core[c].slot[k].half[1].valid then
      core[c].slot[k].half[1].ack := ack1;
    endif;
  endrule;
endruleset;

ruleset c: core_t; k: core_slot_t; h: half_t do
  rule "collector finishes a codeblock"
    !done_req.valid & core[c].slot[k].phase = FINISHED
    & core[c].slot[k].half[h].valid & !core[c].slot[k].half[h].reported
    & (h = 0 | !core[c].slot[k].half[0].valid | core[c].slot[k].half[0].reported)
  ==>
  begin
    done_req.valid := true;
    done_req.core := c;
    done_req.core_slot := k;
    done_req.half := h;
  endrule;
endruleset;

-- one clock cycle of the arbiter, scanning one id
ruleset scan_id: id_t do
  rule "clock"
    true
  ==>
  var ev: event_t;
      written: slot_t;
      slot_written: boolean;
      commit: boolean;
      next_stage3: pick_t;
      next_stage2: pick_t;
      found: boolean;
      target_core: core_t;
      target_slot: core_slot_t;
      head_choice: slot_t;
      have_head: boolean;
      have_partner: boolean;
      partner_choice: slot_t;
  begin
    -- arbitrate the table port
    if done_req.valid then
      ev := EV_DONE;
    elsif ing_req != REQ_NONE & (ing_req != REQ_FIRST | free_slot_exists()) then
      ev := EV_INGRESS;
    elsif scan_has_work(scan_id) then
      ev := EV_SCAN;
    elsif stage3.valid then
      ev := EV_COMMIT;
    else
      ev := EV_NONE;
    endif;

    -- deferral slot that the event writes
    slot_written := false;
    if ev = EV_INGRESS then
      if ing_req = REQ_FIRST then
        if entry[req_id].state = FREE | entry[req_id].state = WAITING then
          slot_written := true;
          written := lowest_free_slot();
        endif;
      else
        slot_written := true;
        written := entry[ing_id].slot;
      endif;
    elsif ev = EV_SCAN & entry[scan_id].state = DEFERRED then
      slot_written := true;
      written := entry[scan_id].slot;
    endif;

    -- stage 3: commit with the port, hold without it
    commit := false;
    clear_pick(next_stage3);
    if stage3.valid then
      if ev = EV_COMMIT then
        commit := still_deferred(stage3.head, stage3.head_slot)
                  & (!stage3.partner_valid | still_deferred(stage3.partner, stage3.partner_slot));
      elsif !(slot_written & holds(stage3, written)) then
        next_stage3 := stage3;
      endif;
    endif;

    -- stage 2: core slot and class
    if stage2.valid & !(slot_written & holds(stage2, written)) then
      found := false;
      for c: core_t do
        for k: core_slot_t do
          if !found & !core_empty(c) & core[c].cls = class_of(stage2.shape)
             & core[c].slot[k].phase = IDLE then
            found := true;
            target_core := c;
            target_slot := k;
          endif;
        endfor;
      endfor;
      for c: core_t do
        if !found & core_empty(c) then
          found := true;
          target_core := c;
          target_slot := 0;
        endif;
      endfor;
      if found then
        next_stage3 := stage2;
        next_stage3.core := target_core;
        next_stage3.core_slot := target_slot;
      endif;
    endif;

    -- stage 1: earliest-deadline candidate and its partner
    clear_pick(next_stage2);
    if !stage2.valid & !stage3.valid then
      have_head := false;
      for s: slot_t do
        if candidate(s) & (!have_head | before(s, head_choice)) then
          have_head := true;
          head_choice := s;
        endif;
      endfor;
      if have_head then
        next_stage2.valid := true;
        next_stage2.head := deferral[head_choice].owner;
        next_stage2.head_slot := head_choice;
        next_stage2.head_tag := deferral[head_choice].data.tag;
        next_stage2.shape := deferral[head_choice].shape;
        next_stage2.partner_valid := false;
        if deferral[head_choice].shape != SHAPE_LARGE then
          have_partner := false;
          for s: slot_t do
            if s != head_choice & candidate(s) & deferral[s].shape = deferral[head_choice].shape
               & (!have_partner | before(s, partner_choice)) then
              have_partner := true;
              partner_choice := s;
            endif;
          endfor;
          if have_partner then
            next_stage2.partner_valid := true;
            next_stage2.partner := deferral[partner_choice].owner;
            next_stage2.partner_slot := partner_choice;
            next_stage2.partner_tag := deferral[partner_choice].data.tag;
          endif;
        endif;
        if slot_written & holds(next_stage2, written) then
          clear_pick(next_stage2);
        endif;
      endif;
    endif;

    -- table port event
    switch ev
    case EV_INGRESS:
      do_ingress();
    case EV_DONE:
      do_done();
    case EV_SCAN:
      do_scan(scan_id);
    else
    endswitch;

    -- commit
    if commit then
      assert entry[stage3.head].tag = stage3.head_tag "commit of another attempt than the one picked";
      assert !entry[stage3.head].passed "dispatch after the deadline passed";
      assert core[stage3.core].slot[stage3.core_slot].phase = IDLE "core slot taken twice";
      assert core_empty(stage3.core) | core[stage3.core].cls = class_of(stage3.shape) "core holds two classes";
      entry[stage3.head].state := DECODING;
      deferral[stage3.head_slot].ready := false;
      core[stage3.core].cls := class_of(stage3.shape);
      core[stage3.core].slot[stage3.core_slot].phase := LOADING;
      core[stage3.core].slot[stage3.core_slot].half[0].valid := true;
      core[stage3.core].slot[stage3.core_slot].half[0].id := stage3.head;
      core[stage3.core].slot[stage3.core_slot].half[0].slot := stage3.head_slot;
      core[stage3.core].slot[stage3.core_slot].half[0].reported := false;
      if stage3.partner_valid then
        assert entry[stage3.partner].tag = stage3.partner_tag "commit of another attempt than the one picked";
        assert !entry[stage3.partner].passed "dispatch after the deadline passed";
        assert deferral[stage3.partner_slot].shape = deferral[stage3.head_slot].shape "pair of two shapes";
        entry[stage3.partner].state := DECODING;
        deferral[stage3.partner_slot].ready := false;
        core[stage3.core].slot[stage3.core_slot].half[1].valid := true;
        core[stage3.core].slot[stage3.core_slot].half[1].id := stage3.partner;
        core[stage3.core].slot[stage3.core_slot].half[1].slot := stage3.partner_slot;
        core[stage3.core].slot[stage3.core_slot].half[1].reported := false;
      endif;
    endif;

    -- load done frees the deferral slots
    for c: core_t do
      for k: core_slot_t do
        if load_req[c][k] then
          for h: half_t do
            if core[c].slot[k].half[h].valid then
              core[c].slot[k].half[h].data := deferral[core[c].slot[k].half[h].slot].data;
              release_slot(core[c].slot[k].half[h].slot, core[c].slot[k].half[h].id);
              undefine core[c].slot[k].half[h].slot;
            endif;
          endfor;
          core[c].slot[k].phase := RUNNING;
          load_req[c][k] := false;
        endif;
      endfor;
    endfor;

    -- advance the pipeline
    stage3 := next_stage3;
    stage2 := next_stage2;
  endrule;
endruleset;

-- ownership
invariant "deferral slot owned by its entry"
  forall s: slot_t do
    deferral[s].busy ->
      ((entry[deferral[s].owner].state = ARRIVING | entry[deferral[s].owner].state = DEFERRED)
        & entry[deferral[s].owner].slot = s & deferral[s].ready = (entry[deferral[s].owner].state = DEFERRED))
      | (entry[deferral[s].owner].state = DECODING & !deferral[s].ready
        & exists c: core_t do exists k: core_slot_t do exists h: half_t do
            core[c].slot[k].phase = LOADING & core[c].slot[k].half[h].valid
            & core[c].slot[k].half[h].id = deferral[s].owner & core[c].slot[k].half[h].slot = s
          endexists endexists endexists)
  endforall;

invariant "entry holds its deferral slot"
  forall i: id_t do
    (entry[i].state = ARRIVING | entry[i].state = DEFERRED) ->
      deferral[entry[i].slot].busy & deferral[entry[i].slot].owner = i
  endforall;

invariant "decoding id in exactly one core slot half"
  forall i: id_t do
    (entry[i].state = DECODING) =
      (exists c: core_t do exists k: core_slot_t do exists h: half_t do
         core[c].slot[k].phase != IDLE & core[c].slot[k].half[h].valid
         & !core[c].slot[k].half[h].reported & core[c].slot[k].half[h].id = i
       endexists endexists endexists)
  endforall;

invariant "core slot halves hold distinct ids"
  forall c: core_t do forall k: core_slot_t do forall d: core_t do forall l: core_slot_t do
    forall h: half_t do forall g: half_t do
      (core[c].slot[k].phase != IDLE & core[d].slot[l].phase != IDLE
        & core[c].slot[k].half[h].valid & core[d].slot[l].half[g].valid
        & !core[c].slot[k].half[h].reported & !core[d].slot[l].half[g].reported
        & !(c = d & k = l & h = g))
      -> core[c].slot[k].half[h].id != core[d].slot[l].half[g].id
    endforall endforall
  endforall endforall endforall endforall;

invariant "an idle core slot has no halves"
  forall c: core_t do forall k: core_slot_t do
    (core[c].slot[k].phase = IDLE) -> forall h: half_t do !core[c].slot[k].half[h].valid endforall
  endforall endforall;

-- deadlock
liveness "pending work drains"
  forall i: id_t do entry[i].state = FREE endforall
  & ing_state = ING_IDLE & ing_req = REQ_NONE & !done_req.valid;
