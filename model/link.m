-- Credit link between neighbor tiles A and B, cycle by cycle on the shared core clock

const
  -- Three receive entries stand in for the design's eight. The peer can
  -- still come up to a partly full buffer, and the run stays near a minute.
  DEPTH : 3;
  QUEUE : 1;

  -- Shortest synchronized reset, in cycles. A reset can start again in any
  -- cycle, so every longer reset is covered too. Two cycles lose the race
  -- between a credit in flight and the peer's reset.
  RESET_HOLD : 3;

  -- The credit count balances from the third cycle after the last reset
  -- (up bit, peer's boundary register, grant count).
  SETTLE : 3;

type
  tile_t : 0..1;
  count_t : 0..DEPTH;
  seq_t : 0..3;

  message_t : record
    valid : boolean;
    seq : seq_t;
  end;

  tile_state_t : record
    reset_left : 0..RESET_HOLD;
    up : boolean;

    -- boundary registers
    peer_up_q : boolean;
    credit_in_q : boolean;
    message_in_q : message_t;

    -- transmitter
    queue : 0..QUEUE;
    credits : count_t;
    message_out_q : message_t;

    -- receiver
    buffer : array [0..DEPTH - 1] of seq_t;
    count : count_t;
    peer_up_seen : boolean;
    owed : count_t;
    credit_out_q : boolean;

    -- checker state
    next_seq : seq_t;
    expect_seq : seq_t;
    synced : boolean;
    outstanding : count_t;
  end;

var
  tile : array [tile_t] of tile_state_t;
  quiet : 0..SETTLE;
  resets_over : boolean;

function peer(t : tile_t) : tile_t;
begin
  return 1 - t;
end;

procedure clear_message(var m : message_t);
begin
  m.valid := false;
  undefine m.seq;
end;

procedure hold_in_reset(var s : tile_state_t);
begin
  s.up := false;
  s.peer_up_q := false;
  s.credit_in_q := false;
  clear_message(s.message_in_q);
  s.queue := 0;
  s.credits := 0;
  clear_message(s.message_out_q);
  undefine s.buffer;
  s.count := 0;
  s.peer_up_seen := false;
  s.owed := 0;
  s.credit_out_q := false;
  undefine s.expect_seq;
  s.synced := false;
  s.outstanding := 0;
end;

-- Credits the transmitter of tile t may still spend, wherever they are
function credits_in_loop(t : tile_t) : 0..4 * DEPTH + 4;
var
  total : 0..4 * DEPTH + 4;
begin
  alias tx : tile[t]; rx : tile[peer(t)] do
    total := tx.credits + rx.count + rx.owed;
    if tx.credit_in_q then total := total + 1; endif;
    if tx.message_out_q.valid then total := total + 1; endif;
    if rx.message_in_q.valid then total := total + 1; endif;
    if rx.credit_out_q then total := total + 1; endif;
  endalias;
  return total;
end;

-- One clock cycle of both tiles
procedure step(start_reset : array [tile_t] of boolean;
               offer : array [tile_t] of boolean;
               drain : array [tile_t] of boolean);
var
  now : array [tile_t] of tile_state_t;
  in_reset : boolean;
  send : boolean;
  grant : boolean;
  rise : boolean;
  head : seq_t;
  credits : 0..DEPTH + 1;
begin
  now := tile;

  for t : tile_t do
    alias s : tile[t]; p : now[peer(t)]; o : now[t] do
      in_reset := start_reset[t] | o.reset_left > 0;

      if start_reset[t] then
        s.reset_left := RESET_HOLD - 1;
      elsif o.reset_left > 0 then
        s.reset_left := o.reset_left - 1;
      endif;

      if in_reset then
        hold_in_reset(s);
      else
        s.up := true;
        s.peer_up_q := p.up;
        s.credit_in_q := p.credit_out_q;
        s.message_in_q := p.message_out_q;

        -- transmitter
        send := o.peer_up_q & o.queue > 0 & o.credits > 0;
        if !o.peer_up_q then
          s.credits := 0;
        else
          credits := o.credits;
          if o.credit_in_q then
            assert credits < DEPTH "credit returned to a full counter";
            credits := credits + 1;
          endif;
          if send then credits := credits - 1; endif;
          s.credits := credits;
        endif;

        if send then
          s.message_out_q.valid := true;
          s.message_out_q.seq := o.next_seq;
          s.next_seq := (o.next_seq + 1) % 4;
          s.queue := o.queue - 1;
        else
          clear_message(s.message_out_q);
        endif;

        if offer[t] & o.queue < QUEUE then
          s.queue := s.queue + 1;
        endif;

        -- receiver, drain to the atomic unit
        if drain[t] & o.count > 0 then
          head := o.buffer[0];
          if o.synced then
            assert head = o.expect_seq "update lost, repeated or reordered";
          endif;
          s.expect_seq := (head + 1) % 4;
          s.synced := true;
          for j : 0..DEPTH - 2 do
            if j + 1 < o.count then
              s.buffer[j] := o.buffer[j + 1];
            endif;
          endfor;
          s.count := o.count - 1;
          undefine s.buffer[s.count];
        endif;

        -- receiver, arrival
        if o.message_in_q.valid then
          assert o.count < DEPTH "receive buffer overflow";
          assert o.outstanding > 0 "update arrived without a credit";
          s.outstanding := s.outstanding - 1;
          s.buffer[s.count] := o.message_in_q.seq;
          s.count := s.count + 1;
        endif;

        -- receiver, credit return
        rise := o.peer_up_q & !o.peer_up_seen;
        s.peer_up_seen := o.peer_up_q;
        grant := o.peer_up_q & o.owed > 0;
        s.credit_out_q := grant;

        if !o.peer_up_q then
          s.owed := 0;
        elsif rise then
          -- Credits held by the peer before it went down died with its
          -- reset, so only what is granted from now on is outstanding.
          s.owed := DEPTH - s.count;
          s.outstanding := 0;
        else
          s.owed := o.owed;
          if grant then s.owed := s.owed - 1; endif;
          if drain[t] & o.count > 0 then s.owed := s.owed + 1; endif;
        endif;

        if grant then
          s.outstanding := s.outstanding + 1;
        endif;
      endif;
    endalias;
  endfor;

  -- Updates inside a reset tile are lost, so its peer's receiver keeps
  -- order only from the next update on.
  for t : tile_t do
    if start_reset[t] | now[t].reset_left > 0 then
      tile[peer(t)].synced := false;
      undefine tile[peer(t)].expect_seq;
    endif;
  endfor;

  -- checker bookkeeping
  if exists t : tile_t do start_reset[t] | now[t].reset_left > 0 endexists then
    quiet := 0;
  elsif quiet < SETTLE then
    quiet := quiet + 1;
  endif;
end;

startstate "power-up"
begin
  for t : tile_t do
    tile[t].reset_left := RESET_HOLD - 1;
    hold_in_reset(tile[t]);
    tile[t].next_seq := 0;
  endfor;
  quiet := 0;
  resets_over := false;
end;

-- Every cycle picks, for each tile, whether a reset starts, whether
-- dispatch offers a remote update, and whether the atomic unit takes one.
ruleset reset_a : boolean; reset_b : boolean;
        offer_a : boolean; offer_b : boolean;
        drain_a : boolean; drain_b : boolean do
  rule "cycle"
    !(resets_over & (reset_a | reset_b)) &
    (!offer_a | tile[0].queue < QUEUE) & (!offer_b | tile[1].queue < QUEUE) &
    (!drain_a | tile[0].count > 0) & (!drain_b | tile[1].count > 0)
  ==>
  var
    start_reset : array [tile_t] of boolean;
    offer : array [tile_t] of boolean;
    drain : array [tile_t] of boolean;
  begin
    start_reset[0] := reset_a;
    start_reset[1] := reset_b;
    offer[0] := offer_a;
    offer[1] := offer_b;
    drain[0] := drain_a;
    drain[1] := drain_b;
    step(start_reset, offer, drain);
  end;
endruleset;

-- From here on no tile is reset again, which the progress check relies on
rule "last reset"
  !resets_over
==>
begin
  resets_over := true;
end;

invariant "credits balance once both tiles are settled"
  quiet = SETTLE ->
    forall t : tile_t do credits_in_loop(t) = DEPTH endforall;

invariant "no credit beyond the buffer"
  forall t : tile_t do credits_in_loop(t) <= DEPTH endforall;

-- Every queued update can be sent and every credit comes home, as long
-- as no further reset occurs.
liveness "link drains with all credits home"
  resets_over & quiet = SETTLE &
  forall t : tile_t do
    tile[t].queue = 0 & tile[t].credits = DEPTH & tile[t].count = 0
  endforall;
