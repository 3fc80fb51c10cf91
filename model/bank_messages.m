-- Bank list protocol, message level: trigger, column buses, bank lanes,
-- tag store, drain and tag release at the smallest size where they collide

const
  NB: 2;       -- banks, one lane each
  NT: 2;       -- tags
  NS: 4;       -- sequence values of the issue and closed pointers (2 * NT)
  NC: 1;       -- cells a lane
  MAXH: 1;     -- hit cap of one event in one lane (255 in the design)
  NI: 1;       -- input buffer words
  QF: 2;       -- dispatch queue and lane free queue

type
  bank_t: scalarset(NB);
  tag_t: 0..NT-1;
  seq_t: 0..NS-1;
  cell_t: 0..NC-1;
  cnt_t: 0..MAXH;
  dist_t: 0..NT;
  qidx_t: 0..QF-1;
  qcnt_t: 0..QF;
  icnt_t: 0..NI;

  kind_t: enum { HIT, HIT_EOE, EMPTY };

  word_t: record
    tag: tag_t;
    kind: kind_t;
  end;

  owner_t: record
    used: boolean;
    tag: tag_t;
    gen: boolean;
  end;

  field_t: record
    valid: boolean;
    count: cnt_t;
    gen: boolean;
  end;

  walk_state_t: enum { W_WAIT, W_WALK, W_DONE };

  walk_t: record
    state: walk_state_t;
    tag: tag_t;
    count: cnt_t;
    gen: boolean;
  end;

  ro_t: record
    busy: boolean;
    walk: walk_t;
  end;

  lane_t: record
    fifo: array [0..NI-1] of word_t;
    fifo_n: icnt_t;
    open: seq_t;
    open_count: cnt_t;
    close_valid: boolean;
    close_tag: tag_t;
    close_count: cnt_t;
    close_gen: boolean;
    closed_view: seq_t;
    owner: array [cell_t] of owner_t;
    free_q: array [qidx_t] of walk_t;
    free_n: qcnt_t;
    ro: ro_t;
  end;

  column_t: record
    next: seq_t;
    sent: 0..MAXH + 1;
  end;

  dispatch_t: record
    tag: tag_t;
    retired: array [bank_t] of boolean;
  end;

var
  -- trigger
  issue: seq_t;
  in_use: array [tag_t] of boolean;
  decided: array [tag_t] of boolean;
  gen: array [tag_t] of boolean;
  reject_map: array [tag_t] of boolean;
  pool_valid: boolean;
  pool_tag: tag_t;

  -- drain
  ro_busy: boolean;
  ro_tag: tag_t;
  ro_token: array [bank_t] of boolean;
  dispatch: array [qidx_t] of dispatch_t;
  dispatch_n: qcnt_t;

  -- tag store
  field: array [tag_t] of array [bank_t] of field_t;
  closed: array [bank_t] of seq_t;

  column: array [bank_t] of column_t;
  lane: array [bank_t] of lane_t;

-- sequence helpers

function seq_inc(s: seq_t): seq_t;
begin
  return (s + 1) % NS;
end;

function seq_tag(s: seq_t): tag_t;
begin
  return s % NT;
end;

function seq_diff(a: seq_t; b: seq_t): dist_t;
begin
  return (a + NS - b) % NS;
end;

function tag_diff(t: tag_t; s: seq_t): tag_t;
begin
  return (t + NT - s % NT) % NT;
end;

-- t is outstanding against pointer p while (t - p) mod NT < issue - p
function outstanding(t: tag_t; p: seq_t): boolean;
begin
  return tag_diff(t, p) < seq_diff(issue, p);
end;

function cells_of(b: bank_t; t: tag_t; g: boolean): 0..NC;
var n: 0..NC;
begin
  n := 0;
  for c: cell_t do
    if lane[b].owner[c].used & lane[b].owner[c].tag = t & lane[b].owner[c].gen = g then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_cell(b: bank_t): 0..NC;
begin
  for c: cell_t do
    if !lane[b].owner[c].used then
      return c;
    endif;
  endfor;
  return NC;
end;

procedure fifo_pop(b: bank_t);
begin
  for i: 0..NI-1 do
    if i < NI - 1 then
      lane[b].fifo[i] := lane[b].fifo[i + 1];
    endif;
  endfor;
  undefine lane[b].fifo[NI - 1];
  lane[b].fifo_n := lane[b].fifo_n - 1;
end;

procedure lane_close(b: bank_t);
var t: tag_t;
begin
  t := seq_tag(lane[b].open);
  assert !lane[b].close_valid "close while a close is pending";
  lane[b].close_valid := true;
  lane[b].close_tag := t;
  lane[b].close_count := lane[b].open_count;
  lane[b].close_gen := gen[t];
  lane[b].open := seq_inc(lane[b].open);
  lane[b].open_count := 0;
end;

procedure walk_clear(var w: walk_t);
begin
  undefine w;
end;

-- the walk frees exactly the cells that the lane stored for this use of the tag
procedure walk_splice(b: bank_t; var w: walk_t);
begin
  assert w.gen = gen[w.tag] "walk read the field of an earlier use of the tag";
  assert w.count = cells_of(b, w.tag, w.gen) "field count differs from the cells held";
  for c: cell_t do
    if lane[b].owner[c].used & lane[b].owner[c].tag = w.tag & lane[b].owner[c].gen = w.gen then
      lane[b].owner[c].used := false;
      undefine lane[b].owner[c].tag;
      undefine lane[b].owner[c].gen;
    endif;
  endfor;
  w.state := W_DONE;
  undefine w.count;
  undefine w.gen;
end;

startstate
begin
  issue := 0;
  for t: tag_t do
    in_use[t] := false;
    decided[t] := false;
    gen[t] := false;
    reject_map[t] := false;
    for b: bank_t do
      field[t][b].valid := false;
      undefine field[t][b].count;
      undefine field[t][b].gen;
    endfor;
  endfor;
  pool_valid := false;
  undefine pool_tag;
  ro_busy := false;
  undefine ro_tag;
  for b: bank_t do
    ro_token[b] := false;
    closed[b] := 0;
    column[b].next := 0;
    column[b].sent := 0;
    undefine lane[b].fifo;
    lane[b].fifo_n := 0;
    lane[b].open := 0;
    lane[b].open_count := 0;
    lane[b].close_valid := false;
    undefine lane[b].close_tag;
    undefine lane[b].close_count;
    undefine lane[b].close_gen;
    lane[b].closed_view := 0;
    for c: cell_t do
      lane[b].owner[c].used := false;
      undefine lane[b].owner[c].tag;
      undefine lane[b].owner[c].gen;
    endfor;
    undefine lane[b].free_q;
    lane[b].free_n := 0;
    lane[b].ro.busy := false;
    undefine lane[b].ro.walk;
  endfor;
  undefine dispatch;
  dispatch_n := 0;
end;

-- trigger: the next tag in rotation, refused while it is in use

rule "trigger"
  !in_use[seq_tag(issue)]
==>
var t: tag_t;
begin
  t := seq_tag(issue);
  in_use[t] := true;
  decided[t] := false;
  gen[t] := !gen[t];
  issue := seq_inc(issue);
end;

-- second-level decisions; requests for other tags are dropped

ruleset t: tag_t do
  rule "reject"
    in_use[t] & !decided[t]
  ==>
  begin
    decided[t] := true;
    reject_map[t] := true;
  end;

  rule "accept"
    in_use[t] & !decided[t]
  ==>
  begin
    decided[t] := true;
    if pool_valid then
      reject_map[t] := true;
    else
      pool_valid := true;
      pool_tag := t;
    endif;
  end;
endruleset;

-- column buses: words of each tag in broadcast order, with a lost end-of-event word

ruleset b: bank_t; k: kind_t do
  rule "column word"
    column[b].next != issue & lane[b].fifo_n < NI & (k != HIT | column[b].sent <= MAXH) & (k != EMPTY | column[b].sent = 0)
  ==>
  begin
    lane[b].fifo[lane[b].fifo_n].tag := seq_tag(column[b].next);
    lane[b].fifo[lane[b].fifo_n].kind := k;
    lane[b].fifo_n := lane[b].fifo_n + 1;
    if k = HIT then
      column[b].sent := column[b].sent + 1;
    else
      column[b].next := seq_inc(column[b].next);
      column[b].sent := 0;
    endif;
  end;
endruleset;

ruleset b: bank_t do
  -- a lost end-of-event word of the newest tag waits for the next trigger; losing
  -- that of every tag in use stops the rotation, so the newest is kept
  rule "column loses end of event"
    column[b].next != issue & seq_inc(column[b].next) != issue
  ==>
  begin
    column[b].next := seq_inc(column[b].next);
    column[b].sent := 0;
  end;
endruleset;

-- lane tag check at the input buffer head

ruleset b: bank_t do
  rule "lane word"
    lane[b].fifo_n > 0
  ==>
  var w: word_t;
  var c: 0..NC;
  begin
    w := lane[b].fifo[0];
    if !outstanding(w.tag, lane[b].open) then
      -- closed or unknown tag
      fifo_pop(b);
    elsif tag_diff(w.tag, lane[b].open) > 0 then
      -- later tag: close the open tag by a skip, word stays
      if !lane[b].close_valid then
        lane_close(b);
      endif;
    elsif w.kind != HIT & lane[b].close_valid then
      -- the close register is busy, the word waits
    else
      if w.kind != EMPTY & lane[b].open_count < MAXH then
        c := free_cell(b);
        if c < NC then
          lane[b].owner[c].used := true;
          lane[b].owner[c].tag := w.tag;
          lane[b].owner[c].gen := gen[w.tag];
          lane[b].open_count := lane[b].open_count + 1;
        endif;
      endif;
      if w.kind != HIT then
        lane_close(b);
      endif;
      fifo_pop(b);
    endif;
  end;
endruleset;

-- tag store: the close write, and only then the closed-tag pointer and the
-- lane's registered copy of it, in one step since nothing reads between them

ruleset b: bank_t do
  rule "tag store close write"
    lane[b].close_valid
  ==>
  begin
    assert lane[b].close_tag = seq_tag(closed[b]) "close out of order";
    field[lane[b].close_tag][b].valid := true;
    field[lane[b].close_tag][b].count := lane[b].close_count;
    field[lane[b].close_tag][b].gen := lane[b].close_gen;
    closed[b] := seq_inc(closed[b]);
    lane[b].closed_view := closed[b];
    lane[b].close_valid := false;
    undefine lane[b].close_tag;
    undefine lane[b].close_count;
    undefine lane[b].close_gen;
  end;
endruleset;

-- drain: readout engine

rule "drain readout start"
  !ro_busy & pool_valid
==>
begin
  ro_busy := true;
  ro_tag := pool_tag;
  pool_valid := false;
  undefine pool_tag;
  for b: bank_t do
    assert !lane[b].ro.busy "readout command while the lane's readout walk is busy";
    ro_token[b] := false;
    lane[b].ro.busy := true;
    lane[b].ro.walk.state := W_WAIT;
    lane[b].ro.walk.tag := ro_tag;
    undefine lane[b].ro.walk.count;
    undefine lane[b].ro.walk.gen;
  endfor;
end;

-- drain: free engine

ruleset t: tag_t do
  rule "drain free dispatch"
    reject_map[t] & dispatch_n < QF
  ==>
  begin
    reject_map[t] := false;
    dispatch[dispatch_n].tag := t;
    for b: bank_t do
      dispatch[dispatch_n].retired[b] := false;
      assert lane[b].free_n < QF "free command with the lane's free queue full";
      lane[b].free_q[lane[b].free_n].state := W_WAIT;
      lane[b].free_q[lane[b].free_n].tag := t;
      undefine lane[b].free_q[lane[b].free_n].count;
      undefine lane[b].free_q[lane[b].free_n].gen;
      lane[b].free_n := lane[b].free_n + 1;
    endfor;
    dispatch_n := dispatch_n + 1;
  end;
endruleset;

procedure release(t: tag_t);
begin
  assert in_use[t] "release of a tag that is not in use";
  for b: bank_t do
    assert cells_of(b, t, gen[t]) = 0 "tag released while a lane holds its cells";
    assert !outstanding(t, lane[b].open) "tag released before a lane closed it";
  endfor;
  in_use[t] := false;
  decided[t] := false;
end;

rule "drain free release"
  dispatch_n > 0 & forall b: bank_t do dispatch[0].retired[b] endforall
==>
begin
  release(dispatch[0].tag);
  for i: 0..QF-2 do
    dispatch[i] := dispatch[i + 1];
  endfor;
  undefine dispatch[QF - 1];
  dispatch_n := dispatch_n - 1;
end;

rule "drain readout release"
  ro_busy & forall b: bank_t do ro_token[b] endforall
==>
begin
  release(ro_tag);
  ro_busy := false;
  undefine ro_tag;
  for b: bank_t do
    ro_token[b] := false;
  endfor;
end;

-- lane walks: wait for the closed-tag pointer, read the field, walk and splice

procedure walk_step(b: bank_t; var w: walk_t);
begin
  switch w.state
  case W_WAIT:
    -- the field read follows the closure, and no write to this field can come between
    assert field[w.tag][b].valid "field read before any close";
    w.count := field[w.tag][b].count;
    w.gen := field[w.tag][b].gen;
    w.state := W_WALK;
  case W_WALK:
    walk_splice(b, w);
  endswitch;
end;

ruleset b: bank_t do
  rule "readout walk step"
    lane[b].ro.busy & lane[b].ro.walk.state != W_DONE & (lane[b].ro.walk.state != W_WAIT | !outstanding(lane[b].ro.walk.tag, lane[b].closed_view))
  ==>
  begin
    walk_step(b, lane[b].ro.walk);
  end;

  rule "readout token"
    lane[b].ro.busy & lane[b].ro.walk.state = W_DONE
  ==>
  begin
    assert ro_busy & ro_tag = lane[b].ro.walk.tag & !ro_token[b] "token that the drain does not expect";
    ro_token[b] := true;
    lane[b].ro.busy := false;
    walk_clear(lane[b].ro.walk);
  end;
endruleset;

ruleset b: bank_t; i: qidx_t do
  rule "free walk step"
    i < lane[b].free_n & lane[b].free_q[i].state != W_DONE & (lane[b].free_q[i].state != W_WAIT | !outstanding(lane[b].free_q[i].tag, lane[b].closed_view))
  ==>
  begin
    walk_step(b, lane[b].free_q[i]);
  end;
endruleset;

ruleset b: bank_t do
  rule "free retire"
    lane[b].free_n > 0 & lane[b].free_q[0].state = W_DONE
  ==>
  var found: boolean;
  begin
    found := false;
    for i: qidx_t do
      if i < dispatch_n & !found & !dispatch[i].retired[b] then
        assert dispatch[i].tag = lane[b].free_q[0].tag "retire out of dispatch order";
        dispatch[i].retired[b] := true;
        found := true;
      endif;
    endfor;
    assert found "retire that the drain does not expect";
    for i: 0..QF-2 do
      lane[b].free_q[i] := lane[b].free_q[i + 1];
    endfor;
    undefine lane[b].free_q[QF - 1];
    lane[b].free_n := lane[b].free_n - 1;
  end;
endruleset;

-- ownership: every held cell belongs to the live use of a tag in use

invariant "no cell held by a released tag"
  forall b: bank_t do forall c: cell_t do
    lane[b].owner[c].used -> (in_use[lane[b].owner[c].tag] & lane[b].owner[c].gen = gen[lane[b].owner[c].tag])
  endforall endforall;

invariant "lane open pointer within the issued tags"
  forall b: bank_t do seq_diff(issue, lane[b].open) <= NT & seq_diff(lane[b].open, closed[b]) <= NT endforall;

liveness "every tag can be released"
  forall t: tag_t do !in_use[t] endforall & dispatch_n = 0 & !ro_busy;
