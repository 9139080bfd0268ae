-- Ackee-DIR message model: heads, slice, device agent and DRAM as atomic steps

const
  HEADS: 2;
  LINES: 2;
  WAYS: 1;
  DEPTH: 1;
  HOLD_SLOTS: 2;
  CREDITS: 1;
  RWD_SLOTS: 2;
  OUT_SLOTS: 2;
  S2M_SLOTS: 3;
  RSP_SLOTS: 2;
  DEVICE_WAITS: 2;

  -- Deliberate faults, selected by the Makefile (0 is the design as specified):
  -- 1 any BIRsp completes a recall, 2 host replays before device reads,
  -- 3 no write check before a grant, 4 BIConflict acknowledged at the slice,
  -- 5 snoop credits start at 0, 6 a request without a recall entry blocks
  -- the host port and the RwD headers behind it, 7 no hold-queue line check,
  -- 8 headers held behind an unlinked header wait for a recall entry to free
  -- (the plan's rule before the fix in this model).
  FAULT: 0;

  -- 1: traffic may stop at any point, after which every state must drain
  -- to quiescence (checked as "stuck" deadlock); BIRspS and reads without
  -- ownership are off to keep the run short
  DRAIN: 0;

  LEAVE: 0;
  HOLD_LINKED: 1;
  HOLD_UNLINKED: 2;

type
  head_t: scalarset(HEADS);
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  entry_t: 0..DEPTH-1;
  outcome_t: LEAVE..HOLD_UNLINKED;

  kind_t: enum {RD_OWN, RD_SHARED, MEM_WR, BI_CONFLICT};

  header_t: record
    kind: kind_t;
    head: head_t;
    line: line_t;
    fresh: boolean;
  end;

  held_t: record
    header: header_t;
    linked: boolean;
    owner: head_t;
    entry: entry_t;
    wake: boolean;
  end;

  way_state_t: record
    valid: boolean;
    line: line_t;
    head: head_t;
  end;

  recall_t: record
    busy: boolean;
    line: line_t;
    sent: boolean;
    done: boolean;
  end;

  device_phase_t: enum {DEV_IDLE, DEV_PORT, DEV_LINKED, DEV_UNLINKED, DEV_WRITE_WAIT};

  device_t: record
    phase: device_phase_t;
    line: line_t;
    owner: head_t;
    entry: entry_t;
    wake: boolean;
    landed: boolean;
    waits: 0..DEVICE_WAITS+1;
  end;

  cache_state_t: enum {INV, OWN_CLEAN, OWN_DIRTY};
  pend_t: enum {NO_PEND, PEND_RD_OWN, PEND_RD_SHARED, PEND_WR};

  line_cache_t: record
    state: cache_state_t;
    fresh: boolean;
    pend: pend_t;
    issued: boolean;
  end;

  s2m_kind_t: enum {S2M_DATA, S2M_CMP, S2M_ACK};

  s2m_t: record
    kind: s2m_kind_t;
    line: line_t;
    fresh: boolean;
  end;

  snoop_msg_t: record
    line: line_t;
    entry: entry_t;
  end;

  snoop_phase_t: enum {SNP_IDLE, SNP_NEW, SNP_WAIT_ACK, SNP_ACKED, SNP_WAIT_WB};

  snoop_t: record
    phase: snoop_phase_t;
    line: line_t;
    entry: entry_t;
    bogus: boolean;
  end;

  rsp_t: record
    entry: entry_t;
    invalid: boolean;
  end;

var
  -- slice
  tracker: array[way_t] of way_state_t;
  recall: array[head_t] of array[entry_t] of recall_t;
  snp_count: array[head_t] of 0..DEPTH;
  snp_queue: array[head_t] of array[0..DEPTH-1] of entry_t;
  credit: array[head_t] of 0..CREDITS;
  req_count: 0..HOLD_SLOTS;
  req_queue: array[0..HOLD_SLOTS-1] of header_t;
  rwd_count: 0..RWD_SLOTS;
  rwd_queue: array[0..RWD_SLOTS-1] of header_t;
  hold_count: 0..HOLD_SLOTS;
  hold: array[0..HOLD_SLOTS-1] of held_t;
  out_count: 0..OUT_SLOTS;
  out_queue: array[0..OUT_SLOTS-1] of header_t;
  device: device_t;

  -- DRAM holds the newest data of the line
  memory_fresh: array[line_t] of boolean;

  -- heads and their channels
  cache: array[head_t] of array[line_t] of line_cache_t;
  snoop_count: array[head_t] of 0..CREDITS;
  snoop_buf: array[head_t] of array[0..CREDITS-1] of snoop_msg_t;
  snoop: array[head_t] of snoop_t;
  pulses: array[head_t] of 0..CREDITS;
  rsp_count: array[head_t] of 0..RSP_SLOTS;
  rsp_queue: array[head_t] of array[0..RSP_SLOTS-1] of rsp_t;
  s2m_count: array[head_t] of 0..S2M_SLOTS;
  s2m_queue: array[head_t] of array[0..S2M_SLOTS-1] of s2m_t;
  draining: boolean;

-- lookups

-- the skipped entry is the one whose completion released a replay
procedure find_recall(l: line_t; skip: boolean; skip_head: head_t; skip_entry: entry_t;
                      var found: boolean; var owner: head_t; var entry: entry_t);
begin
  found := false;
  for h: head_t do
    for e: entry_t do
      if !found & recall[h][e].busy then
        if recall[h][e].line = l & !(skip & h = skip_head & e = skip_entry) then
          found := true;
          owner := h;
          entry := e;
        endif;
      endif;
    end;
  end;
end;

function recall_on_line(l: line_t): boolean;
begin
  return exists h: head_t do exists e: entry_t do
    recall[h][e].busy & recall[h][e].line = l end end;
end;

function free_entry(h: head_t): 0..DEPTH;
begin
  for e: entry_t do
    if !recall[h][e].busy then
      return e + 1;
    endif;
  end;
  return 0;
end;

function way_of(l: line_t): 0..WAYS;
begin
  for w: way_t do
    if tracker[w].valid then
      if tracker[w].line = l then
        return w + 1;
      endif;
    endif;
  end;
  return 0;
end;

function free_way(): 0..WAYS;
begin
  for w: way_t do
    if !tracker[w].valid then
      return w + 1;
    endif;
  end;
  return 0;
end;

function victim_way(): 0..WAYS;
begin
  for w: way_t do
    if tracker[w].valid then
      if free_entry(tracker[w].head) > 0 then
        return w + 1;
      endif;
    endif;
  end;
  return 0;
end;

function write_pending(l: line_t): boolean;
begin
  for i: 0..RWD_SLOTS-1 do
    if i < rwd_count then
      if rwd_queue[i].kind = MEM_WR & rwd_queue[i].line = l then
        return true;
      endif;
    endif;
  end;
  for i: 0..OUT_SLOTS-1 do
    if i < out_count then
      if out_queue[i].kind = MEM_WR & out_queue[i].line = l then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function unlinked_on_line(l: line_t; before: 0..HOLD_SLOTS): boolean;
begin
  for i: 0..HOLD_SLOTS-1 do
    if i < before then
      if !hold[i].linked & hold[i].header.line = l then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function older_on_line(l: line_t; before: 0..HOLD_SLOTS): boolean;
begin
  for i: 0..HOLD_SLOTS-1 do
    if i < before then
      if hold[i].header.line = l then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function host_linked(h: head_t; e: entry_t): boolean;
begin
  for i: 0..HOLD_SLOTS-1 do
    if i < hold_count then
      if hold[i].linked then
        if hold[i].owner = h & hold[i].entry = e then
          return true;
        endif;
      endif;
    endif;
  end;
  return false;
end;

function device_linked(h: head_t; e: entry_t): boolean;
begin
  if device.phase = DEV_LINKED then
    return device.owner = h & device.entry = e;
  endif;
  return false;
end;

function owns(h: head_t; l: line_t): boolean;
begin
  return cache[h][l].state != INV;
end;

function snooping(h: head_t; l: line_t): boolean;
begin
  if snoop[h].phase != SNP_IDLE then
    return snoop[h].line = l;
  endif;
  return false;
end;

-- a read that would wait for a recall entry
function lacks_entry(hd: header_t): boolean;
var w: 0..WAYS;
begin
  if recall_on_line(hd.line) then
    return false;
  endif;
  w := way_of(hd.line);
  if hd.kind = RD_OWN | hd.kind = RD_SHARED then
    if w > 0 then
      return tracker[w-1].head != hd.head & free_entry(tracker[w-1].head) = 0;
    elsif hd.kind = RD_OWN then
      return free_way() = 0 & victim_way() = 0;
    endif;
  endif;
  return false;
end;

function quiescent(): boolean;
begin
  return req_count = 0 & rwd_count = 0 & hold_count = 0 & out_count = 0
       & device.phase = DEV_IDLE
       & (forall h: head_t do
            snp_count[h] = 0 & snoop_count[h] = 0 & pulses[h] = 0 & rsp_count[h] = 0
            & s2m_count[h] = 0 & snoop[h].phase = SNP_IDLE
            & (forall e: entry_t do !recall[h][e].busy end)
            & (forall l: line_t do cache[h][l].pend = NO_PEND end)
          end);
end;

-- slice actions

procedure create_recall(h: head_t; l: line_t; var made: entry_t);
var e: entry_t;
begin
  e := free_entry(h) - 1;
  recall[h][e].busy := true;
  recall[h][e].line := l;
  recall[h][e].sent := false;
  recall[h][e].done := false;
  snp_queue[h][snp_count[h]] := e;
  snp_count[h] := snp_count[h] + 1;
  made := e;
end;

procedure drop_way(w: way_t);
begin
  tracker[w].valid := false;
  undefine tracker[w].line;
  undefine tracker[w].head;
end;

procedure push_s2m(h: head_t; k: s2m_kind_t; l: line_t; f: boolean);
begin
  s2m_queue[h][s2m_count[h]].kind := k;
  s2m_queue[h][s2m_count[h]].line := l;
  if k = S2M_DATA then
    s2m_queue[h][s2m_count[h]].fresh := f;
  endif;
  s2m_count[h] := s2m_count[h] + 1;
end;

-- every held header is older than a new one, and the hold queue keeps arrival order
procedure leave(hd: header_t; older: 0..HOLD_SLOTS);
begin
  if hd.kind = RD_OWN | hd.kind = RD_SHARED then
    if older_on_line(hd.line, older) then
      error "Req-class header left ahead of an older one to its line";
    endif;
  endif;
  if FAULT = 4 & hd.kind = BI_CONFLICT then
    push_s2m(hd.head, S2M_ACK, hd.line, false);
    return;
  endif;
  if hd.kind != BI_CONFLICT then
    cache[hd.head][hd.line].issued := true;
  endif;
  out_queue[out_count] := hd;
  out_count := out_count + 1;
end;

-- one tracker lookup: recall, hold or leave on the DRAM side
procedure host_lookup(hd: header_t; older: 0..HOLD_SLOTS; var outcome: outcome_t; var owner: head_t; var entry: entry_t);
var w: 0..WAYS; g: head_t; e: entry_t;
begin
  outcome := LEAVE;
  w := way_of(hd.line);
  switch hd.kind
  case RD_OWN, RD_SHARED:
    if w > 0 then
      g := tracker[w-1].head;
      if g = hd.head then
        if hd.kind = RD_SHARED then
          drop_way(w-1);
        endif;
      elsif free_entry(g) > 0 then
        drop_way(w-1);
        create_recall(g, hd.line, e);
        outcome := HOLD_LINKED;
        owner := g;
        entry := e;
      else
        outcome := HOLD_UNLINKED;
      endif;
    elsif hd.kind = RD_OWN then
      w := free_way();
      if w = 0 then
        w := victim_way();
        if w > 0 then
          create_recall(tracker[w-1].head, tracker[w-1].line, e);
        endif;
      endif;
      if w > 0 then
        tracker[w-1].valid := true;
        tracker[w-1].line := hd.line;
        tracker[w-1].head := hd.head;
      else
        outcome := HOLD_UNLINKED;
      endif;
    endif;
  case MEM_WR:
    if w > 0 then
      if tracker[w-1].head = hd.head then
        drop_way(w-1);
      endif;
    endif;
  case BI_CONFLICT:
  endswitch;
  if outcome = LEAVE then
    leave(hd, older);
  endif;
end;

procedure hold_at(i: 0..HOLD_SLOTS-1; outcome: outcome_t; owner: head_t; entry: entry_t);
begin
  hold[i].wake := false;
  if outcome = HOLD_LINKED then
    hold[i].linked := true;
    hold[i].owner := owner;
    hold[i].entry := entry;
  else
    hold[i].linked := false;
    undefine hold[i].owner;
    undefine hold[i].entry;
  endif;
end;

procedure remove_held(i: 0..HOLD_SLOTS-1);
begin
  for j: 0..HOLD_SLOTS-1 do
    if j >= i & j + 1 < hold_count then
      hold[j] := hold[j+1];
    endif;
  end;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

procedure grant(fresh: boolean);
begin
  if !fresh then
    error "device read granted with stale data in DRAM";
  endif;
  undefine device;
  device.phase := DEV_IDLE;
end;

procedure device_lookup(skip: boolean);
var found: boolean; w: 0..WAYS; g: head_t; e: entry_t;
begin
  if skip then
    find_recall(device.line, true, device.owner, device.entry, found, g, e);
  else
    undefine g;
    undefine e;
    find_recall(device.line, false, g, e, found, g, e);
  endif;
  undefine device.owner;
  undefine device.entry;
  device.wake := false;
  if found then
    device.phase := DEV_LINKED;
    device.owner := g;
    device.entry := e;
    return;
  endif;
  w := way_of(device.line);
  if w > 0 then
    g := tracker[w-1].head;
    if free_entry(g) > 0 then
      drop_way(w-1);
      create_recall(g, device.line, e);
      device.phase := DEV_LINKED;
      device.owner := g;
      device.entry := e;
    else
      device.phase := DEV_UNLINKED;
    endif;
  elsif FAULT != 3 & write_pending(device.line) then
    device.phase := DEV_WRITE_WAIT;
    device.landed := false;
  else
    grant(memory_fresh[device.line]);
  endif;
end;

function host_replay_ready(i: 0..HOLD_SLOTS-1): boolean;
var h: head_t; e: entry_t;
begin
  if hold[i].linked then
    h := hold[i].owner;
    e := hold[i].entry;
    if !recall[h][e].done then
      return false;
    endif;
    if FAULT != 2 & device_linked(h, e) then
      return false;
    endif;
    for j: 0..HOLD_SLOTS-1 do
      if j < i then
        if hold[j].linked then
          if hold[j].owner = h & hold[j].entry = e then
            return false;
          endif;
        endif;
      endif;
    end;
    return true;
  else
    return hold[i].wake & !unlinked_on_line(hold[i].header.line, i);
  endif;
end;

-- heads

ruleset h: head_t; l: line_t do

  rule "head reads for ownership"
    !draining & cache[h][l].state = INV & cache[h][l].pend = NO_PEND & !snooping(h, l)
    & req_count + hold_count < HOLD_SLOTS
  ==>
  begin
    req_queue[req_count].kind := RD_OWN;
    req_queue[req_count].head := h;
    req_queue[req_count].line := l;
    req_count := req_count + 1;
    cache[h][l].pend := PEND_RD_OWN;
  end;

  rule "head reads without ownership"
    DRAIN = 0 & cache[h][l].state = INV & cache[h][l].pend = NO_PEND & !snooping(h, l)
    & req_count + hold_count < HOLD_SLOTS
  ==>
  begin
    req_queue[req_count].kind := RD_SHARED;
    req_queue[req_count].head := h;
    req_queue[req_count].line := l;
    req_count := req_count + 1;
    cache[h][l].pend := PEND_RD_SHARED;
  end;

  rule "head modifies its line"
    !draining & cache[h][l].state = OWN_CLEAN & !snooping(h, l)
  ==>
  begin
    memory_fresh[l] := false;
    for g: head_t do
      if g != h & cache[g][l].state != INV then
        cache[g][l].fresh := false;
      endif;
      for i: 0..S2M_SLOTS-1 do
        if i < s2m_count[g] then
          if s2m_queue[g][i].kind = S2M_DATA & s2m_queue[g][i].line = l then
            s2m_queue[g][i].fresh := false;
          endif;
        endif;
      end;
    end;
    for i: 0..RWD_SLOTS-1 do
      if i < rwd_count then
        if rwd_queue[i].kind = MEM_WR & rwd_queue[i].line = l then
          rwd_queue[i].fresh := false;
        endif;
      endif;
    end;
    for i: 0..OUT_SLOTS-1 do
      if i < out_count then
        if out_queue[i].kind = MEM_WR & out_queue[i].line = l then
          out_queue[i].fresh := false;
        endif;
      endif;
    end;
    cache[h][l].state := OWN_DIRTY;
    cache[h][l].fresh := true;
  end;

  rule "head writes back"
    !draining & cache[h][l].state = OWN_DIRTY & cache[h][l].pend = NO_PEND & !snooping(h, l)
    & rwd_count < RWD_SLOTS
  ==>
  begin
    rwd_queue[rwd_count].kind := MEM_WR;
    rwd_queue[rwd_count].head := h;
    rwd_queue[rwd_count].line := l;
    rwd_queue[rwd_count].fresh := cache[h][l].fresh;
    rwd_count := rwd_count + 1;
    cache[h][l].state := INV;
    undefine cache[h][l].fresh;
    cache[h][l].pend := PEND_WR;
  end;

endruleset;

ruleset h: head_t do

  rule "head takes a BISnp"
    snoop[h].phase = SNP_IDLE & snoop_count[h] > 0
  ==>
  begin
    snoop[h].phase := SNP_NEW;
    snoop[h].line := snoop_buf[h][0].line;
    snoop[h].entry := snoop_buf[h][0].entry;
    snoop[h].bogus := false;
    for i: 0..CREDITS-1 do
      if i + 1 < CREDITS then
        snoop_buf[h][i] := snoop_buf[h][i+1];
      endif;
    end;
    snoop_count[h] := snoop_count[h] - 1;
    undefine snoop_buf[h][snoop_count[h]];
    pulses[h] := pulses[h] + 1;
  end;

  -- a host that wants to keep the line answers BIRspS first
  rule "head answers BIRspS"
    DRAIN = 0 & snoop[h].phase = SNP_NEW & !snoop[h].bogus & rsp_count[h] < RSP_SLOTS
    & cache[h][snoop[h].line].state = OWN_CLEAN
  ==>
  begin
    rsp_queue[h][rsp_count[h]].entry := snoop[h].entry;
    rsp_queue[h][rsp_count[h]].invalid := false;
    rsp_count[h] := rsp_count[h] + 1;
    snoop[h].bogus := true;
  end;

  rule "head works on its snoop"
    (snoop[h].phase = SNP_NEW | snoop[h].phase = SNP_ACKED
     | (snoop[h].phase = SNP_WAIT_WB & cache[h][snoop[h].line].pend = NO_PEND))
    & rwd_count < RWD_SLOTS & rsp_count[h] < RSP_SLOTS
  ==>
  var l: line_t; p: pend_t;
  begin
    l := snoop[h].line;
    p := cache[h][l].pend;
    if (p = PEND_RD_OWN | p = PEND_RD_SHARED) & snoop[h].phase = SNP_NEW then
      rwd_queue[rwd_count].kind := BI_CONFLICT;
      rwd_queue[rwd_count].head := h;
      rwd_queue[rwd_count].line := l;
      rwd_count := rwd_count + 1;
      snoop[h].phase := SNP_WAIT_ACK;
    elsif p = PEND_WR then
      snoop[h].phase := SNP_WAIT_WB;
    elsif cache[h][l].state = OWN_DIRTY & p = NO_PEND then
      rwd_queue[rwd_count].kind := MEM_WR;
      rwd_queue[rwd_count].head := h;
      rwd_queue[rwd_count].line := l;
      rwd_queue[rwd_count].fresh := cache[h][l].fresh;
      rwd_count := rwd_count + 1;
      cache[h][l].state := INV;
      undefine cache[h][l].fresh;
      cache[h][l].pend := PEND_WR;
      snoop[h].phase := SNP_WAIT_WB;
    else
      cache[h][l].state := INV;
      undefine cache[h][l].fresh;
      rsp_queue[h][rsp_count[h]].entry := snoop[h].entry;
      rsp_queue[h][rsp_count[h]].invalid := true;
      rsp_count[h] := rsp_count[h] + 1;
      undefine snoop[h];
      snoop[h].phase := SNP_IDLE;
    endif;
  end;

  rule "head takes a completion"
    s2m_count[h] > 0
  ==>
  var m: s2m_t;
  begin
    m := s2m_queue[h][0];
    for i: 0..S2M_SLOTS-1 do
      if i + 1 < S2M_SLOTS then
        s2m_queue[h][i] := s2m_queue[h][i+1];
      endif;
    end;
    s2m_count[h] := s2m_count[h] - 1;
    undefine s2m_queue[h][s2m_count[h]];
    switch m.kind
    case S2M_DATA:
      if !cache[h][m.line].issued
         | (cache[h][m.line].pend != PEND_RD_OWN & cache[h][m.line].pend != PEND_RD_SHARED) then
        error "data for no read";
      endif;
      if cache[h][m.line].pend = PEND_RD_OWN then
        cache[h][m.line].state := OWN_CLEAN;
        cache[h][m.line].fresh := m.fresh;
      endif;
      cache[h][m.line].pend := NO_PEND;
      cache[h][m.line].issued := false;
    case S2M_CMP:
      if !cache[h][m.line].issued
         | cache[h][m.line].pend != PEND_WR then
        error "Cmp for no write";
      endif;
      cache[h][m.line].pend := NO_PEND;
      cache[h][m.line].issued := false;
    case S2M_ACK:
      if snoop[h].phase != SNP_WAIT_ACK then
        error "BIConflictAck without a BIConflict";
      endif;
      if snoop[h].line != m.line then
        error "BIConflictAck for another line";
      endif;
      if cache[h][m.line].issued then
        error "BIConflictAck ahead of an earlier completion to its line";
      endif;
      snoop[h].phase := SNP_ACKED;
    endswitch;
  end;

endruleset;

-- slice

rule "slice looks up a Req"
  req_count > 0 & out_count < OUT_SLOTS
  & !(FAULT = 6 & lacks_entry(req_queue[0]))
==>
var hd: header_t; found: boolean; outcome: outcome_t; owner: head_t; entry: entry_t;
begin
  hd := req_queue[0];
  for i: 0..HOLD_SLOTS-1 do
    if i + 1 < HOLD_SLOTS then
      req_queue[i] := req_queue[i+1];
    endif;
  end;
  req_count := req_count - 1;
  undefine req_queue[req_count];

  find_recall(hd.line, false, hd.head, 0, found, owner, entry);
  if found then
    outcome := HOLD_LINKED;
  elsif FAULT != 7 & unlinked_on_line(hd.line, hold_count) then
    outcome := HOLD_UNLINKED;
  else
    host_lookup(hd, hold_count, outcome, owner, entry);
  endif;

  if outcome != LEAVE then
    hold[hold_count].header := hd;
    hold_at(hold_count, outcome, owner, entry);
    hold_count := hold_count + 1;
  endif;
end;

rule "slice looks up an RwD"
  rwd_count > 0 & out_count < OUT_SLOTS & s2m_count[rwd_queue[0].head] < S2M_SLOTS
  & !(FAULT = 6 & req_count > 0 & lacks_entry(req_queue[0]))
==>
var hd: header_t; outcome: outcome_t; owner: head_t; entry: entry_t;
begin
  hd := rwd_queue[0];
  for i: 0..RWD_SLOTS-1 do
    if i + 1 < RWD_SLOTS then
      rwd_queue[i] := rwd_queue[i+1];
    endif;
  end;
  rwd_count := rwd_count - 1;
  undefine rwd_queue[rwd_count];
  host_lookup(hd, 0, outcome, owner, entry);
  assert outcome = LEAVE "an RwD header was held";
end;

ruleset i: 0..HOLD_SLOTS-1 do
  rule "slice replays a held Req"
    i < hold_count & out_count < OUT_SLOTS & host_replay_ready(i)
  ==>
  var hd: header_t; found: boolean; outcome: outcome_t; owner: head_t; entry: entry_t;
  begin
    hd := hold[i].header;
    if hold[i].linked then
      find_recall(hd.line, true, hold[i].owner, hold[i].entry, found, owner, entry);
    else
      find_recall(hd.line, false, hd.head, 0, found, owner, entry);
    endif;
    if found then
      outcome := HOLD_LINKED;
    elsif FAULT != 7 & unlinked_on_line(hd.line, i) then
      outcome := HOLD_UNLINKED;
    else
      host_lookup(hd, i, outcome, owner, entry);
    endif;
    -- headers held behind this one on its line follow it
    if outcome != HOLD_UNLINKED & FAULT != 8 then
      for j: 0..HOLD_SLOTS-1 do
        if j < hold_count & j != i then
          if !hold[j].linked & hold[j].header.line = hd.line then
            hold[j].wake := true;
          endif;
        endif;
      end;
    endif;
    if outcome = LEAVE then
      remove_held(i);
    else
      hold_at(i, outcome, owner, entry);
    endif;
  end;
endruleset;

ruleset h: head_t; e: entry_t do
  rule "slice frees a recall entry"
    recall[h][e].busy & recall[h][e].sent & recall[h][e].done
    & !host_linked(h, e) & !device_linked(h, e)
  ==>
  begin
    undefine recall[h][e];
    recall[h][e].busy := false;
    for i: 0..HOLD_SLOTS-1 do
      if i < hold_count then
        if !hold[i].linked then
          hold[i].wake := true;
        endif;
      endif;
    end;
    if device.phase = DEV_UNLINKED then
      device.wake := true;
    endif;
  end;
endruleset;

ruleset h: head_t do

  rule "slice sends a BISnp"
    snp_count[h] > 0 & credit[h] > 0
  ==>
  var e: entry_t;
  begin
    e := snp_queue[h][0];
    for i: 0..DEPTH-1 do
      if i + 1 < DEPTH then
        snp_queue[h][i] := snp_queue[h][i+1];
      endif;
    end;
    snp_count[h] := snp_count[h] - 1;
    undefine snp_queue[h][snp_count[h]];
    credit[h] := credit[h] - 1;
    snoop_buf[h][snoop_count[h]].line := recall[h][e].line;
    snoop_buf[h][snoop_count[h]].entry := e;
    snoop_count[h] := snoop_count[h] + 1;
    recall[h][e].sent := true;
  end;

  rule "slice takes a credit"
    pulses[h] > 0
  ==>
  begin
    pulses[h] := pulses[h] - 1;
    if credit[h] = CREDITS then
      error "snoop credit above the limit";
    endif;
    credit[h] := credit[h] + 1;
  end;

  rule "slice takes a BIRsp"
    rsp_count[h] > 0
  ==>
  var r: rsp_t;
  begin
    r := rsp_queue[h][0];
    for i: 0..RSP_SLOTS-1 do
      if i + 1 < RSP_SLOTS then
        rsp_queue[h][i] := rsp_queue[h][i+1];
      endif;
    end;
    rsp_count[h] := rsp_count[h] - 1;
    undefine rsp_queue[h][rsp_count[h]];
    if !recall[h][r.entry].busy then
      error "stray BIRsp";
    elsif !recall[h][r.entry].sent then
      error "BIRsp before its BISnp left";
    elsif recall[h][r.entry].done then
      error "second BIRsp";
    elsif r.invalid | FAULT = 1 then
      recall[h][r.entry].done := true;
      if device_linked(h, r.entry) & device.waits <= DEVICE_WAITS then
        device.waits := device.waits + 1;
      endif;
    endif;
  end;

endruleset;

-- device agent

ruleset l: line_t do
  rule "device sends a read"
    !draining & device.phase = DEV_IDLE
  ==>
  begin
    device.phase := DEV_PORT;
    device.line := l;
    device.waits := 0;
  end;
endruleset;

rule "slice looks up a device read"
  device.phase = DEV_PORT
==>
begin
  device_lookup(false);
end;

rule "slice replays a device read"
  device.phase = DEV_LINKED & recall[device.owner][device.entry].done
  & (FAULT != 2 | !host_linked(device.owner, device.entry))
==>
begin
  device_lookup(true);
end;

rule "slice replays an unlinked device read"
  device.phase = DEV_UNLINKED & device.wake
==>
begin
  device_lookup(false);
end;

rule "slice grants after the write left"
  device.phase = DEV_WRITE_WAIT & !write_pending(device.line)
==>
begin
  grant(device.landed);
end;

-- DRAM scheduler

rule "DRAM takes a header"
  out_count > 0 & s2m_count[out_queue[0].head] < S2M_SLOTS
==>
var hd: header_t;
begin
  hd := out_queue[0];
  for i: 0..OUT_SLOTS-1 do
    if i + 1 < OUT_SLOTS then
      out_queue[i] := out_queue[i+1];
    endif;
  end;
  out_count := out_count - 1;
  undefine out_queue[out_count];
  switch hd.kind
  case RD_OWN, RD_SHARED:
    if !memory_fresh[hd.line] then
      error "host read returned stale data";
    endif;
    push_s2m(hd.head, S2M_DATA, hd.line, memory_fresh[hd.line]);
  case MEM_WR:
    memory_fresh[hd.line] := hd.fresh;
    if device.phase = DEV_WRITE_WAIT & device.line = hd.line then
      device.landed := true;
    endif;
    push_s2m(hd.head, S2M_CMP, hd.line, false);
  case BI_CONFLICT:
    push_s2m(hd.head, S2M_ACK, hd.line, false);
  endswitch;
end;

rule "traffic stops"
  DRAIN = 1 & !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & quiescent()
==>
begin
end;

startstate "reset"
begin
  draining := false;
  undefine tracker;
  undefine recall;
  undefine snp_queue;
  undefine req_queue;
  undefine rwd_queue;
  undefine hold;
  undefine out_queue;
  undefine device;
  undefine cache;
  undefine snoop_buf;
  undefine snoop;
  undefine rsp_queue;
  undefine s2m_queue;
  for w: way_t do
    tracker[w].valid := false;
  end;
  for h: head_t do
    for e: entry_t do
      recall[h][e].busy := false;
    end;
    snp_count[h] := 0;
    credit[h] := (FAULT = 5) ? 0 : CREDITS;
    snoop_count[h] := 0;
    snoop[h].phase := SNP_IDLE;
    pulses[h] := 0;
    rsp_count[h] := 0;
    s2m_count[h] := 0;
    for l: line_t do
      cache[h][l].state := INV;
      cache[h][l].pend := NO_PEND;
      cache[h][l].issued := false;
    end;
  end;
  req_count := 0;
  rwd_count := 0;
  hold_count := 0;
  out_count := 0;
  device.phase := DEV_IDLE;
  for l: line_t do
    memory_fresh[l] := true;
  end;
end;

-- properties

invariant "one owner a line"
  forall l: line_t do
    forall g: head_t do
      forall h: head_t do
        (g != h) -> !(owns(g, l) & owns(h, l))
      end
    end
  end;

invariant "owner known to the tracker or under recall"
  forall h: head_t do
    forall l: line_t do
      owns(h, l) ->
        ((exists w: way_t do tracker[w].valid & tracker[w].line = l & tracker[w].head = h end)
         | (exists e: entry_t do recall[h][e].busy & recall[h][e].line = l & !recall[h][e].done end))
    end
  end;

invariant "recalled line not in the tracker"
  forall h: head_t do
    forall e: entry_t do
      (recall[h][e].busy & !recall[h][e].done) -> way_of(recall[h][e].line) = 0
    end
  end;

invariant "device read waits for at most two recalls"
  device.phase = DEV_IDLE | device.waits <= DEVICE_WAITS;

invariant "snoop credits conserved"
  FAULT = 5 | (forall h: head_t do credit[h] + snoop_count[h] + pulses[h] = CREDITS end);

