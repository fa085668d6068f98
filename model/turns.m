-- Group and host turns of the atomic unit on one vertex bank, cycle by cycle
-- Leaves out a second vertex, the other banks, lookups, the dispatch skid
-- register, FENCE, BIST, SET pointers, counters and the ingress hold.

const
  GROUP : 2;
  VERTICES : 1;

  -- A bank holds at most three live entries.
  ENTRIES : 3;

  -- Last entry age at which a hit with the same operation may coalesce
  CUTOFF : 2;

  -- turn switches
  RX_AFTER_GROUP : true;
  LINK_CLEARS_HOST_TURN : false;
  GROUP_ENTRY_ENDS_TURNS : false;

  -- Most cycles a request waits while offered to the table. An entry
  -- holds the vertex for six cycles. A link update may arrive behind its
  -- previous entry, yield a turn cycle to the group, see slot 0's entry and
  -- a host entry, yield again and see slot 1's entry, 5 + 1 + 6 + 6 + 1 + 6.
  -- A host request may arrive behind its previous entry, yield a turn
  -- cycle, see both slots' entries and a link entry, and then see a slot of
  -- the next group go first, because the side turn it yielded in has
  -- ended, 5 + 1 + 6 + 6 + 6 + 6. The dispatch group may load behind a
  -- host entry and see a link entry, a turn cycle, slot 0's entry, a host
  -- entry and another turn cycle before slot 1 enters, 5 + 6 + 1 + 6 + 6 + 1.
  LINK_WAIT : 25;
  HOST_WAIT : 30;
  GROUP_WAIT : 25;

  ADD_OPERAND : 1;
  MIN_OPERAND : 0;
  SET_OPERAND : 2;

type
  vertex_t : 0..VERTICES - 1;
  entry_index_t : scalarset(ENTRIES);
  slot_index_t : 0..GROUP - 1;
  value_t : 0..3;
  age_t : 1..5;
  kind_t : enum { ADD, MIN, GET, SET };
  outcome_t : enum { IDLE, WAIT, COALESCE, ALLOCATE };

  -- 0 no update, 1 + v an ADD of v, 1 + VERTICES + v a MIN of v
  update_choice_t : 0..2 * VERTICES;

  -- 0 no request, 1 + v a GET of v, 1 + VERTICES + v a SET of v
  host_choice_t : 0..2 * VERTICES;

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

  update_t : record
    busy : boolean;
    vertex : vertex_t;
    kind : kind_t;
  end;

  -- The host vertex register keeps its value after the request is taken,
  -- and the turn logic compares it even then.
  host_t : record
    busy : boolean;
    vertex : vertex_t;
    kind : kind_t;
  end;

  decision_t : record
    side_active : boolean;
    group_active : boolean;
    host_offered : boolean;
    host_rx_match : boolean;
    host_rx_bank : boolean;
    host_group_bank : boolean;
    rx_group_bank : boolean;
    host_yield : boolean;
    rx_yield : boolean;
    link_blocked_by_host : boolean;
    host : outcome_t;
    link : outcome_t;
    group : array [slot_index_t] of outcome_t;
  end;

var
  -- The data run has every operand and free link arrivals. The turn run
  -- keeps every value at 0 and counts waiting cycles.
  data_run : boolean;

  -- vertex bank and table
  property : array [vertex_t] of value_t;
  entry : array [entry_index_t] of entry_t;

  -- request registers
  group : array [slot_index_t] of update_t;
  link : update_t;
  host : host_t;

  -- turn registers
  side_turn : boolean;
  turn_host : boolean;
  turn_rx : boolean;
  host_after_rx : boolean;
  host_after_group : boolean;
  rx_after_group : boolean;

  -- GET in flight and its result register
  get_busy : boolean;
  getr_valid : boolean;

  -- waiting cycles
  link_wait : 0..LINK_WAIT;
  host_wait : 0..HOST_WAIT;
  group_wait : 0..GROUP_WAIT;

  -- Which request registers can take a new request at the end of the
  -- cycle, worked out from the state when it is reached.
  group_free : boolean;
  link_free : boolean;
  host_free : boolean;

  -- Reference, with every request applied in the order it enters the table
  golden : array [vertex_t] of value_t;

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

function operand_of(kind : kind_t) : value_t;
begin
  if !data_run then
    return 0;
  endif;
  switch kind
    case ADD: return ADD_OPERAND;
    case MIN: return MIN_OPERAND;
  else
    return SET_OPERAND;
  endswitch;
end;

function live_entry(v : vertex_t) : boolean;
begin
  return exists e : entry_index_t do entry[e].busy & entry[e].vertex = v endexists;
end;

-- A bank's read slot of the next cycle is the write slot of the entry in
-- stage 3.
function bank_open() : boolean;
begin
  return !exists e : entry_index_t do entry[e].busy & entry[e].age = 3 endexists;
end;

function group_has() : boolean;
begin
  return exists i : slot_index_t do group[i].busy endexists;
end;

-- Outcome of an update slot that is ready. Every slot sits on the one bank,
-- so only the first slot that misses may allocate.
function update_outcome(v : vertex_t; kind : kind_t; bank_taken : boolean) : outcome_t;
begin
  for e : entry_index_t do
    if entry[e].busy & entry[e].vertex = v then
      if entry[e].kind = kind & entry[e].age <= CUTOFF then
        return COALESCE;
      endif;
      return WAIT;
    endif;
  endfor;
  if bank_taken | !bank_open() then
    return WAIT;
  endif;
  return ALLOCATE;
end;

procedure decide(var d : decision_t);
var
  taken : boolean;
  blocked : boolean;
begin
  -- group select
  d.host_offered := host.busy & (host.kind = SET | !get_busy);
  d.side_active := (d.host_offered | link.busy) & (!group_has() | side_turn);
  d.group_active := group_has() & !d.side_active;

  -- turns between sources
  -- Every vertex sits on the one bank, so bank compares are vertex compares.
  d.host_rx_match := link.busy & host.vertex = link.vertex;
  d.host_rx_bank := d.host_rx_match;
  d.host_group_bank := exists i : slot_index_t do
                         group[i].busy & group[i].vertex = host.vertex
                       endexists;
  d.rx_group_bank := link.busy &
                     exists i : slot_index_t do
                       group[i].busy & group[i].vertex = link.vertex
                     endexists;
  d.host_yield := (host_after_rx & d.host_rx_bank) |
                  (host_after_group & d.host_group_bank);
  d.rx_yield := rx_after_group & d.rx_group_bank;
  d.link_blocked_by_host := d.host_offered & d.host_rx_match & !host_after_rx;

  -- side group
  d.host := IDLE;
  d.link := IDLE;
  taken := false;
  if d.side_active then
    if d.host_offered then
      d.host := WAIT;
      if !d.host_yield & !live_entry(host.vertex) then
        d.host := update_outcome(host.vertex, host.kind, false);
      endif;
      -- A host request that misses takes the bank's allocation even when
      -- the write slot closes it.
      taken := !d.host_yield & !live_entry(host.vertex);
    endif;
    if link.busy then
      d.link := WAIT;
      if !d.link_blocked_by_host & !d.rx_yield then
        d.link := update_outcome(link.vertex, link.kind, taken);
      endif;
    endif;
  endif;

  -- dispatch group
  for i : slot_index_t do
    d.group[i] := IDLE;
    if d.group_active & group[i].busy then
      blocked := exists j : slot_index_t do
                   j < i & group[j].busy & group[j].vertex = group[i].vertex
                 endexists;
      d.group[i] := WAIT;
      if !blocked then
        d.group[i] := update_outcome(group[i].vertex, group[i].kind, taken);
        if !live_entry(group[i].vertex) then
          taken := true;
        endif;
      endif;
    endif;
  endfor;
end;

function entered(o : outcome_t) : boolean;
begin
  return o = COALESCE | o = ALLOCATE;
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

procedure clear_update(var u : update_t);
begin
  u.busy := false;
  undefine u.vertex;
  undefine u.kind;
end;

procedure load_update(var u : update_t; c : update_choice_t);
begin
  if c = 0 then
    clear_update(u);
  else
    u.busy := true;
    u.vertex := (c - 1) % VERTICES;
    if c <= VERTICES then
      u.kind := ADD;
    else
      u.kind := MIN;
    endif;
  endif;
end;

-- A request enters the table. The reference takes it here, since order
-- between the three sources is free until then.
procedure enter(v : vertex_t; kind : kind_t; o : outcome_t;
                var merged : array [1..2] of boolean);
var
  placed : boolean;
begin
  if kind != GET then
    golden[v] := apply(kind, golden[v], operand_of(kind));
  endif;

  if o = COALESCE then
    for e : entry_index_t do
      if entry[e].busy & entry[e].vertex = v then
        assert !isundefined(entry[e].acc) "update coalesced after the merge";

        -- Coalesced operands are carried per bank and stage, so two in one
        -- cycle must go to entries of different ages. The stages have
        -- advanced already, so an early hit sees age 2.
        assert !merged[entry[e].age - 1] "two updates coalesced in one bank stage";
        merged[entry[e].age - 1] := true;
        entry[e].acc := apply(kind, entry[e].acc, operand_of(kind));
      endif;
    endfor;
  else
    placed := false;
    for e : entry_index_t do
      if !placed & !entry[e].busy then
        placed := true;
        entry[e].busy := true;
        entry[e].vertex := v;
        entry[e].kind := kind;
        entry[e].age := 1;
        if kind = GET then
          entry[e].expect := golden[v];
        else
          entry[e].acc := operand_of(kind);
        endif;
      endif;
    endfor;
    assert placed "no free entry";
  endif;
end;

procedure settle_free();
var
  d : decision_t;
begin
  decide(d);
  group_free := forall i : slot_index_t do !group[i].busy | entered(d.group[i]) endforall;
  link_free := !link.busy | entered(d.link);
  host_free := !host.busy | entered(d.host);
end;

-- One clock cycle
procedure step(group_0 : update_choice_t; group_1 : update_choice_t;
               link_choice : update_choice_t; host_choice : host_choice_t;
               getr_ready : boolean);
var
  d : decision_t;
  port_users : 0..3;
  merged : array [1..2] of boolean;
  host_taken : boolean;
  link_taken : boolean;
  group_taken : boolean;
  host_done : boolean;
  rx_done : boolean;
  group_load : boolean;
  host_turn_end : boolean;
  rx_turn_end : boolean;
  getr_load : boolean;
begin
  decide(d);
  port_users := 0;
  getr_load := false;

  -- read-modify-write stages
  for e : entry_index_t do
    alias row : entry[e] do
      if row.busy then
        switch row.age
          case 1:
            if row.kind != SET then
              port_users := port_users + 1;
              row.read_data := property[row.vertex];
            endif;

          case 3:
            if row.kind = GET then
              assert row.read_data = row.expect "GET read a wrong value";
              getr_load := true;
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
              port_users := port_users + 1;
              property[row.vertex] := row.result;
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

  -- entries into the table
  merged[1] := false;
  merged[2] := false;
  host_taken := entered(d.host);
  link_taken := entered(d.link);
  if host_taken then
    enter(host.vertex, host.kind, d.host, merged);
  endif;
  if link_taken then
    enter(link.vertex, link.kind, d.link, merged);
  endif;
  for i : slot_index_t do
    if entered(d.group[i]) then
      enter(group[i].vertex, group[i].kind, d.group[i], merged);
    endif;
  endfor;

  -- A side turn ends once the requests that were in its slots when it
  -- began have entered or yield. Requests that arrive during it do not
  -- extend it.
  host_done := !d.host_offered | d.host_yield | host_taken;
  rx_done := !link.busy | d.rx_yield | (d.link_blocked_by_host & d.host_yield) | link_taken;
  if d.side_active then
    side_turn := (turn_host & !host_done) | (turn_rx & !rx_done);
    turn_host := turn_host & !host_done;
    turn_rx := turn_rx & !rx_done;
  elsif d.group_active then
    side_turn := true;
    turn_host := true;
    turn_rx := true;
  endif;

  if host_taken then
    host_after_rx := d.host_rx_bank;
  elsif link_taken & d.host_rx_bank then
    host_after_rx := false;
  endif;

  -- Owed dispatch turns end when the group register loads, which it does
  -- only once every slot has entered.
  group_load := group_0 != 0;
  host_turn_end := group_load;
  rx_turn_end := group_load;

  -- earlier rule, any group entry on the bank
  if GROUP_ENTRY_ENDS_TURNS then
    host_turn_end := d.group_active &
                     exists i : slot_index_t do
                       entered(d.group[i]) & group[i].vertex = host.vertex
                     endexists;
    rx_turn_end := d.group_active & d.rx_group_bank &
                   exists i : slot_index_t do
                     entered(d.group[i]) & group[i].vertex = link.vertex
                   endexists;
  endif;

  -- An entry only sets an owed turn, so one on another bank cannot clear it.
  if host_turn_end | (LINK_CLEARS_HOST_TURN & link_taken & d.host_rx_match) then
    host_after_group := false;
  elsif host_taken & d.host_group_bank then
    host_after_group := true;
  endif;

  if rx_turn_end then
    rx_after_group := false;
  elsif link_taken & d.rx_group_bank then
    rx_after_group := RX_AFTER_GROUP;
  endif;

  -- GET in flight and result
  if host_taken & host.kind = GET then
    get_busy := true;
  elsif getr_valid & getr_ready then
    get_busy := false;
  endif;
  if getr_load then
    assert !getr_valid | getr_ready "GET result overwritten";
    getr_valid := true;
  elsif getr_ready then
    getr_valid := false;
  endif;

  -- waiting cycles
  if data_run then
    -- not counted
  elsif link.busy & !link_taken then
    assert link_wait < LINK_WAIT "link update waited too long";
    link_wait := link_wait + 1;
  else
    link_wait := 0;
  endif;
  if data_run then
    -- not counted
  elsif d.host_offered & !host_taken then
    assert host_wait < HOST_WAIT "host request waited too long";
    host_wait := host_wait + 1;
  elsif host_taken then
    host_wait := 0;
  endif;
  group_taken := forall i : slot_index_t do !group[i].busy | entered(d.group[i]) endforall;
  if data_run then
    -- not counted
  elsif group_has() & !group_taken then
    assert group_wait < GROUP_WAIT "dispatch group waited too long";
    group_wait := group_wait + 1;
  else
    group_wait := 0;
  endif;

  -- request registers
  for i : slot_index_t do
    if entered(d.group[i]) then
      clear_update(group[i]);
    endif;
  endfor;
  if group_0 != 0 then
    for i : slot_index_t do
      if i = 0 then
        load_update(group[i], group_0);
      else
        load_update(group[i], group_1);
      endif;
    endfor;
  endif;

  if link_taken then
    clear_update(link);
  endif;
  if link_choice != 0 then
    load_update(link, link_choice);
  endif;

  if host_taken then
    host.busy := false;
    undefine host.kind;
  endif;
  if host_choice != 0 then
    host.busy := true;
    host.vertex := (host_choice - 1) % VERTICES;
    if host_choice <= VERTICES then
      host.kind := GET;
    else
      host.kind := SET;
    endif;
  endif;

  settle_free();
end;

procedure reset_state(data : boolean);
begin
  data_run := data;
  for v : vertex_t do
    property[v] := 0;
    golden[v] := 0;
  endfor;
  for e : entry_index_t do
    clear_entry(entry[e]);
  endfor;
  for i : slot_index_t do
    clear_update(group[i]);
  endfor;
  clear_update(link);
  host.busy := false;
  host.vertex := 0;
  undefine host.kind;
  side_turn := false;
  turn_host := true;
  turn_rx := true;
  host_after_rx := false;
  host_after_group := false;
  rx_after_group := false;
  get_busy := false;
  getr_valid := false;
  link_wait := 0;
  host_wait := 0;
  group_wait := 0;
  settle_free();
end;

startstate "data run"
begin
  reset_state(true);
end;

startstate "turn run"
begin
  reset_state(false);
end;

ruleset group_0 : update_choice_t; group_1 : update_choice_t;
        link_choice : update_choice_t; host_choice : host_choice_t;
        getr_ready : boolean do
  rule "cycle"
    ((group_0 = 0 | GROUP = 1) -> group_1 = 0) &
    (group_0 != 0 -> group_free) &
    (link_choice != 0 -> link_free) &
    (host_choice != 0 -> host_free) &
    (getr_ready -> getr_valid)
  ==>
  begin
    step(group_0, group_1, link_choice, host_choice, getr_ready);
  end;
endruleset;

invariant "one live entry per vertex"
  forall e : entry_index_t do forall f : entry_index_t do
    (e != f & entry[e].busy & entry[f].busy) -> entry[e].vertex != entry[f].vertex
  endforall endforall;

invariant "property equals the serial result once its vertex is idle"
  forall v : vertex_t do
    !live_entry(v) -> property[v] = golden[v]
  endforall;
