-- One bank lane, cycle by cycle: port A chase and masked record write, port B
-- walks and the free-tail splice, the free list registers and the capture
-- registers at the macro pins. One "clock" rule is one rising edge.

const
  NC: 3;       -- cells
  CAP: 2;      -- hit cap of one event (255 in the design)
  NE: 2;       -- event slots (3 for the safety run, see model/Makefile)
  CLOSE_LAT: 2; -- edges from the close to the first possible field response
  OTHER_LANE: false;  -- accesses of the other lane of a two-lane bank

type
  cell_t: 0..NC-1;
  count_t: 0..NC;
  hits_t: 0..CAP;
  idx_t: 0..CAP-1;
  ev_t: scalarset(NE);
  lat_t: 0..CLOSE_LAT;
  walk_id_t: 0..2;     -- 0 readout, 1 and 2 free
  free_id_t: 1..2;

  word_t: enum { NONE, HIT, HIT_EOE, EMPTY };

  cell_word_t: record
    link: cell_t;
    rec_ev: ev_t;
    rec_idx: idx_t;
  end;

  ev_state_t: enum { E_IDLE, E_OPEN, E_CLOSED, E_WALK };

  event_t: record
    state: ev_state_t;
    head: cell_t;
    count: hits_t;
    latency: lat_t;
  end;

  walk_state_t: enum { W_IDLE, W_FETCH, W_CHASE, W_SPLICE, W_DONE };

  walk_t: record
    state: walk_state_t;
    ev: ev_t;
    head: cell_t;       -- chain head
    tail: cell_t;       -- last cell visited
    cur: cell_t;        -- next cell, when not in the capture register
    left: hits_t;       -- cells still to visit
    count: hits_t;
    inflight: boolean;  -- read sampled at the last edge
    fresh: boolean;     -- capture register holds this walk's data
  end;

var
  mem: array [cell_t] of cell_word_t;
  owner_free: array [cell_t] of boolean;   -- ghost ownership
  owner_ev: array [cell_t] of ev_t;

  -- free list
  free_head: cell_t;
  free_tail: cell_t;
  free_count: count_t;
  a_dout: cell_t;         -- port A read data on the macro pins
  a_dout_valid: boolean;  -- a read of this lane, its link wanted
  other_a_dout: boolean;  -- the pins hold the other lane's read
  link_q: cell_t;         -- port A capture register (link bits)
  link_ready: boolean;    -- link_q holds the next free head

  -- port A, pins of the current cycle
  a_read: boolean;
  a_discard: boolean;     -- the take emptied the list, its link is not used
  a_write: boolean;
  a_write_addr: cell_t;
  a_write_idx: idx_t;
  a_write_ev: ev_t;
  other_a_read: boolean;  -- the other lane of a two-lane bank
  other_a_write: boolean;

  -- ingest
  open_ev: ev_t;
  open_valid: boolean;
  open_count: hits_t;
  take_pending_close: boolean;  -- close follows the read of the last hit

  -- port B read data on the macro pins, and the capture register
  b_dout: cell_word_t;
  b_dout_valid: boolean;
  b_q: cell_word_t;

  event: array [ev_t] of event_t;
  walk: array [walk_id_t] of walk_t;
  free_older: free_id_t;

-- helpers

function a_read_addr(): cell_t;
begin
  if link_ready then
    return link_q;
  else
    return free_head;
  endif;
end;

function a_touches(c: cell_t): boolean;
begin
  return (a_read & a_read_addr() = c) | (a_write & a_write_addr = c);
end;

function walk_addr(w: walk_id_t): cell_t;
begin
  if walk[w].fresh then
    return b_q.link;
  else
    return walk[w].cur;
  endif;
end;

function other_free(f: free_id_t): free_id_t;
begin
  if f = 1 then
    return 2;
  else
    return 1;
  endif;
end;

function walk_can_read(w: walk_id_t; stall: boolean): boolean;
begin
  if walk[w].state != W_CHASE | walk[w].inflight then
    return false;
  endif;
  if w = 0 then
    return !stall & walk[w].left > 0;
  else
    return walk[w].left > 1;
  endif;
end;

function splice_ready(w: walk_id_t): boolean;
begin
  if walk[w].state != W_SPLICE then
    return false;
  endif;
  return w = 0 | w = free_older;
end;

function cells_of(e: ev_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if !owner_free[c] & owner_ev[c] = e then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_cells(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if owner_free[c] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- the free list as the memory and the registers hold it between edges
function free_list_ok(): boolean;
var c: cell_t;
var n: count_t;
var seen: array [cell_t] of boolean;
begin
  -- a cell in the read cycle is still free for the ghost, but no longer counted
  if a_read then
    n := free_count + 1;
  else
    n := free_count;
  endif;
  if free_cells() != n then
    return false;
  endif;
  if n = 0 then
    return true;
  endif;
  if a_write & !a_dout_valid then
    return false;
  endif;
  if a_write then
    c := a_dout;
  else
    c := a_read_addr();
  endif;
  for i: cell_t do
    seen[i] := false;
  endfor;
  for i: 1..NC do
    if i <= n then
      if seen[c] | !owner_free[c] then
        return false;
      endif;
      seen[c] := true;
      if i = n then
        return c = free_tail;
      endif;
      c := mem[c].link;
    endif;
  endfor;
  return false;
end;

procedure walk_idle(w: walk_id_t);
begin
  undefine walk[w];
  walk[w].state := W_IDLE;
  walk[w].inflight := false;
  walk[w].fresh := false;
end;

startstate
begin
  -- initialization pass: each link to the next cell
  for c: cell_t do
    mem[c].link := (c + 1) % NC;
    undefine mem[c].rec_ev;
    undefine mem[c].rec_idx;
    owner_free[c] := true;
    undefine owner_ev[c];
  endfor;
  free_head := 0;
  free_tail := NC - 1;
  free_count := NC;
  undefine a_dout;
  a_dout_valid := false;
  other_a_dout := false;
  undefine link_q;
  link_ready := false;
  a_read := false;
  a_discard := false;
  a_write := false;
  undefine a_write_addr;
  undefine a_write_idx;
  undefine a_write_ev;
  other_a_read := false;
  other_a_write := false;
  undefine open_ev;
  open_valid := false;
  open_count := 0;
  take_pending_close := false;
  undefine b_dout;
  b_dout_valid := false;
  undefine b_q;
  for e: ev_t do
    undefine event[e];
    event[e].state := E_IDLE;
  endfor;
  for w: walk_id_t do
    walk_idle(w);
  endfor;
  free_older := 1;
end;

-- commands and field responses arrive at an edge, between clock steps

ruleset e: ev_t do
  rule "readout command"
    event[e].state = E_CLOSED & walk[0].state = W_IDLE
  ==>
  begin
    event[e].state := E_WALK;
    walk[0].state := W_FETCH;
    walk[0].ev := e;
  end;

  rule "free command"
    event[e].state = E_CLOSED & (walk[1].state = W_IDLE | walk[2].state = W_IDLE)
  ==>
  var f: free_id_t;
  begin
    event[e].state := E_WALK;
    if walk[1].state = W_IDLE then
      f := 1;
    else
      f := 2;
    endif;
    if walk[other_free(f)].state = W_IDLE then
      free_older := f;
    endif;
    walk[f].state := W_FETCH;
    walk[f].ev := e;
  end;
endruleset;

ruleset w: walk_id_t do
  rule "field response"
    walk[w].state = W_FETCH & event[walk[w].ev].latency = 0
  ==>
  var e: ev_t;
  begin
    e := walk[w].ev;
    walk[w].count := event[e].count;
    walk[w].left := event[e].count;
    if event[e].count = 0 then
      walk[w].state := W_DONE;
    else
      walk[w].head := event[e].head;
      walk[w].cur := event[e].head;
      if w != 0 & event[e].count = 1 then
        walk[w].tail := event[e].head;
        walk[w].state := W_SPLICE;
      else
        walk[w].state := W_CHASE;
      endif;
    endif;
  end;

  rule "walk retire"
    walk[w].state = W_DONE & (w = 0 | w = free_older)
  ==>
  var e: ev_t;
  begin
    e := walk[w].ev;
    assert cells_of(e) = 0 "walk ended with cells still held";
    undefine event[e];
    event[e].state := E_IDLE;
    walk_idle(w);
    if w != 0 then
      free_older := other_free(w);
    endif;
  end;
endruleset;

-- one rising edge

ruleset word: word_t; other_a: boolean; other_b: boolean; stall: boolean do
  rule "clock"
    (OTHER_LANE | !other_a & !other_b) &
    (word = NONE | (!a_read & !other_a_read & !other_a & (open_valid | exists i: ev_t do event[i].state = E_IDLE endexists)))
  ==>
  var ra: cell_t;
  var a_data: cell_word_t;
  var a_did_read: boolean;
  var port_b_walk: 0..3;      -- 3 none
  var port_b_splice: 0..3;
  var rb: cell_t;
  var b_data: cell_word_t;
  var take: boolean;
  var close_now: boolean;
  var splice_n: hits_t;
  var count_next: count_t;
  var new_ev: ev_t;
  var found: boolean;
  var e: ev_t;
  begin
    -- port B: the splice goes first unless port A touches the free tail in
    -- this cycle, then the readout walk, then the older and the younger free walk
    port_b_walk := 3;
    port_b_splice := 3;
    if !other_b then
      if splice_ready(0) & !a_touches(free_tail) then
        port_b_splice := 0;
      elsif splice_ready(free_older) & !a_touches(free_tail) then
        port_b_splice := free_older;
      elsif walk_can_read(0, stall) then
        port_b_walk := 0;
      elsif walk_can_read(free_older, stall) then
        port_b_walk := free_older;
      elsif walk_can_read(other_free(free_older), stall) then
        port_b_walk := other_free(free_older);
      endif;
    endif;

    -- no two accesses to one cell in a cycle with a write
    if port_b_splice != 3 then
      assert !a_touches(free_tail) "splice write meets port A on the free tail";
    endif;
    if port_b_walk != 3 then
      rb := walk_addr(port_b_walk);
      assert !(a_write & a_write_addr = rb) "walk read meets the record write";
    endif;

    -- port A memory action
    a_did_read := a_read;
    if a_read then
      ra := a_read_addr();
      a_data := mem[ra];
      assert owner_free[ra] "allocator took a cell that is not free";
      owner_free[ra] := false;
      owner_ev[ra] := open_ev;
    endif;
    if a_write then
      mem[a_write_addr].rec_ev := a_write_ev;
      mem[a_write_addr].rec_idx := a_write_idx;
    endif;

    -- port B memory action
    if port_b_walk != 3 then
      b_data := mem[rb];
      assert !owner_free[rb] & owner_ev[rb] = walk[port_b_walk].ev "walk left its chain";
      if port_b_walk = 0 then
        assert b_data.rec_ev = walk[0].ev & b_data.rec_idx = walk[0].count - walk[0].left "readout record out of order or overwritten";
      endif;
    endif;
    splice_n := 0;
    if port_b_splice != 3 then
      e := walk[port_b_splice].ev;
      splice_n := walk[port_b_splice].count;
      assert !owner_free[walk[port_b_splice].tail] & owner_ev[walk[port_b_splice].tail] = e "splice tail outside the chain";
      assert cells_of(e) = splice_n "chain length differs from the count";
      mem[free_tail].link := walk[port_b_splice].head;
      for c: cell_t do
        if !owner_free[c] & owner_ev[c] = e then
          owner_free[c] := true;
          undefine owner_ev[c];
        endif;
      endfor;
    endif;

    -- ingest decision for a read in the next cycle
    take := false;
    close_now := false;
    if !a_read & !other_a_read & !other_a & word != NONE then
      if !open_valid then
        found := false;
        for i: ev_t do
          if !found & event[i].state = E_IDLE then
            new_ev := i;
            found := true;
          endif;
        endfor;
        assert found "no event slot";
        open_ev := new_ev;
        open_valid := true;
        open_count := 0;
        event[new_ev].state := E_OPEN;
        event[new_ev].count := 0;
      endif;
      if word != EMPTY & open_count < CAP & free_count > 0 then
        take := true;
      endif;
      if word != HIT then
        if take then
          take_pending_close := true;
        else
          close_now := true;
        endif;
      endif;
    endif;

    count_next := free_count;
    if take then
      count_next := count_next - 1;
    endif;
    count_next := count_next + splice_n;

    -- free list registers
    if port_b_splice != 3 then
      free_tail := walk[port_b_splice].tail;
      if free_count = 0 then
        assert !link_ready "empty free list with a pending link";
        free_head := walk[port_b_splice].head;
      endif;
    endif;
    if link_ready & !a_read then
      free_head := link_q;
      link_ready := false;
    elsif a_read then
      link_ready := false;
    endif;
    free_count := count_next;

    -- port A capture register, then the read data of this edge on the pins
    if a_dout_valid then
      link_q := a_dout;
      link_ready := true;
    elsif other_a_dout then
      assert !link_ready "other lane overwrote a pending link";
      undefine link_q;
    endif;
    if a_did_read & !a_discard then
      a_dout := a_data.link;
      a_dout_valid := true;
    else
      undefine a_dout;
      a_dout_valid := false;
    endif;
    other_a_dout := other_a_read;

    -- port A pins of the next cycle
    if a_did_read then
      a_write := true;
      a_write_addr := ra;
      a_write_ev := open_ev;
      a_write_idx := open_count - 1;
      if open_count = 1 then
        event[open_ev].head := ra;
      endif;
      if take_pending_close then
        close_now := true;
        take_pending_close := false;
      endif;
    else
      a_write := false;
      undefine a_write_addr;
      undefine a_write_ev;
      undefine a_write_idx;
    endif;
    other_a_write := other_a_read;
    other_a_read := other_a & !a_read & !other_a_read;
    a_read := take;
    a_discard := take & count_next = 0;
    if take then
      open_count := open_count + 1;
    endif;

    -- close
    for i: ev_t do
      if (event[i].state = E_CLOSED | event[i].state = E_WALK) & event[i].latency > 0 then
        event[i].latency := event[i].latency - 1;
      endif;
    endfor;
    if close_now then
      event[open_ev].state := E_CLOSED;
      event[open_ev].count := open_count;
      event[open_ev].latency := CLOSE_LAT;
      if open_count = 0 then
        undefine event[open_ev].head;
      endif;
      open_valid := false;
      undefine open_ev;
      open_count := 0;
    endif;

    -- walks: bookkeeping of the read issued at this edge
    if port_b_walk != 3 then
      walk[port_b_walk].tail := rb;
      walk[port_b_walk].left := walk[port_b_walk].left - 1;
      walk[port_b_walk].inflight := true;
    endif;
    for w: walk_id_t do
      if walk[w].state = W_CHASE & w != port_b_walk then
        if walk[w].inflight then
          walk[w].inflight := false;
          walk[w].fresh := true;
        elsif walk[w].fresh then
          walk[w].cur := b_q.link;
          walk[w].fresh := false;
        endif;
      elsif w = port_b_walk then
        walk[w].fresh := false;
        undefine walk[w].cur;
      endif;
    endfor;

    -- port B capture register, then the read data of this edge on the pins
    if b_dout_valid then
      b_q := b_dout;
    else
      undefine b_q;
    endif;
    if port_b_walk != 3 then
      b_dout := b_data;
      b_dout_valid := true;
    else
      undefine b_dout;
      b_dout_valid := false;
    endif;

    -- walks that have visited their chain
    for w: walk_id_t do
      if walk[w].state = W_CHASE & !walk[w].inflight then
        if w = 0 & walk[w].left = 0 then
          walk[w].state := W_SPLICE;
          walk[w].fresh := false;
          undefine walk[w].cur;
        elsif w != 0 & walk[w].left = 1 & !walk[w].fresh then
          walk[w].tail := walk[w].cur;
          walk[w].state := W_SPLICE;
          undefine walk[w].cur;
        endif;
      endif;
    endfor;
    if port_b_splice != 3 then
      walk[port_b_splice].state := W_DONE;
      undefine walk[port_b_splice].head;
      undefine walk[port_b_splice].tail;
      undefine walk[port_b_splice].cur;
      undefine walk[port_b_splice].left;
    endif;
  end;
endruleset;

invariant "free list holds exactly the free cells"
  free_list_ok();

invariant "every held cell belongs to a live event"
  forall c: cell_t do
    !owner_free[c] -> event[owner_ev[c]].state != E_IDLE
  endforall;

-- The proof of this property at NE 3 runs well past the time limit of
-- make model, so it is checked at NE 2, and NE 3 is checked for safety only.
liveness "every cell can return to the free list"
  free_count = NC & !open_valid & forall w: walk_id_t do walk[w].state = W_IDLE endforall;
