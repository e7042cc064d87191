-- ============================================================================
-- release_pipeline.m
-- Cycle model of the release loop and its tables
-- ============================================================================

#ifndef STREAM_COUNT
#define STREAM_COUNT 1
#endif
#ifndef SLOT_COUNT
#define SLOT_COUNT 3
#endif

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  STREAMS:     STREAM_COUNT;
  SLOTS:       SLOT_COUNT;
  BANKS:       2;
  GROUPS:      2;
  PASS_DEPTH:  1;
  AW_DEPTH:    2;
  NOC_DEPTH:   1;
  ORDER_DEPTH: 6;
  B_WAITING:   4;

  -- One input event per cycle: an ingress write or one of these
  EV_NONE:     0;
  EV_W_LAST:   1;
  EV_SUCCESS:  2;
  EV_FAILURE:  EV_SUCCESS + GROUPS;
  EV_NOC_B:    EV_FAILURE + GROUPS;
  EVENTS:      EV_NOC_B + STREAMS;

  PASSED:      SLOTS;
  PASS_ABORT:  SLOTS + 1;
  W_DEPTH:     5;

type
  stream_t: 0..STREAMS - 1;
  slot_t:   0..SLOTS - 1;
  bank_t:   0..BANKS - 1;
  group_t:  0..GROUPS - 1;
  event_t:  0..EVENTS - 1;
  ident_t:  0..SLOTS + 1;

  class_t:       enum { NoWrite, Clean, Fault, Bad };
  kind_t:        enum { Member, Follower, Aborted };
  group_state_t: enum { GroupFree, GroupOpen, GroupAnswered };
  b_kind_t:      enum { NocResponse, SlvErr };

  context_r: record
    live:         boolean;
    head:         slot_t;
    head_ready:   boolean;
    next:         slot_t;
    next_ready:   boolean;
    link_pending: boolean;
    tail:         slot_t;
    count:        0..SLOTS;
    mark:         0..PASS_DEPTH;
    in_flight:    0..AW_DEPTH + 1;
  end;

  slot_r: record
    stream: stream_t;
    kind:   kind_t;
    group:  group_t;
    w_last: boolean;
    done:   boolean;
  end;

  link_queue_r: record
    address: slot_t;
    data:    slot_t;
  end;

  group_r: record
    state:    group_state_t;
    success:  boolean;
    members:  0..SLOTS;
    owner:    stream_t;
    answered: boolean;
  end;

  pass_r: record
    stream: stream_t;
    abort:  boolean;
    w_done: boolean;
  end;

  aw_r: record
    stream: stream_t;
    abort:  boolean;
    w_done: boolean;
    parked: boolean;
  end;

  b_wait_r: record
    kind:   b_kind_t;
    w_done: boolean;
  end;

  response_r: record
    group:   group_t;
    success: boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  contexts:    array [stream_t] of context_r;
  round_robin: stream_t;
  slots:       array [slot_t] of slot_r;
  link_memory: array [slot_t] of slot_t;
  tag_memory:  array [slot_t] of stream_t;
  data_memory: array [slot_t] of stream_t;
  link_queue:  array [bank_t] of link_queue_r;
  link_data:   slot_t;
  w_route:     array [0..W_DEPTH - 1] of ident_t;
  w_count:     0..W_DEPTH;
  groups:      array [group_t] of group_r;

  response_port:  response_r;
  response_ready: group_t;

  pass_queue:  array [0..PASS_DEPTH - 1] of pass_r;
  pass_count:  0..PASS_DEPTH;
  tag_read:    slot_t;
  tag_stream:  stream_t;
  aw_fifo:     array [0..AW_DEPTH - 1] of aw_r;
  aw_count:    0..AW_DEPTH;
  noc_count:   array [stream_t] of 0..NOC_DEPTH;
  countdown:   stream_t;
  remaining:   0..NOC_DEPTH;

  -- Checker state: ingress order per stream, B kinds per AWID in issue order
  order:       array [stream_t] of array [0..ORDER_DEPTH - 1] of ident_t;
  order_count: array [stream_t] of 0..ORDER_DEPTH;
  b_wait:      array [stream_t] of array [0..B_WAITING - 1] of b_wait_r;
  b_count:     array [stream_t] of 0..B_WAITING;

-- ----------------------------------------------------------------------------
-- Table lookups
-- ----------------------------------------------------------------------------

function slot_ready(k: slot_t): boolean;
begin
  if !slots[k].done then
    return false;
  end;
  if slots[k].kind != Member then
    return true;
  end;
  return groups[slots[k].group].state = GroupAnswered;
end;

function slot_aborts(k: slot_t): boolean;
begin
  if slots[k].kind = Aborted then
    return true;
  end;
  if slots[k].kind = Follower then
    return false;
  end;
  return !groups[slots[k].group].success;
end;

-- A link read takes a queued write of its address ahead of the macro
function read_link(k: slot_t): slot_t;
begin
#ifndef NO_LINK_FORWARD
  if !isundefined(link_queue[k % BANKS].address) then
    if link_queue[k % BANKS].address = k then
      return link_queue[k % BANKS].data;
    end;
  end;
#endif
  return link_memory[k];
end;

function free_slot(): ident_t;
begin
  for k: slot_t do
    if isundefined(slots[k].stream) then
      return k;
    end;
  end;
  return PASSED;
end;

function open_group(s: stream_t): 0..GROUPS;
begin
  for g: group_t do
    if groups[g].state = GroupOpen & groups[g].owner = s then
      return g;
    end;
  end;
  return GROUPS;
end;

function free_group(): 0..GROUPS;
begin
  for g: group_t do
    if groups[g].state = GroupFree then
      return g;
    end;
  end;
  return GROUPS;
end;

-- ----------------------------------------------------------------------------
-- Checker helpers
-- ----------------------------------------------------------------------------

procedure push_order(s: stream_t; id: ident_t);
begin
  assert order_count[s] < ORDER_DEPTH "order checker overflow";
  order[s][order_count[s]] := id;
  order_count[s] := order_count[s] + 1;
end;

procedure pop_order(s: stream_t; id: ident_t);
begin
  assert order_count[s] > 0 & order[s][0] = id
    "order: write leaves ahead of an older write of its stream";
  for i: 0..ORDER_DEPTH - 1 do
    if i + 1 < order_count[s] then
      order[s][i] := order[s][i + 1];
    end;
  end;
  order_count[s] := order_count[s] - 1;
  undefine order[s][order_count[s]];
end;

procedure push_b(s: stream_t; kind: b_kind_t; w_done: boolean);
begin
  assert b_count[s] < B_WAITING "B checker overflow";
  b_wait[s][b_count[s]].kind := kind;
  b_wait[s][b_count[s]].w_done := w_done;
  b_count[s] := b_count[s] + 1;
end;

procedure give_b(s: stream_t; kind: b_kind_t);
begin
  assert b_count[s] > 0 & b_wait[s][0].kind = kind
    "order: B response out of order for its AWID";
  assert kind = NocResponse | b_wait[s][0].w_done
    "SLVERR before the last W beat was accepted";
  for i: 0..B_WAITING - 1 do
    if i + 1 < b_count[s] then
      b_wait[s][i] := b_wait[s][i + 1];
    end;
  end;
  b_count[s] := b_count[s] - 1;
  undefine b_wait[s][b_count[s]];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine contexts;
  for s: stream_t do
    contexts[s].live := false;
  end;
  round_robin := 0;
  undefine slots;
  undefine link_memory;
  undefine tag_memory;
  undefine data_memory;
  undefine link_queue;
  undefine link_data;
  undefine w_route;
  w_count := 0;
  undefine groups;
  for g: group_t do
    groups[g].state := GroupFree;
  end;
  undefine response_port;
  undefine response_ready;
  undefine pass_queue;
  pass_count := 0;
  undefine tag_read;
  undefine tag_stream;
  undefine aw_fifo;
  aw_count := 0;
  for s: stream_t do
    noc_count[s] := 0;
  end;
  undefine countdown;
  remaining := 0;
  undefine order;
  undefine b_wait;
  for s: stream_t do
    order_count[s] := 0;
    b_count[s] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

function ingress_accepts(s: stream_t; class: class_t): boolean;
var parks: boolean;
begin
  if class = NoWrite then
    return true;
  end;
  if w_count = W_DEPTH then
    return false;
  end;
  parks := class = Fault | contexts[s].live;
  if !parks then
    return pass_count < PASS_DEPTH;
  end;
  if free_slot() = PASSED then
    return false;
  end;
  if contexts[s].live & contexts[s].count > 0 then
    if !isundefined(link_queue[contexts[s].tail % BANKS].address) then
      return false;
    end;
  end;
  if class = Fault & open_group(s) = GROUPS then
    return free_group() != GROUPS;
  end;
  return true;
end;

function event_possible(e: event_t): boolean;
var k: slot_t; g: group_t;
begin
  if e = EV_W_LAST then
    return w_count > 0;
  elsif e >= EV_SUCCESS & e < EV_NOC_B then
    g := (e - EV_SUCCESS) % GROUPS;
    return groups[g].state = GroupOpen & !groups[g].answered;
  elsif e >= EV_NOC_B then
    return noc_count[e - EV_NOC_B] > 0;
  end;
  return true;
end;

ruleset s: stream_t; class: class_t; e: event_t do
  rule "cycle"
    (class != NoWrite | s = 0) & (class = NoWrite | e = EV_NONE) &
    (class != Bad | !contexts[s].live) &
    ingress_accepts(s, class) & event_possible(e)
  ==>
  var
    slot_choice: ident_t;
    join:        0..GROUPS;
    fresh:       0..GROUPS;
    can_pick:    boolean;
    picked:      0..STREAMS;
    new_slot:    ident_t;
    appending:   boolean;
    append_to:   slot_t;
    link_read:   ident_t;
    g:           0..GROUPS;
    k:           slot_t;
    a:           stream_t;
    entry:       aw_r;
    issued:      boolean;
    w_taken:     boolean;
  begin
    slot_choice := free_slot();
    join := open_group(s);
    fresh := free_group();
    can_pick := (isundefined(tag_read) ? 0 : 1) + aw_count < AW_DEPTH + 1;

    -- Next slot from last cycle's link read
    for c: stream_t do
      if contexts[c].live then
        if contexts[c].link_pending then
          contexts[c].next := link_data;
          contexts[c].next_ready := slot_ready(link_data);
          contexts[c].link_pending := false;
        end;
      end;
    end;
    undefine link_data;

    -- NoC responses, then any SLVERR they release
    if e >= EV_NOC_B then
      a := e - EV_NOC_B;
      noc_count[a] := noc_count[a] - 1;
      give_b(a, NocResponse);
      if !isundefined(countdown) then
        if countdown = a then
          remaining := remaining - 1;
          if remaining = 0 then
            give_b(a, SlvErr);
            undefine countdown;
          end;
        end;
      end;
    end;

    -- In-order AW issue point
    if aw_count > 0 then
      entry := aw_fifo[0];
      a := entry.stream;
      issued := false;
      if entry.abort then
        if noc_count[a] = 0 then
          push_b(a, SlvErr, entry.w_done);
          give_b(a, SlvErr);
          issued := true;
        elsif isundefined(countdown) then
          push_b(a, SlvErr, entry.w_done);
          countdown := a;
          remaining := noc_count[a];
          issued := true;
        end;
      elsif noc_count[a] < NOC_DEPTH then
        push_b(a, NocResponse, true);
        noc_count[a] := noc_count[a] + 1;
        issued := true;
      end;
      if issued then
        if aw_count = 2 then
          aw_fifo[0] := aw_fifo[1];
        end;
        aw_count := aw_count - 1;
        undefine aw_fifo[aw_count];
      end;
    end;

    -- Tag read result enters the issue point ahead of the pass queue
    if !isundefined(tag_read) & aw_count < AW_DEPTH then
      k := tag_read;
      a := tag_stream;
      assert !isundefined(slots[k].stream) & tag_memory[k] = a & slots[k].stream = a
        "ownership: released slot belongs to another write";
      assert slots[k].done "data: slot released before it was complete";
      pop_order(a, k);
      aw_fifo[aw_count].stream := a;
      aw_fifo[aw_count].parked := true;
      aw_fifo[aw_count].abort := slot_aborts(k);
      aw_fifo[aw_count].w_done := true;
      if !slot_aborts(k) then
        assert data_memory[k] = a "data: released write carries foreign data";
      end;
      aw_count := aw_count + 1;
      contexts[a].in_flight := contexts[a].in_flight - 1;

      if slots[k].kind = Member then
        g := slots[k].group;
        assert groups[g].state = GroupAnswered "ownership: member left an unanswered group";
        groups[g].members := groups[g].members - 1;
        if groups[g].members = 0 then
          undefine groups[g];
          groups[g].state := GroupFree;
        end;
      end;
      undefine slots[k];
      undefine link_memory[k];
      undefine tag_memory[k];
      undefine data_memory[k];
      undefine tag_read;
      undefine tag_stream;
    elsif pass_count > 0 & aw_count < AW_DEPTH & isundefined(tag_read) then
      if !pass_queue[0].abort | pass_queue[0].w_done then
        pop_order(pass_queue[0].stream, PASSED);
        aw_fifo[aw_count].stream := pass_queue[0].stream;
        aw_fifo[aw_count].parked := false;
        aw_fifo[aw_count].abort := pass_queue[0].abort;
        aw_fifo[aw_count].w_done := pass_queue[0].w_done | !pass_queue[0].abort;
        aw_count := aw_count + 1;
        for i: 0..PASS_DEPTH - 1 do
          if i + 1 < pass_count then
            pass_queue[i] := pass_queue[i + 1];
          end;
        end;
        pass_count := pass_count - 1;
        undefine pass_queue[pass_count];
        for c: stream_t do
#ifdef MARK_SKIPS_ABORTS
          if contexts[c].live & !aw_fifo[aw_count - 1].abort then
#else
          if contexts[c].live then
#endif
            if contexts[c].mark > 0 then
              contexts[c].mark := contexts[c].mark - 1;
            end;
          end;
        end;
      end;
    end;

    -- Pick over contexts with a ready head
    picked := STREAMS;
    if can_pick then
      for i: stream_t do
        if picked = STREAMS then
          a := (round_robin + i) % STREAMS;
          if contexts[a].live then
            if contexts[a].count > 0 & contexts[a].head_ready & contexts[a].mark = 0 then
              picked := a;
            end;
          end;
        end;
      end;
    end;

    -- Ingress decision
    new_slot := PASSED;
    appending := false;
    if class != NoWrite then
      if class = Fault | contexts[s].live then
        new_slot := slot_choice;
        k := slot_choice;
        slots[k].stream := s;
        slots[k].w_last := false;
        slots[k].done := false;
        if class = Fault then
          slots[k].kind := Member;
          g := join;
          if g = GROUPS then
            g := fresh;
            groups[g].state := GroupOpen;
            groups[g].owner := s;
            groups[g].members := 0;
            groups[g].answered := false;
          end;
          groups[g].members := groups[g].members + 1;
          slots[k].group := g;
        elsif class = Bad then
          slots[k].kind := Aborted;
        else
          slots[k].kind := Follower;
        end;
        tag_memory[k] := s;
        push_order(s, k);
        w_route[w_count] := k;
        w_count := w_count + 1;
        if !contexts[s].live then
          contexts[s].live := true;
          contexts[s].count := 0;
          contexts[s].in_flight := 0;
          contexts[s].link_pending := false;
          contexts[s].head_ready := false;
          contexts[s].next_ready := false;
#ifdef NO_PASS_MARK
          contexts[s].mark := 0;
#else
          contexts[s].mark := pass_count;
#endif
        end;
        if contexts[s].count > 0 then
          appending := true;
          append_to := contexts[s].tail;
        end;
      else
        pass_queue[pass_count].stream := s;
        pass_queue[pass_count].abort := class = Bad;
        pass_queue[pass_count].w_done := false;
        pass_count := pass_count + 1;
        push_order(s, PASSED);
        w_route[w_count] := class = Bad ? PASS_ABORT : PASSED;
        w_count := w_count + 1;
      end;
    end;

    -- Head advance, with the link read for the new next slot
    link_read := PASSED;
    if picked != STREAMS then
      round_robin := (picked + 1) % STREAMS;
      tag_read := contexts[picked].head;
      tag_stream := picked;
      contexts[picked].in_flight := contexts[picked].in_flight + 1;
      contexts[picked].count := contexts[picked].count - 1;
      if contexts[picked].count = 0 then
        undefine contexts[picked].head;
        contexts[picked].head_ready := false;
        undefine contexts[picked].tail;
      else
        contexts[picked].head := contexts[picked].next;
        contexts[picked].head_ready := contexts[picked].next_ready;
        undefine contexts[picked].next;
        contexts[picked].next_ready := false;
        if contexts[picked].count >= 2 then
          link_read := contexts[picked].head;
          link_data := read_link(link_read);
#ifndef NO_LINK_FORWARD
          if appending & picked = s then
            if append_to = link_read then
              link_data := new_slot;
            end;
          end;
#endif
          contexts[picked].link_pending := true;
        end;
      end;
    end;

    -- Append the parked write to its chain
    if new_slot != PASSED then
      if contexts[s].count = 0 then
        contexts[s].head := new_slot;
        contexts[s].head_ready := slot_ready(new_slot);
      elsif contexts[s].count = 1 then
        contexts[s].next := new_slot;
        contexts[s].next_ready := slot_ready(new_slot);
      end;
      if appending then
        link_queue[append_to % BANKS].address := append_to;
        link_queue[append_to % BANKS].data := new_slot;
      end;
      contexts[s].tail := new_slot;
      contexts[s].count := contexts[s].count + 1;
    end;

    -- Write queues drain where the release does not read the bank
    for q: bank_t do
      if !isundefined(link_queue[q].address) & (link_read = PASSED | link_read % BANKS != q) &
         !(appending & append_to % BANKS = q) then
        if !isundefined(slots[link_queue[q].address].stream) then
          link_memory[link_queue[q].address] := link_queue[q].data;
        end;
        undefine link_queue[q];
      end;
    end;

    -- Last W beat of the oldest write, in AW order
    if e = EV_W_LAST then
      if w_route[0] < SLOTS then
        k := w_route[0];
        slots[k].w_last := true;
        if slots[k].kind != Aborted then
          data_memory[k] := slots[k].stream;
        end;
      elsif w_route[0] = PASS_ABORT then
        w_taken := false;
        for i: 0..PASS_DEPTH - 1 do
          if !w_taken & i < pass_count then
            if pass_queue[i].abort & !pass_queue[i].w_done then
              pass_queue[i].w_done := true;
              w_taken := true;
            end;
          end;
        end;
      end;
      for i: 0..W_DEPTH - 1 do
        if i + 1 < w_count then
          w_route[i] := w_route[i + 1];
        end;
      end;
      w_count := w_count - 1;
      undefine w_route[w_count];
    end;

    -- Complete slots and their ready bits
    for j: slot_t do
      if !isundefined(slots[j].stream) then
        if !slots[j].done & slots[j].w_last then
          slots[j].done := true;
          for c: stream_t do
            if contexts[c].live & contexts[c].count > 0 then
              if contexts[c].head = j then
                contexts[c].head_ready := slot_ready(j);
              end;
              if contexts[c].count > 1 & !contexts[c].link_pending then
                if contexts[c].next = j then
                  contexts[c].next_ready := slot_ready(j);
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Group response: ready bits, then group state, then the port register
    if !isundefined(response_ready) then
      g := response_ready;
      for c: stream_t do
        if contexts[c].live & contexts[c].count > 0 then
          if slots[contexts[c].head].kind = Member then
            if slots[contexts[c].head].group = g then
              contexts[c].head_ready := slot_ready(contexts[c].head);
            end;
          end;
#ifndef NO_NEXT_UPDATE
          if contexts[c].count > 1 & !contexts[c].link_pending then
            if slots[contexts[c].next].kind = Member then
              if slots[contexts[c].next].group = g then
                contexts[c].next_ready := slot_ready(contexts[c].next);
              end;
            end;
          end;
#endif
        end;
      end;
      undefine response_ready;
    end;
    if !isundefined(response_port.group) then
      g := response_port.group;
      groups[g].state := GroupAnswered;
      groups[g].success := response_port.success;
      response_ready := g;
      undefine response_port;
    end;
    if e >= EV_SUCCESS & e < EV_NOC_B then
      g := (e - EV_SUCCESS) % GROUPS;
      response_port.group := g;
      response_port.success := e < EV_FAILURE;
      groups[g].answered := true;
    end;

    -- A context frees when its last write has passed the issue point
    for c: stream_t do
      if contexts[c].live then
        if contexts[c].count = 0 & contexts[c].in_flight = 0 then
          undefine contexts[c];
          contexts[c].live := false;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "ownership: a held slot is on the chain of its own stream"
  forall k: slot_t do
    isundefined(slots[k].stream) | contexts[slots[k].stream].live
  end;

invariant "ready: a ready bit never runs ahead of the tables"
  forall c: stream_t do
    !contexts[c].live | contexts[c].count = 0 |
    ((contexts[c].head_ready -> slot_ready(contexts[c].head)) &
     (contexts[c].count < 2 | contexts[c].link_pending |
      (contexts[c].next_ready -> slot_ready(contexts[c].next))))
  end;

invariant "ready: ready bits are exact once no group response is in flight"
  forall c: stream_t do
    !contexts[c].live | contexts[c].count = 0 |
    !isundefined(response_port.group) | !isundefined(response_ready) |
    (contexts[c].head_ready = slot_ready(contexts[c].head) &
     (contexts[c].count < 2 | contexts[c].link_pending |
      contexts[c].next_ready = slot_ready(contexts[c].next)))
  end;

invariant "group reuse: a free group has no member"
  forall g: group_t do
    groups[g].state != GroupFree |
    forall k: slot_t do
      isundefined(slots[k].stream) | slots[k].kind != Member | slots[k].group != g
    end
  end;
