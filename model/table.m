-- Pending-address table and read-modify-write pipeline of the atomic unit, cycle by cycle

const
  GROUP : 2;
  ENTRIES : 2;

  -- Both vertices sit in one vertex bank, so they compete for its port.
  VERTICES : 2;

  -- Last entry age at which a hit with the same operation may coalesce.
  -- The write value is sampled at the end of age 3 and the merge takes one
  -- cycle, so the accumulated value must be final at the end of age 2.
  CUTOFF : 2;

  -- Cycles a pointer lookup waits before it stops new allocations (16 in
  -- the design), and cycles from then until it must have issued. The drain
  -- is six, not five, because a SET allocated just before the stop holds
  -- the lookup until the SET retires at t+5.
  LOOKUP_AGE : 2;
  LOOKUP_DRAIN : 6;

  -- Cycles a group may wait in the port run. Two SETs and an ADD to one
  -- vertex, with lookups stopping allocations in between, take 13.
  GROUP_WAIT : 13;

  -- ADD always adds 1, which is enough to see a lost or repeated update.
  -- MIN takes either operand, so a lost MIN can be seen too, and SET
  -- writes the high one.
  ADD_OPERAND : 1;
  LOW_OPERAND : 0;
  HIGH_OPERAND : 2;

type
  vertex_t : 0..VERTICES - 1;
  entry_index_t : scalarset(ENTRIES);
  slot_index_t : 0..GROUP - 1;
  value_t : 0..3;
  age_t : 1..5;
  kind_t : enum { ADD, MIN, GET, SET };
  outcome_t : enum { IDLE, ORDER_WAIT, STALL, COALESCE, ALLOCATE };

  -- Requests are ADD, MIN low, MIN high, GET and SET high, in that order
  -- for each vertex. Choice 0 is no request.
  choice_t : 0..5 * VERTICES;

  -- 0 nothing, 1 + v a pointer lookup of vertex v
  side_t : 0..VERTICES;

  entry_t : record
    busy : boolean;
    vertex : vertex_t;
    kind : kind_t;
    age : age_t;
    acc : value_t;
    read_data : value_t;
    result : value_t;
    expect : value_t;
  end;

  slot_t : record
    busy : boolean;
    vertex : vertex_t;
    kind : kind_t;
    operand : value_t;
    expect : value_t;
  end;

  lookup_t : record
    busy : boolean;
    vertex : vertex_t;
    wait : 0..LOOKUP_AGE + LOOKUP_DRAIN - 1;
  end;

var
  -- The data run has every operand and no pointer lookups. The port run
  -- has lookups and keeps every value at 0.
  data_run : boolean;

  -- vertex bank
  property : array [vertex_t] of value_t;
  pointer : array [vertex_t] of boolean;

  -- pending-address table and input group
  entry : array [entry_index_t] of entry_t;
  group : array [slot_index_t] of slot_t;
  group_ready : boolean;
  group_wait : 0..GROUP_WAIT;

  -- Bank port schedule, indexed by cycles from now. Index 4 is always
  -- free at the start of a cycle and is kept for the allocation check.
  reserved : array [0..4] of boolean;

  lookup : lookup_t;

  -- Reference. Values take every request in arrival order, pointers take
  -- every SET as it enters the table.
  golden : array [vertex_t] of value_t;
  golden_pointer : array [vertex_t] of boolean;
  unanswered : 0..8;

function apply(kind : kind_t; old : value_t; operand : value_t) : value_t;
begin
  switch kind
    case ADD: return (old + operand) % 4;
    case MIN: if operand < old then return operand; else return old; endif;
    case SET: return operand;
  else
    return old;
  endswitch;
end;

function coalescing(kind : kind_t) : boolean;
begin
  return kind = ADD | kind = MIN;
end;

function live_entry(v : vertex_t) : boolean;
begin
  return exists e : entry_index_t do entry[e].busy & entry[e].vertex = v endexists;
end;

function free_entry() : boolean;
begin
  return exists e : entry_index_t do !entry[e].busy endexists;
end;

function allocation_stopped() : boolean;
begin
  return lookup.busy & lookup.wait >= LOOKUP_AGE;
end;

-- Outcome of slot i in this cycle, given whether an earlier slot of the
-- group already took the bank's allocation
function slot_outcome(i : slot_index_t; bank_taken : boolean) : outcome_t;
begin
  alias s : group[i] do
    if !s.busy then
      return IDLE;
    endif;

    -- in-group order
    for j : slot_index_t do
      if j < i & group[j].busy & group[j].vertex = s.vertex then
        return ORDER_WAIT;
      endif;
    endfor;

    -- hit
    for e : entry_index_t do
      if entry[e].busy & entry[e].vertex = s.vertex then
        if coalescing(s.kind) & entry[e].kind = s.kind & entry[e].age <= CUTOFF then
          return COALESCE;
        else
          return STALL;
        endif;
      endif;
    endfor;

    -- miss: one allocation per bank and cycle, read and write slots free
    if bank_taken | reserved[1] | reserved[4] | allocation_stopped() | !free_entry() then
      return STALL;
    endif;
    return ALLOCATE;
  endalias;
end;

procedure decide(var outcome : array [slot_index_t] of outcome_t);
var
  taken : boolean;
begin
  taken := false;
  for i : slot_index_t do
    outcome[i] := slot_outcome(i, taken);
    if outcome[i] = ALLOCATE then
      taken := true;
    endif;
  endfor;
end;

function group_drains() : boolean;
var
  outcome : array [slot_index_t] of outcome_t;
begin
  decide(outcome);
  return forall i : slot_index_t do outcome[i] != ORDER_WAIT & outcome[i] != STALL endforall;
end;

function choice_allowed(c : choice_t) : boolean;
begin
  if c = 0 | data_run then
    return true;
  endif;

  -- The port run needs only one request of each kind.
  return (c - 1) / VERTICES != 2;
end;

function side_allowed(side : side_t) : boolean;
begin
  return side = 0 | !data_run & !lookup.busy;
end;

procedure clear_entry(var e : entry_t);
begin
  e.busy := false;
  undefine e.vertex;
  undefine e.kind;
  undefine e.age;
  undefine e.acc;
  undefine e.read_data;
  undefine e.result;
  undefine e.expect;
end;

procedure clear_slot(var s : slot_t);
begin
  s.busy := false;
  undefine s.vertex;
  undefine s.kind;
  undefine s.operand;
  undefine s.expect;
end;

procedure clear_lookup();
begin
  lookup.busy := false;
  undefine lookup.vertex;
  lookup.wait := 0;
end;

-- Arrival of a new request in slot i. The reference takes it in slot order.
procedure load_slot(i : slot_index_t; c : choice_t);
var
  v : vertex_t;
begin
  alias s : group[i] do
    if c = 0 then
      clear_slot(s);
    else
      v := (c - 1) % VERTICES;
      s.busy := true;
      s.vertex := v;
      switch (c - 1) / VERTICES
        case 0: s.kind := ADD; s.operand := ADD_OPERAND;
        case 1: s.kind := MIN; s.operand := LOW_OPERAND;
        case 2: s.kind := MIN; s.operand := HIGH_OPERAND;
        case 3: s.kind := GET; undefine s.operand;
        case 4: s.kind := SET; s.operand := HIGH_OPERAND;
      endswitch;

      -- The port run keeps every value at 0.
      if !data_run & s.kind != GET then
        s.operand := 0;
      endif;

      if s.kind = GET then
        s.expect := golden[v];
      else
        undefine s.expect;
        golden[v] := apply(s.kind, golden[v], s.operand);
      endif;
    endif;
  endalias;
end;

-- One clock cycle
procedure step(choice_0 : choice_t; choice_1 : choice_t; side : side_t);
var
  outcome : array [slot_index_t] of outcome_t;
  port_users : 0..3;
  slot_reserved : boolean;
  issue : boolean;
  was_stopped : boolean;
  placed : boolean;
begin
  -- decisions from the state at the start of the cycle
  decide(outcome);
  slot_reserved := reserved[0];
  was_stopped := allocation_stopped();
  port_users := 0;

  -- pointer lookup
  if lookup.busy then
    issue := !slot_reserved &
             !exists e : entry_index_t do
                entry[e].busy & entry[e].kind = SET & entry[e].vertex = lookup.vertex
              endexists;
    if issue then
      assert pointer[lookup.vertex] = golden_pointer[lookup.vertex] "lookup read a stale pointer";
      port_users := port_users + 1;
      clear_lookup();
    else
      assert lookup.wait + 1 < LOOKUP_AGE + LOOKUP_DRAIN "lookup waited too long";
      lookup.wait := lookup.wait + 1;
    endif;
  endif;

  -- read-modify-write stages
  for e : entry_index_t do
    alias row : entry[e] do
      if row.busy then
        switch row.age
          case 1:
            if row.kind != SET then
              assert slot_reserved "read in a slot that was not reserved";
              port_users := port_users + 1;
              row.read_data := property[row.vertex];
            endif;

          case 3:
            if row.kind = GET then
              assert row.read_data = row.expect "GET missed an earlier update";
              unanswered := unanswered - 1;
            elsif row.kind = SET then
              row.result := row.acc;
            else
              row.result := apply(row.kind, row.read_data, row.acc);
            endif;
            undefine row.acc;
            undefine row.read_data;
            undefine row.expect;

          case 4:
            if row.kind != GET then
              assert slot_reserved "write in a slot that was not reserved";
              port_users := port_users + 1;
              property[row.vertex] := row.result;
              if row.kind = SET & !data_run then
                pointer[row.vertex] := !pointer[row.vertex];
              endif;
            endif;
            undefine row.result;
        endswitch;

        if row.age = 5 then
          clear_entry(row);
        else
          row.age := row.age + 1;
        endif;
      endif;
    endalias;
  endfor;

  assert port_users <= 1 "bank port used twice in one cycle";

  -- port schedule advances
  for k : 0..3 do
    reserved[k] := reserved[k + 1];
  endfor;
  reserved[4] := false;

  -- hit detection and allocation for the group
  for i : slot_index_t do
    alias s : group[i] do
      switch outcome[i]
        case COALESCE:
          if s.kind = GET then
            unanswered := unanswered + 1;
          endif;

          -- A hit that comes after the merge has read the accumulated
          -- value is lost, as it would be in the hardware.
          for e : entry_index_t do
            if entry[e].busy & entry[e].vertex = s.vertex & !isundefined(entry[e].acc) then
              entry[e].acc := apply(s.kind, entry[e].acc, s.operand);
            endif;
          endfor;
          clear_slot(s);

        case ALLOCATE:
          assert !was_stopped "allocation while allocations are stopped";
          placed := false;
          for e : entry_index_t do
            if !placed & !entry[e].busy then
              placed := true;
              entry[e].busy := true;
              entry[e].vertex := s.vertex;
              entry[e].kind := s.kind;
              entry[e].age := 1;
              if s.kind = GET then
                entry[e].expect := s.expect;
                unanswered := unanswered + 1;
              else
                entry[e].acc := s.operand;
              endif;
              if s.kind = SET & !data_run then
                golden_pointer[s.vertex] := !golden_pointer[s.vertex];
              endif;
            endif;
          endfor;
          assert placed "no free entry";

          -- read slot t+1 and write slot t+4
          reserved[0] := true;
          reserved[3] := true;
          clear_slot(s);
      endswitch;
    endalias;
  endfor;

  -- A group waits behind hits, the port schedule and aged lookups. The
  -- data run has only the first two, so the port run alone counts.
  if exists i : slot_index_t do group[i].busy endexists & !data_run then
    assert group_wait < GROUP_WAIT "group waited too long";
    group_wait := group_wait + 1;
  else
    group_wait := 0;
  endif;

  -- next group, taken whole once the present one has drained
  if choice_0 != 0 then
    load_slot(0, choice_0);
    load_slot(1, choice_1);
  endif;

  -- next lookup
  if side > 0 then
    lookup.busy := true;
    lookup.vertex := side - 1;
    lookup.wait := 0;
  endif;

  group_ready := group_drains();
end;

procedure reset_state(data : boolean);
begin
  data_run := data;
  for v : vertex_t do
    property[v] := 0;
    pointer[v] := false;
    golden[v] := 0;
    golden_pointer[v] := false;
  endfor;
  for e : entry_index_t do
    clear_entry(entry[e]);
  endfor;
  for i : slot_index_t do
    clear_slot(group[i]);
  endfor;
  group_ready := true;
  group_wait := 0;
  unanswered := 0;
  for k : 0..4 do
    reserved[k] := false;
  endfor;
  clear_lookup();
end;

startstate "data run"
begin
  reset_state(true);
end;

startstate "port run"
begin
  reset_state(false);
end;

ruleset choice_0 : choice_t; choice_1 : choice_t; side : side_t do
  rule "cycle"
    (choice_0 = 0 -> choice_1 = 0) &
    (choice_0 != 0 -> group_ready) &
    choice_allowed(choice_0) & choice_allowed(choice_1) & side_allowed(side)
  ==>
  begin
    step(choice_0, choice_1, side);
  end;
endruleset;

invariant "one live entry per vertex"
  forall e : entry_index_t do forall f : entry_index_t do
    (e != f & entry[e].busy & entry[f].busy) -> entry[e].vertex != entry[f].vertex
  endforall endforall;

invariant "property equals the serial result once its vertex is idle"
  forall v : vertex_t do
    (!live_entry(v) &
     !exists i : slot_index_t do group[i].busy & group[i].vertex = v endexists)
    -> property[v] = golden[v]
  endforall;

invariant "every GET answered once"
  unanswered = 0 |
  exists e : entry_index_t do entry[e].busy & entry[e].kind = GET & entry[e].age <= 3 endexists;
