-- One bank lane with its column bus disable, cycle by cycle, from the column
-- word to the tag release. The tag check, the close register, the forced
-- close and the flush after a clear follow rdo_bank_lane, and port A, port B
-- and the free list registers follow bank_pipeline.m. One "clock" rule is one
-- rising edge, and the disable the lane sees is a free input at every edge.
-- Triggers may stop for good, after which the disable may fall but not rise
-- again unless the column has gone silent.

const
  NC: 1;       -- cells (2 for the safety run, see model/Makefile)
  CAP: 1;      -- hit cap of one event (255 in the design; 2 for the safety run)
  NT: 2;       -- tags (64 in the design)
  NS: 4;       -- sequence values of the issue, open and closed pointers (2 * NT)
  LOSE_EOE: false;  -- the column may lose an end-of-event word
  BUS_STOP: true;   -- the column may go silent for good (false for the safety run)
  TRIGGER_STOP: true;  -- triggers may stop for good (false for the safety run)

type
  cell_t: 0..NC-1;
  count_t: 0..NC;
  hits_t: 0..CAP;
  idx_t: 0..CAP-1;
  tag_t: 0..NT-1;
  seq_t: 0..NS-1;
  walk_id_t: 0..1;     -- 0 readout, 1 free

  kind_t: enum { K_HIT, K_HIT_EOE, K_EMPTY };

  -- trigger at an edge: none, a new tag, or no trigger from now on
  trigger_t: enum { T_NONE, T_ISSUE, T_STOP };

  -- what the column does at an edge
  column_t: enum { C_NONE, C_HIT, C_HIT_EOE, C_EMPTY, C_LOSE_EOE, C_STOP };

  -- drain command at an edge: none, or a walk (0 readout, 1 free) for a tag
  command_t: enum { CMD_NONE, CMD_WALK };

  cell_word_t: record
    link: cell_t;
    rec_tag: tag_t;
    rec_gen: boolean;
    rec_idx: idx_t;
  end;

  field_t: record
    valid: boolean;
    head: cell_t;
    count: hits_t;
    gen: boolean;
  end;

  walk_state_t: enum { W_IDLE, W_WAIT, W_FETCH, W_CHASE, W_SPLICE, W_DONE };

  walk_t: record
    state: walk_state_t;
    tag: tag_t;
    gen: boolean;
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
  owner_tag: array [cell_t] of tag_t;
  owner_gen: array [cell_t] of boolean;

  -- trigger and drain; gen tells the uses of a tag apart
  issue: seq_t;           -- issue pointer as the lane sees it
  in_use: array [tag_t] of boolean;
  decided: array [tag_t] of boolean;
  gen: array [tag_t] of boolean;
  triggers_stopped: boolean;

  -- tag store
  field: array [tag_t] of field_t;
  closed: seq_t;          -- as the walks see it (one register less than the design)

  -- column bus
  col_next: seq_t;
  col_sent: hits_t;
  col_stopped: boolean;

  -- lane inputs and input buffer head (one word)
  disabled: boolean;
  head_valid: boolean;
  head_tag: tag_t;
  head_kind: kind_t;
  head_gen: boolean;

  -- open event and close register
  open_ptr: seq_t;
  open_count: hits_t;
  open_head: cell_t;
  close_valid: boolean;
  close_tag: tag_t;
  close_head: cell_t;
  close_count: hits_t;
  close_gen: boolean;

  -- flush after a clear; flush_end is left undefined while flush is low,
  -- since the lane reads it only while flush is set
  flush: boolean;
  flush_end: seq_t;

  -- free list and port A
  free_head: cell_t;
  free_tail: cell_t;
  free_count: count_t;
  a_dout: cell_t;         -- port A read data on the macro pins
  a_dout_valid: boolean;
  link_q: cell_t;         -- port A capture register (link bits)
  link_ready: boolean;
  reading: boolean;
  discard: boolean;
  read_first: boolean;
  read_close: boolean;
  read_tag: tag_t;        -- ghost: word of the take being read
  read_gen: boolean;
  a_write: boolean;
  a_write_addr: cell_t;
  a_write_tag: tag_t;
  a_write_gen: boolean;
  a_write_idx: idx_t;

  -- port B read data on the macro pins, and the capture register
  b_dout: cell_t;
  b_dout_valid: boolean;
  b_q: cell_t;

  walk: array [walk_id_t] of walk_t;

-- sequence helpers

function seq_inc(s: seq_t): seq_t;
begin
  return (s + 1) % NS;
end;

function seq_tag(s: seq_t): tag_t;
begin
  return s % NT;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + NS - b) % NS;
end;

function tag_diff(t: tag_t; s: seq_t): tag_t;
begin
  return (t + NT - s % NT) % NT;
end;

function outstanding(t: tag_t; p: seq_t): boolean;
begin
  return tag_diff(t, p) < seq_diff(issue, p);
end;

-- the column's tag is the current use of that tag
function column_current(): boolean;
begin
  return col_next != issue & seq_diff(issue, col_next) <= NT & in_use[seq_tag(col_next)];
end;

-- helpers of bank_pipeline.m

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
  return (reading & a_read_addr() = c) | (a_write & a_write_addr = c);
end;

function walk_addr(w: walk_id_t): cell_t;
begin
  if walk[w].fresh then
    return b_q;
  else
    return walk[w].cur;
  endif;
end;

function walk_can_read(w: walk_id_t): boolean;
begin
  if walk[w].state != W_CHASE | walk[w].inflight then
    return false;
  endif;
  if w = 0 then
    return walk[w].left > 0;
  else
    return walk[w].left > 1;
  endif;
end;

function cells_of(t: tag_t; g: boolean): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if !owner_free[c] & owner_tag[c] = t & owner_gen[c] = g then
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
  if reading then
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

procedure release(t: tag_t);
begin
  assert in_use[t] "release of a tag that is not in use";
  assert cells_of(t, gen[t]) = 0 "tag released while the lane holds its cells";
  assert !outstanding(t, open_ptr) "tag released before the lane closed it";
  in_use[t] := false;
  decided[t] := false;
end;

startstate
begin
  for c: cell_t do
    mem[c].link := (c + 1) % NC;
    undefine mem[c].rec_tag;
    undefine mem[c].rec_gen;
    undefine mem[c].rec_idx;
    owner_free[c] := true;
    undefine owner_tag[c];
    undefine owner_gen[c];
  endfor;
  issue := 0;
  triggers_stopped := false;
  for t: tag_t do
    in_use[t] := false;
    decided[t] := false;
    gen[t] := false;
    field[t].valid := false;
    undefine field[t].head;
    undefine field[t].count;
    undefine field[t].gen;
  endfor;
  closed := 0;
  col_next := 0;
  col_sent := 0;
  col_stopped := false;
  disabled := false;
  head_valid := false;
  undefine head_tag;
  undefine head_kind;
  undefine head_gen;
  open_ptr := 0;
  open_count := 0;
  undefine open_head;
  close_valid := false;
  undefine close_tag;
  undefine close_head;
  undefine close_count;
  undefine close_gen;
  flush := false;
  undefine flush_end;
  free_head := 0;
  free_tail := NC - 1;
  free_count := NC;
  undefine a_dout;
  a_dout_valid := false;
  undefine link_q;
  link_ready := false;
  reading := false;
  discard := false;
  read_first := false;
  read_close := false;
  undefine read_tag;
  undefine read_gen;
  a_write := false;
  undefine a_write_addr;
  undefine a_write_tag;
  undefine a_write_gen;
  undefine a_write_idx;
  undefine b_dout;
  b_dout_valid := false;
  undefine b_q;
  for w: walk_id_t do
    walk_idle(w);
  endfor;
end;

-- one rising edge

ruleset dis: boolean; ready: boolean; trig: trigger_t; col: column_t; cmd: command_t; cmd_walk: walk_id_t; cmd_tag: tag_t do
  rule "clock"
    (ready -> close_valid) &
    (trig != T_ISSUE | !triggers_stopped & !in_use[seq_tag(issue)] & !(head_valid & head_tag = seq_tag(issue))) &
    (trig != T_STOP | TRIGGER_STOP & !triggers_stopped) &
    (!dis | disabled | !triggers_stopped | col_stopped) &
    ((col = C_HIT | col = C_HIT_EOE | col = C_EMPTY) -> !head_valid) &
    (cmd = CMD_WALK | (cmd_walk = 0 & cmd_tag = 0)) &
    (cmd = CMD_NONE | (in_use[cmd_tag] & !decided[cmd_tag] & walk[cmd_walk].state = W_IDLE)) &
    (col = C_NONE | !col_stopped) &
    (col != C_HIT | col_sent + 1 < CAP) &
    (col != C_EMPTY | col_sent = 0) &
    (col != C_LOSE_EOE | LOSE_EOE & seq_inc(col_next) != issue) &
    (col != C_STOP | BUS_STOP & !triggers_stopped) &
    (col = C_NONE | col = C_STOP | column_current())
  ==>
  var ra: cell_t;
  var a_data: cell_word_t;
  var did_read: boolean;
  var port_b_walk: 0..2;      -- 2 none
  var port_b_splice: 0..2;
  var rb: cell_t;
  var b_data: cell_word_t;
  var distance: tag_t;
  var open_span: seq_t;
  var is_outstanding: boolean;
  var would_close: boolean;
  var flushing: boolean;
  var decide: boolean;
  var do_drop: boolean;
  var do_skip: boolean;
  var for_open: boolean;
  var do_empty: boolean;
  var do_hit: boolean;
  var do_over: boolean;
  var do_no_cell: boolean;
  var do_take: boolean;
  var force_close: boolean;
  var close_now: boolean;
  var close_read: boolean;
  var pop: boolean;
  var splice_n: hits_t;
  var count_next: count_t;
  var t: tag_t;
  var fetch_now: array [walk_id_t] of boolean;
  var done_now: array [walk_id_t] of boolean;
  begin
    -- port B: the splice goes first unless port A touches the free tail in
    -- this cycle, then the readout walk, then the free walk
    port_b_walk := 2;
    port_b_splice := 2;
    if walk[0].state = W_SPLICE & !a_touches(free_tail) then
      port_b_splice := 0;
    elsif walk[1].state = W_SPLICE & !a_touches(free_tail) then
      port_b_splice := 1;
    elsif walk_can_read(0) then
      port_b_walk := 0;
    elsif walk_can_read(1) then
      port_b_walk := 1;
    endif;
    if port_b_walk != 2 then
      rb := walk_addr(port_b_walk);
      assert !(a_write & a_write_addr = rb) "walk read meets the record write";
    endif;

    -- tag check at the buffer head, as the lane computes it
    open_span := seq_diff(issue, open_ptr);
    if head_valid then
      distance := tag_diff(head_tag, open_ptr);
      is_outstanding := distance < open_span & !disabled;
      would_close := head_kind != K_HIT | distance != 0;
    else
      distance := 0;
      is_outstanding := false;
      would_close := false;
    endif;
    flushing := flush & open_ptr != flush_end;
    decide := head_valid & (disabled | (!flushing & !reading & !(close_valid & would_close)));
    do_drop := decide & !is_outstanding;
    do_skip := decide & is_outstanding & distance != 0;
    for_open := decide & is_outstanding & distance = 0;
    do_empty := for_open & head_kind = K_EMPTY;
    do_hit := for_open & head_kind != K_EMPTY;
    do_over := do_hit & open_count = CAP;
    do_no_cell := do_hit & open_count < CAP & free_count = 0;
    do_take := do_hit & open_count < CAP & free_count > 0;
    force_close := !reading & !close_valid & ((disabled & open_span != 0) | flushing);
    close_now := do_skip | do_empty | ((do_over | do_no_cell) & head_kind = K_HIT_EOE) | force_close;
    close_read := reading & read_close;
    pop := do_drop | do_empty | do_over | do_no_cell | do_take;

    -- a disabled lane drops every word and closes only by force or on a
    -- take that was granted before it saw the bit
    if disabled then
      assert !do_take "disabled lane stored a word";
      assert !(do_skip | do_empty | do_over | do_no_cell) "disabled lane acted on a word";
    endif;
    if do_take then
      assert head_gen = gen[head_tag] "word stored for another use of its tag";
    endif;

    -- port A memory action
    did_read := reading;
    if reading then
      ra := a_read_addr();
      a_data := mem[ra];
      assert owner_free[ra] "allocator took a cell that is not free";
      owner_free[ra] := false;
      owner_tag[ra] := read_tag;
      owner_gen[ra] := read_gen;
    endif;
    if a_write then
      mem[a_write_addr].rec_tag := a_write_tag;
      mem[a_write_addr].rec_gen := a_write_gen;
      mem[a_write_addr].rec_idx := a_write_idx;
    endif;

    -- port B memory action
    if port_b_walk != 2 then
      b_data := mem[rb];
      assert !owner_free[rb] & owner_tag[rb] = walk[port_b_walk].tag & owner_gen[rb] = walk[port_b_walk].gen "walk left its chain";
      if port_b_walk = 0 then
        assert b_data.rec_tag = walk[0].tag & b_data.rec_gen = walk[0].gen & b_data.rec_idx = walk[0].count - walk[0].left "readout record out of order or overwritten";
      endif;
    endif;
    splice_n := 0;
    if port_b_splice != 2 then
      assert !a_touches(free_tail) "splice write meets port A on the free tail";
      splice_n := walk[port_b_splice].count;
      assert !owner_free[walk[port_b_splice].tail] & owner_tag[walk[port_b_splice].tail] = walk[port_b_splice].tag & owner_gen[walk[port_b_splice].tail] = walk[port_b_splice].gen "splice tail outside the chain";
      assert cells_of(walk[port_b_splice].tag, walk[port_b_splice].gen) = splice_n "chain length differs from the count";
      mem[free_tail].link := walk[port_b_splice].head;
      for c: cell_t do
        if !owner_free[c] & owner_tag[c] = walk[port_b_splice].tag & owner_gen[c] = walk[port_b_splice].gen then
          owner_free[c] := true;
          undefine owner_tag[c];
          undefine owner_gen[c];
        endif;
      endfor;
    endif;

    count_next := free_count;
    if do_take then
      count_next := count_next - 1;
    endif;
    count_next := count_next + splice_n;

    -- free list registers
    if port_b_splice != 2 then
      free_tail := walk[port_b_splice].tail;
      if free_count = 0 then
        assert !link_ready "empty free list with a pending link";
        free_head := walk[port_b_splice].head;
      endif;
    endif;
    if link_ready & !reading then
      free_head := link_q;
      link_ready := false;
    elsif reading then
      link_ready := false;
    endif;
    free_count := count_next;

    -- port A capture register, then the read data of this edge on the pins
    if a_dout_valid then
      link_q := a_dout;
      link_ready := true;
    endif;
    if did_read & !discard then
      a_dout := a_data.link;
      a_dout_valid := true;
    else
      undefine a_dout;
      a_dout_valid := false;
    endif;

    -- port A pins of the next cycle
    if did_read then
      a_write := true;
      a_write_addr := ra;
      a_write_tag := read_tag;
      a_write_gen := read_gen;
      a_write_idx := open_count - 1;
    else
      a_write := false;
      undefine a_write_addr;
      undefine a_write_tag;
      undefine a_write_gen;
      undefine a_write_idx;
    endif;

    -- walks that see their tag closed ask for its field
    for w: walk_id_t do
      fetch_now[w] := false;
      if walk[w].state = W_WAIT & !outstanding(walk[w].tag, closed) then
        walk[w].state := W_FETCH;
        fetch_now[w] := true;
      endif;
    endfor;

    -- the close register: the tag store takes a pending close, then a new
    -- close is loaded
    if close_valid & ready then
      assert close_tag = seq_tag(closed) "close out of order";
      field[close_tag].valid := true;
      if close_count = 0 then
        undefine field[close_tag].head;
      else
        field[close_tag].head := close_head;
      endif;
      field[close_tag].count := close_count;
      field[close_tag].gen := close_gen;
      closed := seq_inc(closed);
      close_valid := false;
      undefine close_tag;
      undefine close_head;
      undefine close_count;
      undefine close_gen;
    endif;
    if close_now | close_read then
      assert !close_valid "a close overwrote a pending close";
      assert open_span != 0 "close of a tag that was not broadcast";
      t := seq_tag(open_ptr);
      -- the close carries the hits stored for this use of the tag, forced or not
      assert open_count = cells_of(t, gen[t]) "close count differs from the hits stored";
      close_valid := true;
      close_tag := t;
      close_gen := gen[t];
      close_count := open_count;
      if open_count = 0 then
        undefine close_head;
      elsif close_read & read_first then
        close_head := ra;
      else
        assert !isundefined(open_head) "close without the first cell of its event";
        close_head := open_head;
      endif;
      open_ptr := seq_inc(open_ptr);
    endif;

    -- flush: a disabled lane may have dropped words of any tag issued so far,
    -- so after the clear it closes by force up to the last issue pointer it
    -- saw disabled
    if disabled then
      flush := true;
      flush_end := issue;
    elsif !flushing then
      flush := false;
      undefine flush_end;
    endif;

    -- head of the open event, take pipeline and the open count
    if close_now | close_read then
      undefine open_head;
    elsif did_read & read_first then
      open_head := ra;
    endif;
    reading := do_take;
    discard := do_take & count_next = 0;
    read_first := do_take & open_count = 0;
    read_close := do_take & head_kind != K_HIT;
    if do_take then
      read_tag := head_tag;
      read_gen := head_gen;
      open_count := open_count + 1;
    else
      undefine read_tag;
      undefine read_gen;
    endif;
    if close_now | close_read then
      open_count := 0;
    endif;

    -- walks: bookkeeping of the read issued at this edge
    if port_b_walk != 2 then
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
          walk[w].cur := b_q;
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
    if port_b_walk != 2 then
      b_dout := b_data.link;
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
    for w: walk_id_t do
      done_now[w] := false;
    endfor;
    if port_b_splice != 2 then
      done_now[port_b_splice] := true;
      walk[port_b_splice].state := W_DONE;
      undefine walk[port_b_splice].head;
      undefine walk[port_b_splice].tail;
      undefine walk[port_b_splice].cur;
      undefine walk[port_b_splice].left;
    endif;

    -- the field response of a walk that asked at the last edge, the retire
    -- of a walk that has spliced, and a new command
    for w: walk_id_t do
      if walk[w].state = W_FETCH & !fetch_now[w] then
        t := walk[w].tag;
        assert field[t].valid & field[t].gen = walk[w].gen "walk read the field of another use of its tag";
        assert !outstanding(t, open_ptr) "walk over a tag that the lane has not closed";
        walk[w].count := field[t].count;
        walk[w].left := field[t].count;
        if field[t].count = 0 then
          walk[w].state := W_DONE;
        else
          walk[w].head := field[t].head;
          walk[w].cur := field[t].head;
          if w != 0 & field[t].count = 1 then
            walk[w].tail := field[t].head;
            walk[w].state := W_SPLICE;
          else
            walk[w].state := W_CHASE;
          endif;
        endif;
      elsif walk[w].state = W_DONE & !done_now[w] then
        release(walk[w].tag);
        walk_idle(w);
      endif;
    endfor;
    if cmd = CMD_WALK then
      decided[cmd_tag] := true;
      walk[cmd_walk].state := W_WAIT;
      walk[cmd_walk].tag := cmd_tag;
      walk[cmd_walk].gen := gen[cmd_tag];
    endif;

    -- input buffer: the head leaves, then the column's word of this edge
    if pop then
      head_valid := false;
      undefine head_tag;
      undefine head_kind;
      undefine head_gen;
    endif;
    switch col
    case C_HIT, C_HIT_EOE, C_EMPTY:
      -- one buffer word, sent only to an empty buffer (rule guard)
      head_valid := true;
      head_tag := seq_tag(col_next);
      head_gen := gen[seq_tag(col_next)];
      if col = C_HIT then
        head_kind := K_HIT;
        col_sent := col_sent + 1;
      else
        if col = C_HIT_EOE then
          head_kind := K_HIT_EOE;
        else
          head_kind := K_EMPTY;
        endif;
        col_next := seq_inc(col_next);
        col_sent := 0;
      endif;
    case C_LOSE_EOE:
      col_next := seq_inc(col_next);
      col_sent := 0;
    case C_STOP:
      col_stopped := true;
    endswitch;

    -- trigger, refused while the tag is in use (rule guard)
    -- With two tags a word could sit in the buffer while its tag is freed and
    -- issued again, which takes a whole rotation of 64 tags in the design. The
    -- guard holds back such a trigger too, as the sender is assumed never to
    -- lag the trigger by a rotation.
    if trig = T_STOP then
      triggers_stopped := true;
    elsif trig = T_ISSUE then
      in_use[seq_tag(issue)] := true;
      gen[seq_tag(issue)] := !gen[seq_tag(issue)];
      issue := seq_inc(issue);
    endif;

    -- The sender never sends words of a use that has been released, so once
    -- the column's tag has been freed it goes on to the next issued tag. After
    -- the trigger stop it thus owes words only for tags still in use, and it
    -- is quiet once col_next reaches issue.
    while col_next != issue & !column_current() do
      col_next := seq_inc(col_next);
      col_sent := 0;
    endwhile;

    disabled := dis;
  end;
endruleset;

invariant "free list holds exactly the free cells"
  free_list_ok();

invariant "every held cell belongs to the live use of a tag"
  forall c: cell_t do
    !owner_free[c] -> (in_use[owner_tag[c]] & owner_gen[c] = gen[owner_tag[c]])
  endforall;

invariant "pointers in order"
  seq_diff(issue, open_ptr) <= NT & seq_diff(open_ptr, closed) <= NT;

invariant "flush ends between the open and issue pointers"
  flush -> seq_diff(flush_end, open_ptr) <= seq_diff(issue, open_ptr);

liveness "every tag can be closed and freed"
  forall t: tag_t do !in_use[t] endforall &
  free_count = NC & !reading & !close_valid &
  forall w: walk_id_t do walk[w].state = W_IDLE endforall;

-- Once triggers have stopped and the column has sent every word it owes,
-- only the lane itself can end the tags still in use. The lane of release 1.4
-- fails here on a tag whose words it dropped under the disable. It also fails
-- the first property now, which it passed while a later trigger's word could
-- still close such a tag as a skip.
liveness "once triggers stop and the column has sent its words, every tag can be closed and freed"
  (triggers_stopped & col_next = issue) ->
  (forall t: tag_t do !in_use[t] endforall &
   free_count = NC & !reading & !close_valid &
   forall w: walk_id_t do walk[w].state = W_IDLE endforall);
