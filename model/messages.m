-- ============================================================================
-- messages.m
-- Message-level model of parking, release and abort
-- ============================================================================

#ifndef CONTEXTS
#define CONTEXTS 2
#endif

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  STREAMS:       2;
  AWIDS:         2;
  WRITES:        2;
  LOOKUP_DEPTH:  1;
  SLOTS:         2;
  CONTEXT_COUNT: CONTEXTS;
  GROUPS:        2;
  PAGES:         2;
  REQUEST_DEPTH: 1;
  PASS_DEPTH:    2;
  B_DEPTH:       2;

type
  stream_t:  0..STREAMS - 1;
  awid_t:    0..AWIDS - 1;
  write_t:   0..WRITES - 1;
  slot_t:    0..SLOTS - 1;
  context_t: 0..CONTEXT_COUNT - 1;
  group_t:   0..GROUPS - 1;
  page_t:    0..PAGES - 1;

  phase_t:       enum { Idle, Lookup, Decided };
  fate_t:        enum { Pass, Park, Abort };
  code_t:        enum { Success, Invalid, Failure };
  group_state_t: enum { GroupFree, GroupOpen, GroupAnswered };
  resp_t:        enum { Okay, SlvErr };

  -- One write, as the DMA cluster and the checkers see it
  write_r: record
    phase:      phase_t;
    stream:     stream_t;
    awid:       awid_t;
    page:       page_t;
    supported:  boolean;
    responded:  boolean;
    fault:      boolean;
    fate:       fate_t;
    slot:       slot_t;
    w_accepted: boolean;
    issued:     boolean;
    aborted:    boolean;
    noc_w:      boolean;
  end;

  slot_r: record
    owner:    write_t;
    data:     write_t;
    complete: boolean;
    abort:    boolean;
    group:    group_t;
  end;

  context_r: record
    stream: stream_t;
    chain:  array [slot_t] of slot_t;
    count:  0..SLOTS;
    mark:   0..PASS_DEPTH;
  end;

  group_r: record
    state:      group_state_t;
    generation: boolean;
    owner:      context_t;
    page:       page_t;
    code:       code_t;
    members:    0..SLOTS;
  end;

  b_entry_r: record
    write: write_t;
    resp:  resp_t;
  end;

  egress_w_r: record
    write: write_t;
    data:  write_t;
  end;

  request_r: record
    waiting:    boolean;
    generation: boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  writes:         array [write_t] of write_r;
  aw_order:       array [write_t] of write_t;
  aw_count:       0..WRITES;
  stall_enable:   array [stream_t] of boolean;
  stale_left:     0..1;

  slots:          array [slot_t] of slot_r;
  contexts:       array [context_t] of context_r;
  groups:         array [group_t] of group_r;
  requests:       array [0..REQUEST_DEPTH - 1] of group_t;
  request_count:  0..REQUEST_DEPTH;
  software:       array [group_t] of request_r;

  pass_queue:     array [0..PASS_DEPTH - 1] of write_t;
  pass_count:     0..PASS_DEPTH;
  egress_w:       array [write_t] of egress_w_r;
  egress_w_count: 0..WRITES;
  noc_order:      array [write_t] of write_t;
  noc_count:      0..WRITES;
  countdown:      write_t;
  remaining:      0..WRITES;
  b_fifo:         array [0..B_DEPTH - 1] of b_entry_r;
  b_count:        0..B_DEPTH;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function position(w: write_t): write_t;
begin
  for i: write_t do
    if i < aw_count & aw_order[i] = w then
      return i;
    end;
  end;
  error "write not in ingress order";
end;

function live_context(s: stream_t): context_t;
begin
  for c: context_t do
    if !isundefined(contexts[c].stream) & contexts[c].stream = s then
      return c;
    end;
  end;
  return CONTEXT_COUNT;
end;

function is_live(s: stream_t): boolean;
begin
  return exists c: context_t do
    !isundefined(contexts[c].stream) & contexts[c].stream = s
  end;
end;

function free_context_exists(): boolean;
begin
  return exists c: context_t do isundefined(contexts[c].stream) end;
end;

function free_slot_exists(): boolean;
begin
  return exists k: slot_t do isundefined(slots[k].owner) end;
end;

function free_group_exists(): boolean;
begin
  return exists g: group_t do groups[g].state = GroupFree end;
end;

function open_group(c: context_t; p: page_t): group_t;
begin
  for g: group_t do
    if groups[g].state = GroupOpen & groups[g].owner = c & groups[g].page = p then
      return g;
    end;
  end;
  return GROUPS;
end;

function noc_outstanding(a: awid_t): 0..WRITES;
var n: 0..WRITES;
begin
  n := 0;
  for i: write_t do
    if i < noc_count then
      if writes[noc_order[i]].awid = a then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Classification of the decision table
function is_bad(w: write_t): boolean;
begin
  return !writes[w].supported | (writes[w].fault & !stall_enable[writes[w].stream]);
end;

function lookups(): 0..WRITES;
var n: 0..WRITES;
begin
  n := 0;
  for v: write_t do
    if writes[v].phase = Lookup then
      n := n + 1;
    end;
  end;
  return n;
end;

function older_decided(w: write_t): boolean;
begin
  return forall i: write_t do
    i >= position(w) | writes[aw_order[i]].phase = Decided
  end;
end;

function members_of(g: group_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: slot_t do
    if !isundefined(slots[k].owner) then
      if !isundefined(slots[k].group) then
        if slots[k].group = g then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function chains_holding(k: slot_t): 0..CONTEXT_COUNT;
var n: 0..CONTEXT_COUNT;
begin
  n := 0;
  for c: context_t do
    if !isundefined(contexts[c].stream) then
      for i: slot_t do
        if i < contexts[c].count then
          if contexts[c].chain[i] = k then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

function slot_ready(k: slot_t): boolean;
begin
  return slots[k].complete &
         (slots[k].abort | isundefined(slots[k].group) |
          groups[slots[k].group].state = GroupAnswered);
end;

function slot_aborts(k: slot_t): boolean;
begin
  if slots[k].abort | isundefined(slots[k].group) then
    return slots[k].abort;
  end;
  return groups[slots[k].group].code != Success;
end;

-- ----------------------------------------------------------------------------
-- Order checks
-- ----------------------------------------------------------------------------

procedure check_stream_order(w: write_t);
begin
  for i: write_t do
    if i < position(w) then
      assert !(writes[aw_order[i]].stream = writes[w].stream & !writes[aw_order[i]].issued)
        "order: older write of the stream not yet through the issue point";
    end;
  end;
end;

procedure check_b_order(w: write_t);
begin
  for i: write_t do
    if i < position(w) then
      assert writes[aw_order[i]].awid != writes[w].awid
        "order: B overtakes an older write of its AWID";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------

procedure pop_pass_queue();
begin
  for i := 0 to PASS_DEPTH - 2 do
    if i + 1 < pass_count then
      pass_queue[i] := pass_queue[i + 1];
    end;
  end;
  undefine pass_queue[PASS_DEPTH - 1];
  pass_count := pass_count - 1;
  for c: context_t do
    if !isundefined(contexts[c].stream) & contexts[c].mark > 0 then
      contexts[c].mark := contexts[c].mark - 1;
    end;
  end;
end;

procedure push_b(w: write_t; r: resp_t);
begin
  assert b_count < B_DEPTH "B FIFO overflow";
  b_fifo[b_count].write := w;
  b_fifo[b_count].resp := r;
  b_count := b_count + 1;
end;

procedure remove_noc(w: write_t);
var j: 0..WRITES;
begin
  j := 0;
  for i: write_t do
    if i < noc_count & noc_order[i] != w then
      noc_order[j] := noc_order[i];
      j := j + 1;
    end;
  end;
  noc_count := j;
  for i: write_t do
    if i >= noc_count then
      undefine noc_order[i];
    end;
  end;
end;

procedure retire(w: write_t);
var j: 0..WRITES;
begin
  j := 0;
  for i: write_t do
    if i < aw_count & aw_order[i] != w then
      aw_order[j] := aw_order[i];
      j := j + 1;
    end;
  end;
  aw_count := j;
  for i: write_t do
    if i >= aw_count then
      undefine aw_order[i];
    end;
  end;
  undefine writes[w];
  writes[w].phase := Idle;
end;

-- ----------------------------------------------------------------------------
-- Abort at the issue point
-- ----------------------------------------------------------------------------

-- An abort whose AWID has writes at the NoC needs the countdown register.
-- Only one countdown runs at a time, so a NoC response releases at most one
-- SLVERR and the B FIFO needs room for two entries at most.
function abort_can_issue(w: write_t): boolean;
begin
#ifdef ABORT_WITHOUT_COUNT
  return b_count < B_DEPTH;
#endif
  if noc_outstanding(writes[w].awid) = 0 then
    return b_count < B_DEPTH;
  end;
  return isundefined(countdown);
end;

procedure issue_abort(w: write_t);
begin
  writes[w].aborted := true;
#ifdef ABORT_WITHOUT_COUNT
  push_b(w, SlvErr);
  return;
#endif
  if noc_outstanding(writes[w].awid) = 0 then
    push_b(w, SlvErr);
  else
    countdown := w;
    remaining := noc_outstanding(writes[w].awid);
  end;
end;

procedure issue_release(w: write_t; data: write_t);
begin
  noc_order[noc_count] := w;
  noc_count := noc_count + 1;
  egress_w[egress_w_count].write := w;
  egress_w[egress_w_count].data := data;
  egress_w_count := egress_w_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine writes;
  for w: write_t do
    writes[w].phase := Idle;
  end;
  undefine aw_order;
  aw_count := 0;
  stall_enable[0] := true;
  stall_enable[1] := true;
  stale_left := 1;

  undefine slots;
  undefine contexts;
  undefine groups;
  for g: group_t do
    groups[g].state := GroupFree;
    groups[g].generation := false;
  end;
  undefine requests;
  request_count := 0;
  undefine software;
  for g: group_t do
    software[g].waiting := false;
  end;

  undefine pass_queue;
  pass_count := 0;
  undefine egress_w;
  egress_w_count := 0;
  undefine noc_order;
  noc_count := 0;
  undefine countdown;
  remaining := 0;
  undefine b_fifo;
  b_count := 0;
end;

-- ----------------------------------------------------------------------------
-- DMA cluster and TLB
-- ----------------------------------------------------------------------------

-- AWID equals the stream, which keeps the rule that one AWID has one stream
ruleset w: write_t; s: stream_t; p: page_t; supported: boolean do
  rule "slave AW"
    writes[w].phase = Idle &
    (forall v: write_t do v >= w | writes[v].phase != Idle end) &
    lookups() < LOOKUP_DEPTH &
    (p = 0 | supported & stall_enable[s])
  ==>
  begin
    writes[w].phase := Lookup;
    writes[w].stream := s;
    writes[w].awid := s;
    writes[w].page := p;
    writes[w].supported := supported;
    writes[w].responded := false;
    writes[w].w_accepted := false;
    writes[w].issued := false;
    writes[w].aborted := false;
    writes[w].noc_w := false;
    aw_order[aw_count] := w;
    aw_count := aw_count + 1;
  end;
end;

-- Responses come in request order
ruleset w: write_t; fault: boolean do
  rule "TLB response"
    writes[w].phase = Lookup & !writes[w].responded &
    (forall i: write_t do
       i >= position(w) | writes[aw_order[i]].phase = Decided | writes[aw_order[i]].responded
     end)
  ==>
  begin
    writes[w].responded := true;
    writes[w].fault := fault;
  end;
end;

-- W beats leave the DMA in AW order, one beat per write with WLAST
ruleset w: write_t do
  rule "slave W"
    writes[w].phase = Decided & !writes[w].w_accepted &
#ifdef DRAIN_W_AT_ISSUE
    (writes[w].fate != Abort | writes[w].issued) &
#endif
    (forall i: write_t do
       i >= position(w) | writes[aw_order[i]].w_accepted
     end)
  ==>
  begin
    writes[w].w_accepted := true;
    if writes[w].fate = Park then
      if !slots[writes[w].slot].abort then
        slots[writes[w].slot].data := w;
      end;
      slots[writes[w].slot].complete := true;
    elsif writes[w].fate = Pass then
      for i: write_t do
        if i < egress_w_count & egress_w[i].write = w then
          egress_w[i].data := w;
        end;
      end;
    end;
  end;
end;

rule "slave B"
  b_count > 0
==>
var w: write_t;
begin
  w := b_fifo[0].write;
  assert writes[w].phase = Decided "B for a write that is not outstanding";
  assert writes[w].w_accepted "B before the last W beat was accepted";
  check_b_order(w);
  assert (b_fifo[0].resp = SlvErr) = writes[w].aborted "B response code";
  for i := 0 to B_DEPTH - 2 do
    if i + 1 < b_count then
      b_fifo[i] := b_fifo[i + 1];
    end;
  end;
  undefine b_fifo[B_DEPTH - 1];
  b_count := b_count - 1;
  retire(w);
end;

-- ----------------------------------------------------------------------------
-- Decision at the TLB response
-- ----------------------------------------------------------------------------

function can_decide(w: write_t): boolean;
var s: stream_t;
begin
  s := writes[w].stream;
  if is_bad(w) then
    if is_live(s) then
      return free_slot_exists();
    end;
    return pass_count < PASS_DEPTH;
  end;
  if writes[w].fault then
    if !free_slot_exists() then
      return false;
    end;
    if !is_live(s) then
      return free_context_exists() & free_group_exists() & request_count < REQUEST_DEPTH;
    end;
    return open_group(live_context(s), writes[w].page) != GROUPS |
           (free_group_exists() & request_count < REQUEST_DEPTH);
  end;
  if is_live(s) then
    return free_slot_exists();
  end;
  return pass_count < PASS_DEPTH;
end;

procedure park(w: write_t; abort: boolean; with_group: boolean);
var c: context_t; k: slot_t; g: group_t;
begin
  k := 0;
  while !isundefined(slots[k].owner) do
    k := k + 1;
  end;
  if is_live(writes[w].stream) then
    c := live_context(writes[w].stream);
  else
    c := 0;
    while !isundefined(contexts[c].stream) do
      c := c + 1;
    end;
    contexts[c].stream := writes[w].stream;
    contexts[c].count := 0;
#ifdef NO_PASS_MARK
    contexts[c].mark := 0;
#else
    contexts[c].mark := pass_count;
#endif
  end;
  contexts[c].chain[contexts[c].count] := k;
  contexts[c].count := contexts[c].count + 1;

  slots[k].owner := w;
#ifdef COMPLETE_AT_PARK
  slots[k].complete := true;
#else
  slots[k].complete := false;
#endif
  slots[k].abort := abort;
  if with_group then
    if open_group(c, writes[w].page) != GROUPS then
      g := open_group(c, writes[w].page);
    else
      g := 0;
      while groups[g].state != GroupFree do
        g := g + 1;
      end;
      groups[g].state := GroupOpen;
      groups[g].owner := c;
      groups[g].page := writes[w].page;
      groups[g].members := 0;
      requests[request_count] := g;
      request_count := request_count + 1;
    end;
    groups[g].members := groups[g].members + 1;
    slots[k].group := g;
  end;

  writes[w].fate := Park;
  writes[w].slot := k;
end;

ruleset w: write_t do
  rule "decide"
    writes[w].phase = Lookup & writes[w].responded & older_decided(w) & can_decide(w)
  ==>
  begin
    writes[w].phase := Decided;
    undefine writes[w].responded;
    if is_bad(w) then
      if is_live(writes[w].stream) then
        park(w, true, false);
      else
        writes[w].fate := Abort;
        pass_queue[pass_count] := w;
        pass_count := pass_count + 1;
      end;
    elsif writes[w].fault then
      park(w, false, true);
    elsif is_live(writes[w].stream) then
      park(w, false, false);
    else
      writes[w].fate := Pass;
      pass_queue[pass_count] := w;
      pass_count := pass_count + 1;
    end;
    undefine writes[w].page;
    undefine writes[w].supported;
    undefine writes[w].fault;
  end;
end;

-- ----------------------------------------------------------------------------
-- Page requests and group responses
-- ----------------------------------------------------------------------------

rule "page request"
  request_count > 0
==>
var g: group_t;
begin
  g := requests[0];
  assert !software[g].waiting "page request for a group that software holds";
  software[g].waiting := true;
  software[g].generation := groups[g].generation;
  for i: 0..REQUEST_DEPTH - 1 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

procedure take_response(g: group_t; generation: boolean; code: code_t);
begin
  if groups[g].state = GroupOpen & groups[g].generation = generation &
     !(exists i: 0..REQUEST_DEPTH - 1 do i < request_count & requests[i] = g end) then
    groups[g].state := GroupAnswered;
    groups[g].code := code;
#ifdef FREE_GROUP_AT_RESPONSE
    groups[g].state := GroupFree;
    groups[g].generation := !groups[g].generation;
    undefine groups[g].owner;
    undefine groups[g].page;
    undefine groups[g].code;
#endif
  end;
end;

ruleset g: group_t; code: code_t do
  rule "page group response"
    software[g].waiting
  ==>
  begin
    software[g].waiting := false;
    take_response(g, software[g].generation, code);
    undefine software[g].generation;
  end;
end;

-- A late or foreign response must be discarded
ruleset g: group_t; generation: boolean do
  rule "stale page group response"
    stale_left > 0 & !(software[g].waiting & software[g].generation = generation)
  ==>
  begin
    stale_left := 0;
    take_response(g, generation, Success);
  end;
end;

-- ----------------------------------------------------------------------------
-- Egress AW issue point
-- ----------------------------------------------------------------------------

rule "issue from the pass queue"
  pass_count > 0 &
  (writes[pass_queue[0]].fate = Pass |
#ifdef ABORT_BEFORE_W_LAST
   abort_can_issue(pass_queue[0]))
#else
   writes[pass_queue[0]].w_accepted & abort_can_issue(pass_queue[0]))
#endif
==>
var w: write_t;
begin
  w := pass_queue[0];
  check_stream_order(w);
  writes[w].issued := true;
  if writes[w].fate = Abort then
    issue_abort(w);
  else
    issue_release(w, w);
    if !writes[w].w_accepted then
      undefine egress_w[egress_w_count - 1].data;
    end;
  end;
  pop_pass_queue();
end;

ruleset c: context_t do
  rule "issue from a context"
    !isundefined(contexts[c].stream) & contexts[c].mark = 0 &
    slot_ready(contexts[c].chain[0]) &
    (!slot_aborts(contexts[c].chain[0]) | abort_can_issue(slots[contexts[c].chain[0]].owner))
  ==>
  var k: slot_t; w: write_t; g: group_t;
  begin
    k := contexts[c].chain[0];
    w := slots[k].owner;
    assert writes[w].fate = Park & writes[w].slot = k "ownership: slot holds a foreign write";
    check_stream_order(w);
    writes[w].issued := true;
    if slot_aborts(k) then
      issue_abort(w);
    else
      assert !isundefined(slots[k].data) "data: released write has no data of its own";
      issue_release(w, slots[k].data);
    end;

    if !isundefined(slots[k].group) then
      g := slots[k].group;
      assert groups[g].state = GroupAnswered "ownership: member left a group that is not answered";
#ifdef LEAK_ON_ABORT
      if !slot_aborts(k) then
        groups[g].members := groups[g].members - 1;
      end;
#else
      groups[g].members := groups[g].members - 1;
#endif
      if groups[g].members = 0 then
        groups[g].state := GroupFree;
        groups[g].generation := !groups[g].generation;
        undefine groups[g].owner;
        undefine groups[g].page;
        undefine groups[g].code;
      end;
    end;
    undefine slots[k];

    for i := 0 to SLOTS - 2 do
      if i + 1 < contexts[c].count then
        contexts[c].chain[i] := contexts[c].chain[i + 1];
      end;
    end;
    undefine contexts[c].chain[SLOTS - 1];
    contexts[c].count := contexts[c].count - 1;
    if contexts[c].count = 0 then
      undefine contexts[c];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- NoC
-- ----------------------------------------------------------------------------

rule "master W"
  egress_w_count > 0 & !isundefined(egress_w[0].data)
==>
var w: write_t;
begin
  w := egress_w[0].write;
  assert egress_w[0].data = w "data: released write carries another write's data";
  assert !writes[w].noc_w "NoC got W twice";
  writes[w].noc_w := true;
  for i := 0 to WRITES - 2 do
    if i + 1 < egress_w_count then
      egress_w[i] := egress_w[i + 1];
    end;
  end;
  undefine egress_w[WRITES - 1];
  egress_w_count := egress_w_count - 1;
end;

-- The NoC answers each AWID in order
ruleset a: awid_t do
  rule "master B"
    exists i: write_t do
      i < noc_count & writes[noc_order[i]].awid = a & writes[noc_order[i]].noc_w &
      !(exists j: write_t do j < i & writes[noc_order[j]].awid = a end)
    end &
    b_count + (!isundefined(countdown) & remaining = 1 &
               writes[countdown].awid = a ? 2 : 1) <= B_DEPTH
  ==>
  var w: write_t; found: boolean;
  begin
    found := false;
    for i: write_t do
      if i < noc_count & !found then
        if writes[noc_order[i]].awid = a then
          w := noc_order[i];
          found := true;
        end;
      end;
    end;
    remove_noc(w);
    push_b(w, Okay);
    if !isundefined(countdown) then
      if writes[countdown].awid = a then
        remaining := remaining - 1;
        if remaining = 0 then
          push_b(countdown, SlvErr);
          undefine countdown;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "ownership: a slot is in exactly one chain while held"
  forall k: slot_t do
    chains_holding(k) = (isundefined(slots[k].owner) ? 0 : 1)
  end;

invariant "ownership: one context per stream"
  forall c: context_t do
    forall d: context_t do
      c = d | isundefined(contexts[c].stream) | isundefined(contexts[d].stream) |
      contexts[c].stream != contexts[d].stream
    end
  end;

invariant "ownership: a parked member belongs to a held group of its context"
  forall c: context_t do
    forall i: slot_t do
      isundefined(contexts[c].stream) | i >= contexts[c].count |
      isundefined(slots[contexts[c].chain[i]].group) |
      (groups[slots[contexts[c].chain[i]].group].state != GroupFree &
       groups[slots[contexts[c].chain[i]].group].owner = c)
    end
  end;

invariant "group reuse: a free group has no member and no request"
  forall g: group_t do
    groups[g].state != GroupFree |
    (!software[g].waiting &
     forall k: slot_t do isundefined(slots[k].owner) | isundefined(slots[k].group) |
                         slots[k].group != g end)
  end;

invariant "group reuse: member count matches the slots"
  forall g: group_t do
    groups[g].state = GroupFree |
    groups[g].members = members_of(g)
  end;

liveness "every write can finish"
  aw_count = 0;
