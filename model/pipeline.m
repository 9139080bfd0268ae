-- Ackee-DIR pipeline model: one bank with one set, cycle by cycle

const
  HEADS: 2;
  LINES: 2;
  DEPTH: 2;
  HOLD_SLOTS: 2;
  QUEUE_SLOTS: 1;
  ROB_SLOTS: 2;
  -- host kinds offered: RdOwn, MemWr, BIConflict, and RdShared when 4
  HOST_KINDS: 3;
  DEVICE_WAITS: 2;
  AGE_MAX: 7;
  -- the device reads line 0 only, which the symmetry of the two lines allows
  DEVICE_LINES: 1;

  -- Deliberate faults, selected by the Makefile (0 is the design as planned):
  -- 1 a new recall is not compared with the bank queue, 2 no forwarding from
  -- the write register, 3 no port reservation, 4 no stage-1 bypass,
  -- 5 host replays before device reads, 6 the grant ignores pending writes,
  -- 7 a BIConflict is checked at stage 1 like a Req and can be held.
  -- 8 to 10 are the plan's rules before the fixes in this model: 8 an entry
  -- frees while an access caught on it is still on its way to stage 5, 9 the
  -- grant's write check leaves out the DRAM-side output register, 10 an entry
  -- that frees between the stage-4 decision and the unlinked hold at stage 5
  -- wakes nothing.
  FAULT: 0;

  -- 1: traffic may stop at any point, after which every state must drain
  -- (the DRAM side is then always ready); heads send no MemWr in this run
  DRAIN: 0;

  COMPLETE: 0;
  HELD_LINKED: 1;
  HELD_UNLINKED: 2;
  DEVICE_FREE: 3;

type
  head_t: 0..HEADS-1;
  line_t: 0..LINES-1;
  entry_t: 0..DEPTH-1;
  age_t: 0..AGE_MAX;
  outcome_t: COMPLETE..DEVICE_FREE;
  kind_t: enum {RD_OWN, RD_SHARED, MEM_WR, BI_CONFLICT, DEV_RD};

  row_t: record
    valid: boolean;
    line: line_t;
    head: head_t;
  end;

  access_t: record
    valid: boolean;
    kind: kind_t;
    head: head_t;
    line: line_t;
    age: age_t;
    replay: boolean;
    caught: boolean;
    chead: head_t;
    centry: entry_t;
    snap: row_t;
    outcome: outcome_t;
    ohead: head_t;
    oentry: entry_t;
    alloc: boolean;
    freed: boolean;
  end;

  held_t: record
    valid: boolean;
    kind: kind_t;
    head: head_t;
    line: line_t;
    age: age_t;
    linked: boolean;
    ohead: head_t;
    oentry: entry_t;
    wake: boolean;
  end;

  recall_t: record
    busy: boolean;
    line: line_t;
    done: boolean;
  end;

  newrec_t: record
    valid: boolean;
    line: line_t;
    head: head_t;
    entry: entry_t;
  end;

  -- what the owning head does with a BISnp
  answer_t: enum {ANS_NONE, ANS_CONFLICT, ANS_CONFLICT_SENT, ANS_READY};

  device_phase_t: enum {DEV_IDLE, DEV_PIPE, DEV_LINKED, DEV_UNLINKED, DEV_WRITE_WAIT, DEV_GRANT};

  device_t: record
    phase: device_phase_t;
    line: line_t;
    ohead: head_t;
    oentry: entry_t;
    wake: boolean;
    waits: 0..DEVICE_WAITS+1;
    owned_before: array[head_t] of boolean;
  end;

var
  -- host path
  s0: access_t;
  s1: access_t;
  -- device path
  d0: access_t;
  d1: access_t;
  -- bank
  queue: array[0..QUEUE_SLOTS-1] of access_t;
  b3: access_t;
  b4: access_t;
  b5: access_t;
  row: row_t;
  wreg_valid: boolean;
  wreg: row_t;
  newrec: newrec_t;
  -- hub
  recall: array[head_t] of array[entry_t] of recall_t;
  hold: array[0..HOLD_SLOTS-1] of held_t;
  device: device_t;
  done_count: 0..ROB_SLOTS;
  done: array[0..ROB_SLOTS-1] of access_t;
  dram: access_t;
  admitted: 0..HOLD_SLOTS;
  draining: boolean;

  -- heads, as seen by the checks
  believes: array[head_t] of array[line_t] of boolean;
  answer: array[head_t] of array[entry_t] of answer_t;

-- helpers

function is_req(k: kind_t): boolean;
begin
  return k = RD_OWN | k = RD_SHARED;
end;

-- a new Req-class header is the youngest, so every other one ages by one
procedure bump(var a: access_t);
begin
  if a.valid then
    if is_req(a.kind) & a.age < AGE_MAX then
      a.age := a.age + 1;
    endif;
  endif;
end;

procedure empty(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

procedure empty_held(var x: held_t);
begin
  undefine x;
  x.valid := false;
end;

function free_entries(g: head_t): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: entry_t do
    if !recall[g][e].busy then
      n := n + 1;
    endif;
  end;
  return n;
end;

function first_free(g: head_t): entry_t;
begin
  for e: entry_t do
    if !recall[g][e].busy then
      return e;
    endif;
  end;
  error "no free recall entry";
  return 0;
end;

function host_linked(g: head_t; e: entry_t): boolean;
begin
  return exists i: 0..HOLD_SLOTS-1 do
    hold[i].valid & hold[i].linked & hold[i].ohead = g & hold[i].oentry = e end;
end;

function caught_by(a: access_t; g: head_t; e: entry_t): boolean;
begin
  if a.valid then
    if a.caught then
      return a.chead = g & a.centry = e;
    endif;
  endif;
  return false;
end;

-- accesses caught on an entry count as held on it until they reach stage 5,
-- both for its replays and for freeing it
function caught_on(g: head_t; e: entry_t): boolean;
begin
  return FAULT != 8
       & (caught_by(s1, g, e) | caught_by(d1, g, e) | caught_by(b3, g, e) | caught_by(b4, g, e)
          | caught_by(b5, g, e)
          | (exists i: 0..QUEUE_SLOTS-1 do caught_by(queue[i], g, e) end));
end;

function device_linked(g: head_t; e: entry_t): boolean;
begin
  return device.phase = DEV_LINKED & device.ohead = g & device.oentry = e;
end;

function req_of(a: access_t; g: head_t; l: line_t; any: boolean; k: kind_t): boolean;
begin
  if a.valid then
    return is_req(a.kind) & a.head = g & a.line = l & (any | a.kind != k);
  endif;
  return false;
end;

-- a Req-class header of head g to line l anywhere in the slice (of a kind other than k)
function req_in_slice(g: head_t; l: line_t; any: boolean; k: kind_t): boolean;
var found: boolean;
begin
  found := req_of(s0, g, l, any, k) | req_of(s1, g, l, any, k) | req_of(b3, g, l, any, k)
         | req_of(b4, g, l, any, k) | req_of(b5, g, l, any, k) | req_of(dram, g, l, any, k);
  for i: 0..QUEUE_SLOTS-1 do
    found := found | req_of(queue[i], g, l, any, k);
  end;
  for i: 0..ROB_SLOTS-1 do
    if i < done_count then
      found := found | req_of(done[i], g, l, any, k);
    endif;
  end;
  for i: 0..HOLD_SLOTS-1 do
    if hold[i].valid then
      found := found | (hold[i].head = g & hold[i].line = l & (any | hold[i].kind != k));
    endif;
  end;
  return found;
end;

function is_write(a: access_t; l: line_t): boolean;
begin
  if a.valid then
    return a.kind = MEM_WR & a.line = l;
  endif;
  return false;
end;

-- a MemWr that has not left on the DRAM side
function write_in_slice(l: line_t; with_output: boolean): boolean;
var found: boolean;
begin
  found := is_write(s0, l) | is_write(s1, l) | is_write(b3, l) | is_write(b4, l) | is_write(b5, l);
  for i: 0..QUEUE_SLOTS-1 do
    found := found | is_write(queue[i], l);
  end;
  for i: 0..ROB_SLOTS-1 do
    if i < done_count then
      found := found | is_write(done[i], l);
    endif;
  end;
  if with_output then
    found := found | is_write(dram, l);
  endif;
  return found;
end;

function write_past_port(l: line_t): boolean;
var found: boolean;
begin
  found := is_write(s1, l) | is_write(b3, l) | is_write(b4, l) | is_write(b5, l) | is_write(dram, l);
  for i: 0..QUEUE_SLOTS-1 do
    found := found | is_write(queue[i], l);
  end;
  for i: 0..ROB_SLOTS-1 do
    if i < done_count then
      found := found | is_write(done[i], l);
    endif;
  end;
  return found;
end;

function resolving(g: head_t; l: line_t): boolean;
begin
  return exists e: entry_t do
    recall[g][e].busy & !recall[g][e].done & recall[g][e].line = l & answer[g][e] != ANS_NONE end;
end;

function rob_used(): 0..ROB_SLOTS+QUEUE_SLOTS+4;
var n: 0..ROB_SLOTS+QUEUE_SLOTS+4;
begin
  n := done_count;
  if s1.valid then n := n + 1; endif;
  for i: 0..QUEUE_SLOTS-1 do
    if queue[i].valid then
      if queue[i].kind != DEV_RD then n := n + 1; endif;
    endif;
  end;
  if b3.valid then if b3.kind != DEV_RD then n := n + 1; endif; endif;
  if b4.valid then if b4.kind != DEV_RD then n := n + 1; endif; endif;
  if b5.valid then if b5.kind != DEV_RD then n := n + 1; endif; endif;
  return n;
end;

function quiescent(): boolean;
begin
  return !s0.valid & !s1.valid & !d0.valid & !d1.valid & !b3.valid & !b4.valid & !b5.valid
       & !dram.valid & done_count = 0 & !newrec.valid & device.phase = DEV_IDLE
       & (forall i: 0..QUEUE_SLOTS-1 do !queue[i].valid end)
       & (forall i: 0..HOLD_SLOTS-1 do !hold[i].valid end)
       & (forall g: head_t do forall e: entry_t do !recall[g][e].busy end end);
end;

-- the table entry written in this cycle is seen by stage 1 only through the bypass
function written_now(h: head_t; e: entry_t): boolean;
begin
  if newrec.valid then
    return newrec.head = h & newrec.entry = e;
  endif;
  return false;
end;

procedure mark_caught(var a: access_t);
begin
  if a.valid then
    if (is_req(a.kind) | a.kind = DEV_RD) & a.line = newrec.line & !a.caught then
      a.caught := true;
      a.chead := newrec.head;
      a.centry := newrec.entry;
    endif;
  endif;
end;

procedure hold_host(a: access_t; linked: boolean; g: head_t; e: entry_t; wake: boolean);
var placed: boolean;
begin
  placed := false;
  for i: 0..HOLD_SLOTS-1 do
    if !placed & !hold[i].valid then
      placed := true;
      hold[i].valid := true;
      hold[i].kind := a.kind;
      hold[i].head := a.head;
      hold[i].line := a.line;
      if is_req(a.kind) then
        hold[i].age := a.age;
      else
        hold[i].age := 1;
      endif;
      hold[i].linked := linked;
      hold[i].wake := wake;
      if linked then
        hold[i].ohead := g;
        hold[i].oentry := e;
      endif;
    endif;
  end;
  if !placed then
    error "hold queue overflow";
  endif;
end;

procedure hold_device(linked: boolean; g: head_t; e: entry_t; wake: boolean);
begin
  undefine device.ohead;
  undefine device.oentry;
  device.wake := wake;
  if linked then
    device.phase := DEV_LINKED;
    device.ohead := g;
    device.oentry := e;
  else
    device.phase := DEV_UNLINKED;
  endif;
end;

-- an older unlinked header to the same line
function unlinked_ahead(l: line_t; x: age_t; is_new: boolean): boolean;
begin
  return exists i: 0..HOLD_SLOTS-1 do
    hold[i].valid & !hold[i].linked & hold[i].line = l & (is_new | hold[i].age > x) end;
end;

-- headers held behind an unlinked one follow it once it has been looked up
procedure wake_line(l: line_t);
begin
  for i: 0..HOLD_SLOTS-1 do
    if hold[i].valid & !hold[i].linked & hold[i].line = l then
      hold[i].wake := true;
    endif;
  end;
end;

-- stage 4: compare, victim, new row
procedure stage4(var a: access_t; var wrote: boolean; var new_row: row_t; var rec: newrec_t);
var r: row_t; g: head_t; need: 0..2;
begin
  wrote := false;
  undefine new_row;
  undefine rec;
  rec.valid := false;
  a.alloc := false;
  if a.caught then
    a.outcome := HELD_LINKED;
    a.ohead := a.chead;
    a.oentry := a.centry;
    return;
  endif;
  if wreg_valid & FAULT != 2 then
    r := wreg;
  else
    r := a.snap;
  endif;
  new_row := r;
  a.outcome := COMPLETE;
  need := (a.kind = DEV_RD) ? 2 : 1;

  if r.valid & r.line = a.line then
    g := r.head;
    if a.kind != DEV_RD & g = a.head then
      if a.kind = RD_OWN then
        a.alloc := true;
      elsif a.kind = RD_SHARED | a.kind = MEM_WR then
        undefine new_row;
        new_row.valid := false;
        wrote := true;
      endif;
    elsif is_req(a.kind) | a.kind = DEV_RD then
      if free_entries(g) >= need then
        rec.valid := true;
        rec.line := a.line;
        rec.head := g;
        rec.entry := first_free(g);
        undefine new_row;
        new_row.valid := false;
        wrote := true;
        a.outcome := HELD_LINKED;
        a.ohead := g;
        a.oentry := rec.entry;
      else
        a.outcome := HELD_UNLINKED;
      endif;
    endif;
  elsif a.kind = RD_OWN then
    if r.valid then
      g := r.head;
      if free_entries(g) >= 1 then
        rec.valid := true;
        rec.line := r.line;
        rec.head := g;
        rec.entry := first_free(g);
      else
        a.outcome := HELD_UNLINKED;
      endif;
    endif;
    if a.outcome = COMPLETE then
      new_row.valid := true;
      new_row.line := a.line;
      new_row.head := a.head;
      wrote := true;
      a.alloc := true;
    endif;
  elsif a.kind = DEV_RD then
    a.outcome := DEVICE_FREE;
  endif;
end;

-- one access through stage 1 of the host path; false when it must stay
procedure host_stage1(var a: access_t; skip: boolean; sg: head_t; se: entry_t;
                      var moved: boolean; var held: boolean);
var hit: boolean; g: head_t; e: entry_t;
begin
  moved := false;
  held := false;
  hit := false;
  if is_req(a.kind) | (FAULT = 7 & a.kind = BI_CONFLICT) then
    for h: head_t do
      for x: entry_t do
        if !hit & recall[h][x].busy & recall[h][x].line = a.line & !(skip & h = sg & x = se)
           & !written_now(h, x) then
          hit := true;
          g := h;
          e := x;
        endif;
      end;
    end;
    if !hit & newrec.valid & FAULT != 4 then
      if newrec.line = a.line then
        hit := true;
        g := newrec.head;
        e := newrec.entry;
      endif;
    endif;
    if hit then
      held := true;
      hold_host(a, true, g, e, false);
      return;
    endif;
    if unlinked_ahead(a.line, a.age, !a.replay) then
      held := true;
      hold_host(a, false, 0, 0, false);
      return;
    endif;
  endif;
  if !s1.valid & rob_used() < ROB_SLOTS then
    s1 := a;
    moved := true;
  endif;
end;

procedure device_stage1(var a: access_t; skip: boolean; sg: head_t; se: entry_t;
                        var moved: boolean; var held: boolean);
var hit: boolean; g: head_t; e: entry_t;
begin
  moved := false;
  held := false;
  hit := false;
  for h: head_t do
    for x: entry_t do
      if !hit & recall[h][x].busy & recall[h][x].line = a.line & !(skip & h = sg & x = se)
         & !written_now(h, x) then
        hit := true;
        g := h;
        e := x;
      endif;
    end;
  end;
  if !hit & newrec.valid & FAULT != 4 then
    if newrec.line = a.line then
      hit := true;
      g := newrec.head;
      e := newrec.entry;
    endif;
  endif;
  if hit then
    held := true;
    hold_device(true, g, e, false);
    return;
  endif;
  if !d1.valid then
    d1 := a;
    device.phase := DEV_PIPE;
    moved := true;
  endif;
end;

procedure enqueue(var a: access_t);
var placed: boolean;
begin
  placed := false;
  for i: 0..QUEUE_SLOTS-1 do
    if !placed & !queue[i].valid then
      queue[i] := a;
      placed := true;
    endif;
  end;
  if placed then
    empty(a);
  endif;
end;

function queue_space(): 0..QUEUE_SLOTS;
var n: 0..QUEUE_SLOTS;
begin
  n := 0;
  for i: 0..QUEUE_SLOTS-1 do
    if !queue[i].valid then n := n + 1; endif;
  end;
  return n;
end;

-- a header leaves on the DRAM side
procedure dram_takes(a: access_t);
begin
  if is_req(a.kind) then
    if s0.valid then
      if is_req(s0.kind) & s0.line = a.line & s0.age > a.age then
        error "Req-class header left ahead of an older one to its line";
      endif;
    endif;
    if exists i: 0..HOLD_SLOTS-1 do
         hold[i].valid & hold[i].line = a.line & hold[i].age > a.age end then
      error "Req-class header left ahead of an older one to its line";
    endif;
    if a.kind = RD_OWN & a.alloc then
      believes[a.head][a.line] := true;
    endif;
  elsif a.kind = BI_CONFLICT then
    if s1.valid | b3.valid | b4.valid | b5.valid
       | (exists i: 0..QUEUE_SLOTS-1 do queue[i].valid end) | done_count > 0 then
      -- the Ack returns now, so every earlier completion for the line must be out
      for i: 0..QUEUE_SLOTS-1 do
        if queue[i].valid then
          if is_req(queue[i].kind) & queue[i].head = a.head & queue[i].line = a.line & !queue[i].caught then
            error "BIConflict left ahead of an earlier Req of its head and line";
          endif;
        endif;
      end;
      if b3.valid then if is_req(b3.kind) & b3.head = a.head & b3.line = a.line & !b3.caught then
        error "BIConflict left ahead of an earlier Req of its head and line"; endif; endif;
      if b4.valid then if is_req(b4.kind) & b4.head = a.head & b4.line = a.line & !b4.caught then
        error "BIConflict left ahead of an earlier Req of its head and line"; endif; endif;
      if b5.valid then if is_req(b5.kind) & b5.head = a.head & b5.line = a.line & b5.outcome = COMPLETE then
        error "BIConflict left ahead of an earlier Req of its head and line"; endif; endif;
      for i: 0..ROB_SLOTS-1 do
        if i < done_count then
          if is_req(done[i].kind) & done[i].head = a.head & done[i].line = a.line then
            error "BIConflict left ahead of an earlier Req of its head and line";
          endif;
        endif;
      end;
    endif;
    for e: entry_t do
      if recall[a.head][e].busy & recall[a.head][e].line = a.line & answer[a.head][e] = ANS_CONFLICT_SENT then
        answer[a.head][e] := ANS_READY;
      endif;
    end;
  endif;
end;

procedure push_done(a: access_t);
begin
  if done_count = ROB_SLOTS then
    error "reorder buffer overflow";
  endif;
  done[done_count] := a;
  undefine done[done_count].replay;
  undefine done[done_count].caught;
  undefine done[done_count].chead;
  undefine done[done_count].centry;
  undefine done[done_count].outcome;
  undefine done[done_count].ohead;
  undefine done[done_count].oentry;
  undefine done[done_count].snap;
  if !is_req(a.kind) then
    undefine done[done_count].age;
    undefine done[done_count].alloc;
  endif;
  done_count := done_count + 1;
end;

procedure grant();
begin
  for g: head_t do
    if device.owned_before[g] then
      error "device read granted while a head still owns the line";
    endif;
  end;
  undefine device;
  device.phase := DEV_IDLE;
end;

-- host choice: 0 none, else kind, head and line
function host_kind(c: 0..HOST_KINDS*HEADS*LINES): kind_t;
begin
  switch (c - 1) / (HEADS * LINES)
  case 0: return RD_OWN;
  case 1: return MEM_WR;
  case 2: return BI_CONFLICT;
  else return RD_SHARED;
  endswitch;
end;

function host_offer_ok(c: 0..HOST_KINDS*HEADS*LINES): boolean;
var k: kind_t; h: head_t; l: line_t;
begin
  if c = 0 then
    return true;
  endif;
  k := host_kind(c);
  if draining & k != BI_CONFLICT then
    return false;
  endif;
  h := ((c - 1) / LINES) % HEADS;
  l := (c - 1) % LINES;
  switch k
  case RD_OWN, RD_SHARED:
    return admitted < HOLD_SLOTS & !believes[h][l] & !resolving(h, l)
         & !req_in_slice(h, l, true, k);
  case MEM_WR:
    return DRAIN = 0 & believes[h][l] & !req_in_slice(h, l, true, k);
  else
    return exists e: entry_t do
      recall[h][e].busy & recall[h][e].line = l & answer[h][e] = ANS_CONFLICT end;
  endswitch;
end;

function response_ok(r: 0..HEADS*DEPTH): boolean;
var g: head_t; e: entry_t;
begin
  if r = 0 then
    return true;
  endif;
  g := (r - 1) / DEPTH;
  e := (r - 1) % DEPTH;
  if !recall[g][e].busy then
    return false;
  endif;
  return !recall[g][e].done & answer[g][e] = ANS_READY
       & !write_in_slice(recall[g][e].line, true);
end;

-- canonical form: ages dense from 1, hold queue oldest first
procedure mark_age(a: access_t; var used: array[age_t] of boolean);
begin
  if a.valid then
    if is_req(a.kind) then
      used[a.age] := true;
    endif;
  endif;
end;

procedure rank_age(var a: access_t; rank: array[age_t] of age_t);
begin
  if a.valid then
    if is_req(a.kind) then
      a.age := rank[a.age];
    endif;
  endif;
end;

procedure canonical();
var used: array[age_t] of boolean; rank: array[age_t] of age_t; n: age_t; x: held_t;
begin
  for v: age_t do
    used[v] := false;
  end;
  mark_age(s0, used);
  mark_age(s1, used);
  mark_age(b3, used);
  mark_age(b4, used);
  mark_age(b5, used);
  mark_age(dram, used);
  for i: 0..QUEUE_SLOTS-1 do
    mark_age(queue[i], used);
  end;
  for i: 0..ROB_SLOTS-1 do
    mark_age(done[i], used);
  end;
  for i: 0..HOLD_SLOTS-1 do
    if hold[i].valid then
      used[hold[i].age] := true;
    endif;
  end;
  n := 0;
  for v: age_t do
    if used[v] then
      n := n + 1;
    endif;
    rank[v] := n;
  end;
  rank_age(s0, rank);
  rank_age(s1, rank);
  rank_age(b3, rank);
  rank_age(b4, rank);
  rank_age(b5, rank);
  rank_age(dram, rank);
  for i: 0..QUEUE_SLOTS-1 do
    rank_age(queue[i], rank);
  end;
  for i: 0..ROB_SLOTS-1 do
    rank_age(done[i], rank);
  end;
  for i: 0..HOLD_SLOTS-1 do
    if hold[i].valid then
      hold[i].age := rank[hold[i].age];
    endif;
  end;
  if HOLD_SLOTS = 2 then
    if (!hold[0].valid & hold[1].valid) | (hold[0].valid & hold[1].valid & hold[0].age < hold[1].age) then
      x := hold[0];
      hold[0] := hold[1];
      hold[1] := x;
    endif;
  endif;
end;

-- one clock
procedure step(hc: 0..HOST_KINDS*HEADS*LINES; dc: 0..DEVICE_LINES; ready: boolean; rc: 0..HEADS*DEPTH);
var a: access_t; block: boolean; wrote: boolean; new_row: row_t; rec: newrec_t;
    moved: boolean; held: boolean; best: 0..HOLD_SLOTS; g: head_t; e: entry_t;
    old_wreg_valid: boolean; old_wreg: row_t; l: line_t; k: kind_t; h: head_t;
begin
  -- DRAM side
  if dram.valid & ready then
    dram_takes(dram);
    empty(dram);
  endif;
  if !dram.valid & done_count > 0 then
    dram := done[0];
    for i: 0..ROB_SLOTS-1 do
      if i + 1 < done_count then
        done[i] := done[i+1];
      endif;
    end;
    done_count := done_count - 1;
    empty(done[done_count]);
  endif;

  -- grant register
  -- only a write that transferred in the last cycle may still be inside
  if device.phase = DEV_GRANT then
    if write_past_port(device.line) then
      error "device read granted ahead of a pending write";
    endif;
    grant();
  endif;

  -- recall table write and catching
  if newrec.valid then
    recall[newrec.head][newrec.entry].busy := true;
    recall[newrec.head][newrec.entry].line := newrec.line;
    recall[newrec.head][newrec.entry].done := false;
    answer[newrec.head][newrec.entry] :=
      req_in_slice(newrec.head, newrec.line, true, RD_OWN) ? ANS_CONFLICT : ANS_READY;
    mark_caught(s1);
    mark_caught(d1);
    if FAULT != 1 then
      for i: 0..QUEUE_SLOTS-1 do
        mark_caught(queue[i]);
      end;
    endif;
    mark_caught(b4);
  endif;

  -- stage 5
  if b5.valid then
    switch b5.outcome
    case COMPLETE:
      if is_req(b5.kind) then
        admitted := admitted - 1;
        if b5.replay then
          wake_line(b5.line);
        endif;
      endif;
      push_done(b5);
    case HELD_LINKED:
      if b5.kind = DEV_RD then
        hold_device(true, b5.ohead, b5.oentry, false);
      else
        hold_host(b5, true, b5.ohead, b5.oentry, false);
        if b5.replay then
          wake_line(b5.line);
        endif;
      endif;
    case HELD_UNLINKED:
      if b5.kind = DEV_RD then
        hold_device(false, 0, 0, b5.freed);
      else
        hold_host(b5, false, 0, 0, b5.freed);
      endif;
    case DEVICE_FREE:
      if write_in_slice(b5.line, FAULT != 9) & FAULT != 6 then
        device.phase := DEV_WRITE_WAIT;
      else
        device.phase := DEV_GRANT;
      endif;
    endswitch;
    empty(b5);
  endif;
  if device.phase = DEV_WRITE_WAIT & !write_in_slice(device.line, FAULT != 9) then
    device.phase := DEV_GRANT;
  endif;

  -- stage 4, with the write of the previous access
  old_wreg_valid := wreg_valid;
  old_wreg := wreg;
  block := b4.valid & b4.kind != BI_CONFLICT & FAULT != 3;
  undefine rec;
  rec.valid := false;
  wrote := false;
  if b4.valid then
    a := b4;
    stage4(a, wrote, new_row, rec);
    undefine a.snap;
    a.freed := false;
    if wrote then
      wreg_valid := true;
      wreg := new_row;
    endif;
    b5 := a;
    empty(b4);
  endif;
  if !wrote then
    wreg_valid := false;
    undefine wreg;
  endif;

  -- stage 3 reads the macro before this cycle's write lands
  if b3.valid then
    b4 := b3;
    b4.snap := row;
    empty(b3);
  endif;
  if old_wreg_valid then
    row := old_wreg;
  endif;

  -- stage 2: device ahead of host, then issue
  if d1.valid & queue_space() > 0 then
    enqueue(d1);
  endif;
  if s1.valid & queue_space() > 0 then
    enqueue(s1);
  endif;
  if queue[0].valid & !block then
    b3 := queue[0];
    for i: 0..QUEUE_SLOTS-1 do
      if i + 1 < QUEUE_SLOTS then
        queue[i] := queue[i+1];
      endif;
    end;
    empty(queue[QUEUE_SLOTS-1]);
  endif;

  -- stage 1, device path: a replay goes ahead of a new read
  if device.phase = DEV_LINKED then
    if recall[device.ohead][device.oentry].done & !caught_on(device.ohead, device.oentry)
       & (FAULT != 5 | !host_linked(device.ohead, device.oentry)) then
      empty(a);
      a.valid := true;
      a.kind := DEV_RD;
      a.line := device.line;
      a.replay := true;
      a.caught := false;
      device_stage1(a, true, device.ohead, device.oentry, moved, held);
    endif;
  elsif device.phase = DEV_UNLINKED & device.wake then
    empty(a);
    a.valid := true;
    a.kind := DEV_RD;
    a.line := device.line;
    a.replay := true;
    a.caught := false;
    device_stage1(a, false, 0, 0, moved, held);
  elsif d0.valid then
    device_stage1(d0, false, 0, 0, moved, held);
    if moved | held then
      empty(d0);
    endif;
  endif;

  -- stage 1, host path: the oldest ready replay goes ahead of the port
  best := 0;
  for i: 0..HOLD_SLOTS-1 do
    if hold[i].valid then
      if (hold[i].linked
          & recall[hold[i].ohead][hold[i].oentry].done & !caught_on(hold[i].ohead, hold[i].oentry)
          & (FAULT = 5 | !device_linked(hold[i].ohead, hold[i].oentry)))
         | (!hold[i].linked & hold[i].wake & !unlinked_ahead(hold[i].line, hold[i].age, false)) then
        if best = 0 then
          best := i + 1;
        elsif hold[i].age > hold[best-1].age then
          best := i + 1;
        endif;
      endif;
    endif;
  end;
  if best > 0 then
    empty(a);
    a.valid := true;
    a.kind := hold[best-1].kind;
    a.head := hold[best-1].head;
    a.line := hold[best-1].line;
    a.age := hold[best-1].age;
    a.replay := true;
    a.caught := false;
    if hold[best-1].linked then
      g := hold[best-1].ohead;
      e := hold[best-1].oentry;
      empty_held(hold[best-1]);
      host_stage1(a, true, g, e, moved, held);
      if !(moved | held) then
        hold_host(a, true, g, e, false);
      endif;
    else
      empty_held(hold[best-1]);
      host_stage1(a, false, 0, 0, moved, held);
      if !(moved | held) then
        hold_host(a, false, 0, 0, false);
        for i: 0..HOLD_SLOTS-1 do
          if hold[i].valid & hold[i].age = a.age then
            hold[i].wake := true;
          endif;
        end;
      endif;
    endif;
  elsif s0.valid then
    host_stage1(s0, false, 0, 0, moved, held);
    if moved | held then
      empty(s0);
    endif;
  endif;
  undefine newrec;
  newrec := rec;
  if !newrec.valid then
    undefine newrec;
    newrec.valid := false;
  endif;

  -- ports
  if hc > 0 & !s0.valid then
    k := host_kind(hc);
    h := ((hc - 1) / LINES) % HEADS;
    l := (hc - 1) % LINES;
    s0.valid := true;
    s0.kind := k;
    s0.head := h;
    s0.line := l;
    s0.replay := false;
    s0.caught := false;
    if is_req(k) then
      bump(s1);
      bump(b3);
      bump(b4);
      bump(b5);
      bump(dram);
      for i: 0..QUEUE_SLOTS-1 do
        bump(queue[i]);
      end;
      for i: 0..ROB_SLOTS-1 do
        bump(done[i]);
      end;
      for i: 0..HOLD_SLOTS-1 do
        if hold[i].valid & hold[i].age < AGE_MAX then
          hold[i].age := hold[i].age + 1;
        endif;
      end;
      s0.age := 1;
      admitted := admitted + 1;
    elsif k = MEM_WR then
      believes[h][l] := false;
      if device.phase != DEV_IDLE then
        if device.line = l then
          device.owned_before[h] := false;
        endif;
      endif;
    else
      for x: entry_t do
        if recall[h][x].busy & recall[h][x].line = l & answer[h][x] = ANS_CONFLICT then
          answer[h][x] := ANS_CONFLICT_SENT;
        endif;
      end;
    endif;
  endif;
  if dc > 0 & device.phase = DEV_IDLE & !d0.valid & !draining then
    d0.valid := true;
    d0.kind := DEV_RD;
    d0.line := dc - 1;
    d0.replay := false;
    d0.caught := false;
    device.phase := DEV_PIPE;
    device.line := dc - 1;
    device.waits := 0;
    for x: head_t do
      device.owned_before[x] := believes[x][dc - 1];
    end;
  endif;

  -- responses
  if rc > 0 then
    g := (rc - 1) / DEPTH;
    e := (rc - 1) % DEPTH;
    recall[g][e].done := true;
    answer[g][e] := ANS_NONE;
    believes[g][recall[g][e].line] := false;
    if device.phase != DEV_IDLE then
      device.owned_before[g] := device.owned_before[g] & device.line != recall[g][e].line;
      if device_linked(g, e) & device.waits <= DEVICE_WAITS then
        device.waits := device.waits + 1;
      endif;
    endif;
  endif;

  -- entries free once nothing is held on them
  for x: head_t do
    for y: entry_t do
      if recall[x][y].busy & recall[x][y].done & !host_linked(x, y) & !device_linked(x, y)
         & !caught_on(x, y) then
        undefine recall[x][y];
        recall[x][y].busy := false;
        undefine answer[x][y];
        for i: 0..HOLD_SLOTS-1 do
          if hold[i].valid & !hold[i].linked then
            hold[i].wake := true;
          endif;
        end;
        if device.phase = DEV_UNLINKED then
          device.wake := true;
        endif;
        -- an unlinked decision already made at stage 4 must see this free too
        if b5.valid & FAULT != 10 then
          if b5.outcome = HELD_UNLINKED then
            b5.freed := true;
          endif;
        endif;
      endif;
    end;
  end;
end;

ruleset hc: 0..HOST_KINDS*HEADS*LINES; dc: 0..DEVICE_LINES; ready: boolean; rc: 0..HEADS*DEPTH do
  rule "clock"
    host_offer_ok(hc) & response_ok(rc)
    & (dc = 0 | (!draining & (device.phase = DEV_IDLE | device.phase = DEV_GRANT)))
    & (dram.valid | !ready) & (!draining | !dram.valid | ready)
  ==>
  begin
    step(hc, dc, ready, rc);
    canonical();
  end;
endruleset;

rule "traffic stops"
  DRAIN = 1 & !draining
==>
begin
  draining := true;
end;

-- traffic may start again, so a drained state is not a deadlock
rule "drained"
  draining & quiescent()
==>
begin
  draining := false;
end;

startstate "reset"
begin
  empty(s0);
  empty(s1);
  empty(d0);
  empty(d1);
  for i: 0..QUEUE_SLOTS-1 do
    empty(queue[i]);
  end;
  empty(b3);
  empty(b4);
  empty(b5);
  undefine row;
  row.valid := false;
  wreg_valid := false;
  undefine wreg;
  undefine newrec;
  newrec.valid := false;
  undefine recall;
  undefine answer;
  for g: head_t do
    for e: entry_t do
      recall[g][e].busy := false;
    end;
    for l: line_t do
      believes[g][l] := false;
    end;
  end;
  for i: 0..HOLD_SLOTS-1 do
    empty_held(hold[i]);
  end;
  undefine device;
  device.phase := DEV_IDLE;
  done_count := 0;
  for i: 0..ROB_SLOTS-1 do
    empty(done[i]);
  end;
  empty(dram);
  admitted := 0;
  draining := false;
end;

-- properties

invariant "one owner a line"
  forall l: line_t do
    forall g: head_t do
      forall h: head_t do
        (g != h) -> !(believes[g][l] & believes[h][l])
      end
    end
  end;

invariant "owner known to the tracker or under recall"
  forall h: head_t do
    forall l: line_t do
      believes[h][l] ->
        ((row.valid & row.line = l & row.head = h)
         | (exists e: entry_t do recall[h][e].busy & recall[h][e].line = l & !recall[h][e].done end))
    end
  end;

invariant "recalled line not in the tracker"
  forall h: head_t do
    forall e: entry_t do
      (recall[h][e].busy & !recall[h][e].done) -> !(row.valid & row.line = recall[h][e].line)
    end
  end;

invariant "device read waits for at most two recalls"
  device.phase = DEV_IDLE | device.waits <= DEVICE_WAITS;
