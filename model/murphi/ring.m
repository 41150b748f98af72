-- Page ring, pass scheduling and score returns of the key-value buffer

const
  SLOTS: 2;
  CONTEXTS: 2;
  TILES: 2;
  BEATS: 3;
  ROWS: 2;
  STREAM_CREDITS: 1;
  RESCALE_CREDITS: 1;

  -- Seeded faults, 0 for the design as specified. make model runs each one
  -- and expects the checker to stop on it.
  --   1: the K scheduler takes any occupied slot for a new page
  --   2: K reads are granted before their beat has landed
  --   3: the head page retires once its K passes are done
  --   4: a V pass starts before its rescale rows have been sent
  --   5: the V stream starts the newest finished pass
  --   6: a page retires only when TILES passes are done, whatever its count
  --   7: the AXI slave still sends old beats after the first AR that follows
  --      a core reset
  --   8: a return goes to the newest context whose K pass has ended
  --   9: a context is freed at its last V grant, before the value engine
  --      has returned the credit of that beat
  FAULT: 0;

type
  slot_t: 0 .. SLOTS - 1;
  slot_count_t: 0 .. SLOTS;
  context_t: 0 .. CONTEXTS - 1;
  context_count_t: 0 .. CONTEXTS;
  tile_t: 0 .. TILES - 1;
  tile_count_t: 1 .. TILES;
  beat_t: 0 .. BEATS - 1;
  beat_count_t: 0 .. BEATS;
  row_t: 0 .. ROWS - 1;
  row_count_t: 0 .. ROWS;
  credit_t: 0 .. STREAM_CREDITS;
  value_index_t: 0 .. STREAM_CREDITS - 1;
  rescale_credit_t: 0 .. RESCALE_CREDITS;
  half_t: enum { K_HALF, V_HALF };
  -- V_HELD: every V beat granted, the context still held for their credits
  phase_t: enum { FREE, K_PASS, RETURNS, V_PASS, V_HELD };

  slot_r: record
    busy: boolean;
    tiles: tile_count_t;
    landed: array [half_t] of beat_count_t;
    done: array [half_t] of array [tile_t] of boolean;
    written: array [half_t] of array [beat_t] of boolean;
  end;

  context_r: record
    phase: phase_t;
    slot: slot_t;
    tile: tile_t;
    cursor: beat_t;
    returned: row_count_t;
    sent: row_count_t;
  end;

  context_queue_t: array [context_t] of context_t;

  pass_r: record
    context: context_t;
    tile: tile_t;
  end;

  value_beat_r: record
    context: context_t;
    last: boolean;
  end;

var
  -- ring
  enabled: boolean;
  slots: array [slot_t] of slot_r;
  head: slot_t;
  tail: slot_t;
  pages: slot_count_t;

  -- fill
  land_slot: slot_t;
  land_pages: slot_count_t;

  -- contexts and streams
  contexts: array [context_t] of context_r;
  order: context_queue_t;
  order_count: context_count_t;
  k_context: context_t;
  k_slot: slot_t;
  k_tile: tile_t;
  credits: array [half_t] of credit_t;
  rescale_credits: rescale_credit_t;

  -- AXI slave
  axi_bursts: array [slot_t] of slot_t;
  axi_count: slot_count_t;
  axi_half: half_t;
  axi_beat: beat_t;
  axi_stale: boolean;

  -- score and value engines, K and V streams
  stream_pass: array [half_t] of pass_r;
  stream_seen: array [half_t] of beat_count_t;
  score_queue: array [context_t] of pass_r;
  score_count: context_count_t;
  score_row: row_t;

  value_rows: array [context_t] of row_count_t;

  -- V beats taken by the value engine and not yet credited, oldest first
  value_beats: array [value_index_t] of value_beat_r;
  value_count: credit_t;

  -- order records for the checks
  k_last_slot: slot_t;
  k_last_tile: tile_t;
  k_last_tiles: tile_count_t;
  finished: context_queue_t;
  finished_count: context_count_t;

  -- cleared to look for a deadlock that no reset gets out of
  may_reset: boolean;

function next_slot(s: slot_t): slot_t;
begin
  if s = SLOTS - 1 then
    return 0;
  end;
  return s + 1;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].busy := false;
end;

procedure clear_context(c: context_t);
begin
  undefine contexts[c];
  contexts[c].phase := FREE;
end;

procedure core_reset();
begin
  enabled := false;
  for s: slot_t do
    clear_slot(s);
  end;
  head := 0;
  tail := 0;
  pages := 0;
  land_slot := 0;
  land_pages := 0;

  for c: context_t do
    clear_context(c);
  end;
  undefine order;
  order_count := 0;
  k_context := 0;
  k_slot := 0;
  k_tile := 0;
  for h: half_t do
    credits[h] := STREAM_CREDITS;
  end;
  rescale_credits := RESCALE_CREDITS;

  -- The slave is reset with the core, but beats it had in flight may still
  -- arrive and must be dropped.
  if axi_count > 0 then
    axi_stale := true;
  end;
  undefine axi_bursts;
  axi_count := 0;
  undefine axi_half;
  undefine axi_beat;

  -- engines share the core reset
  undefine stream_pass;
  undefine stream_seen;
  undefine score_queue;
  score_count := 0;
  undefine score_row;
  for c: context_t do
    value_rows[c] := 0;
  end;
  undefine value_beats;
  value_count := 0;

  undefine k_last_slot;
  undefine k_last_tile;
  undefine k_last_tiles;
  undefine finished;
  finished_count := 0;
end;

-- The context names a slot that its pass still reads
function holds_slot(c: context_t): boolean;
begin
  return contexts[c].phase = K_PASS | contexts[c].phase = RETURNS | contexts[c].phase = V_PASS;
end;

function k_pass_open(): boolean;
begin
  return order_count > 0 & contexts[order[order_count - 1]].phase = K_PASS;
end;

function v_pass_open(): boolean;
begin
  return order_count > 0 & contexts[order[0]].phase = V_PASS;
end;

-- Oldest context that still waits for a return, CONTEXTS if none
function return_target(): context_count_t;
begin
  if FAULT = 8 then
    for i := CONTEXTS - 1 to 0 by -1 do
      if i < order_count then
        if contexts[order[i]].phase = RETURNS & contexts[order[i]].returned < ROWS then
          return order[i];
        end;
      end;
    end;
    return CONTEXTS;
  end;
  for i: context_t do
    if i < order_count then
      if contexts[order[i]].returned < ROWS then
        return order[i];
      end;
    end;
  end;
  return CONTEXTS;
end;

-- Oldest context with a rescale row computed and not sent, CONTEXTS if none
function rescale_target(): context_count_t;
begin
  for i: context_t do
    if i < order_count then
      if contexts[order[i]].sent < contexts[order[i]].returned then
        return order[i];
      end;
    end;
  end;
  return CONTEXTS;
end;

function v_ready(c: context_t): boolean;
begin
  return contexts[c].phase = RETURNS
    & contexts[c].returned = ROWS
    & (FAULT = 4 | contexts[c].sent = ROWS)
    & slots[contexts[c].slot].landed[V_HALF] > 0;
end;

-- Context whose V pass may start, CONTEXTS if none
function v_candidate(): context_count_t;
begin
  if order_count = 0 then
    return CONTEXTS;
  end;
  if FAULT = 5 then
    for i := CONTEXTS - 1 to 0 by -1 do
      if i < order_count then
        if v_ready(order[i]) then
          return order[i];
        end;
      end;
    end;
    return CONTEXTS;
  end;
  if v_ready(order[0]) then
    return order[0];
  end;
  return CONTEXTS;
end;

function page_finished(s: slot_t): boolean;
begin
  for t: tile_t do
    if t < slots[s].tiles | FAULT = 6 then
      if !slots[s].done[K_HALF][t] then
        return false;
      end;
      if !slots[s].done[V_HALF][t] & FAULT != 3 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- R beat from the slave
procedure r_beat(stale: boolean; s: slot_t; h: half_t; b: beat_t);
var
  target: slot_t;
  half: half_t;
begin
  if land_pages = 0 then
    if !stale then
      error "a beat of an outstanding burst was dropped as a stray";
    end;
    return;
  end;

  if stale then
    error "a beat from before the core reset landed in a slot";
  end;
  target := land_slot;
  assert slots[target].busy "beat landed in a free slot";
  assert target = s "beat landed in the slot of another page";

  if slots[target].landed[K_HALF] < BEATS then
    half := K_HALF;
  else
    half := V_HALF;
  end;
  assert h = half & b = slots[target].landed[half] "beat landed out of order";
  slots[target].written[half][b] := true;
  slots[target].landed[half] := b + 1;
  if half = V_HALF & b = BEATS - 1 then
    land_slot := next_slot(land_slot);
    land_pages := land_pages - 1;
  end;
end;

procedure pop(var queue: context_queue_t; var count: context_count_t);
begin
  for i: context_t do
    if i + 1 < count then
      queue[i] := queue[i + 1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
end;

-- One K or V beat granted, and taken by its engine
procedure grant(c: context_t; h: half_t);
var
  s: slot_t;
  t: tile_t;
  b: beat_t;
begin
  s := contexts[c].slot;
  t := contexts[c].tile;
  b := contexts[c].cursor;
  assert slots[s].busy "read of a free slot";
  assert slots[s].written[h][b] "read of a beat that has not landed";
  credits[h] := credits[h] - 1;
  if h = V_HALF then
    value_beats[value_count].context := c;
    value_beats[value_count].last := b = BEATS - 1;
    value_count := value_count + 1;
  end;

  if b = 0 then
    assert isundefined(stream_seen[h]) "pass began inside another";
    if h = V_HALF then
      assert value_rows[c] = ROWS "V pass began before its rescale rows";
    end;
    stream_pass[h].context := c;
    stream_pass[h].tile := t;
    stream_seen[h] := 0;
  else
    assert !isundefined(stream_seen[h]) "beat with no pass open";
    assert stream_pass[h].context = c & stream_pass[h].tile = t "beat of another pass";
    assert stream_seen[h] = b "beat out of order";
  end;

  if b < BEATS - 1 then
    stream_seen[h] := b + 1;
    contexts[c].cursor := b + 1;
    return;
  end;

  -- last beat of the pass
  slots[s].done[h][t] := true;
  if h = K_HALF then
    if score_count = 0 then
      score_row := 0;
    end;
    score_queue[score_count] := stream_pass[h];
    score_count := score_count + 1;

    contexts[c].phase := RETURNS;
    undefine contexts[c].cursor;
    if t + 1 < slots[s].tiles then
      k_tile := t + 1;
    else
      k_tile := 0;
      k_slot := next_slot(s);
    end;
  else
    value_rows[c] := 0;

    -- held until the value engine has returned the credit of this beat
    if FAULT = 9 then
      clear_context(c);
    else
      undefine contexts[c];
      contexts[c].phase := V_HELD;
    end;
    pop(order, order_count);
  end;
  undefine stream_pass[h];
  undefine stream_seen[h];
end;

startstate "reset"
begin
  axi_count := 0;
  axi_stale := false;
  core_reset();
  may_reset := true;
end;

-- Software

rule "enable"
  !enabled
==>
begin
  enabled := true;
end;

-- Fill

ruleset n: tile_count_t do
  rule "reserve"
    enabled & pages < SLOTS
  ==>
  begin
    assert !slots[tail].busy "tail slot reserved twice";
    for c: context_t do
      if holds_slot(c) then
        assert contexts[c].slot != tail "slot refilled while a pass holds it";
      end;
    end;

    slots[tail].busy := true;
    slots[tail].tiles := n;
    for h: half_t do
      slots[tail].landed[h] := 0;
      for t: tile_t do
        slots[tail].done[h][t] := false;
      end;
      for b: beat_t do
        slots[tail].written[h][b] := false;
      end;
    end;
    land_pages := land_pages + 1;

    -- K and V bursts issued
    if axi_count = 0 then
      axi_half := K_HALF;
      axi_beat := 0;
    end;
    axi_bursts[axi_count] := tail;
    axi_count := axi_count + 1;
    if FAULT != 7 then
      axi_stale := false;
    end;

    tail := next_slot(tail);
    pages := pages + 1;
  end;
endruleset;

rule "land"
  axi_count > 0
==>
begin
  r_beat(false, axi_bursts[0], axi_half, axi_beat);

  if axi_beat < BEATS - 1 then
    axi_beat := axi_beat + 1;
  elsif axi_half = K_HALF then
    axi_half := V_HALF;
    axi_beat := 0;
  else
    for i: slot_t do
      if i + 1 < axi_count then
        axi_bursts[i] := axi_bursts[i + 1];
      end;
    end;
    axi_count := axi_count - 1;
    undefine axi_bursts[axi_count];
    if axi_count = 0 then
      undefine axi_half;
      undefine axi_beat;
    else
      axi_half := K_HALF;
      axi_beat := 0;
    end;
  end;
end;

rule "stray beat"
  axi_stale
==>
var
  s: slot_t;
  h: half_t;
  b: beat_t;
begin
  undefine s;
  undefine h;
  undefine b;
  r_beat(true, s, h, b);
end;

rule "slave quiet"
  axi_stale
==>
begin
  axi_stale := false;
end;

-- K stream

rule "K pass start"
  !k_pass_open()
  & contexts[k_context].phase = FREE
  & slots[k_slot].busy
  & (FAULT = 1 | !slots[k_slot].done[K_HALF][k_tile])
  & (FAULT = 2 | slots[k_slot].landed[K_HALF] > 0)
  & credits[K_HALF] > 0
==>
var
  c: context_t;
begin
  c := k_context;
  assert k_tile < slots[k_slot].tiles "K pass for a tile the page does not have";
  assert !slots[k_slot].done[K_HALF][k_tile] "K pass repeated on a page";
  for i: value_index_t do
    if i < value_count then
      assert value_beats[i].context != c "K pass on a context whose V beats wait in the value engine";
    end;
  end;
  for other: context_t do
    if holds_slot(other) then
      assert !(contexts[other].slot = k_slot & contexts[other].tile = k_tile)
        "two contexts hold one pass";
    end;
  end;

  -- page then tile order
  if isundefined(k_last_slot) then
    assert k_slot = head & k_tile = 0 "first K pass after reset is not at the head";
  elsif k_tile = 0 then
    assert k_slot = next_slot(k_last_slot) "K pass skipped a page";
    assert k_last_tile + 1 = k_last_tiles "K pass left a tile of the previous page";
  else
    assert k_slot = k_last_slot & k_tile = k_last_tile + 1 "K pass out of tile order";
  end;
  k_last_slot := k_slot;
  k_last_tile := k_tile;
  k_last_tiles := slots[k_slot].tiles;

  contexts[c].phase := K_PASS;
  contexts[c].slot := k_slot;
  contexts[c].tile := k_tile;
  contexts[c].cursor := 0;
  contexts[c].returned := 0;
  contexts[c].sent := 0;
  order[order_count] := c;
  order_count := order_count + 1;
  if c = CONTEXTS - 1 then
    k_context := 0;
  else
    k_context := c + 1;
  end;
  grant(c, K_HALF);
end;

rule "K read"
  k_pass_open()
  & credits[K_HALF] > 0
  & (FAULT = 2
     | slots[contexts[order[order_count - 1]].slot].landed[K_HALF]
       > contexts[order[order_count - 1]].cursor)
==>
begin
  grant(order[order_count - 1], K_HALF);
end;

-- Score returns

rule "return"
  score_count > 0
==>
var
  c: context_count_t;
  expected: pass_r;
  ahead: boolean;
begin
  expected := score_queue[0];
  c := return_target();
  if c = CONTEXTS then
    error "return with no K pass waiting";
  end;
  if contexts[c].phase != RETURNS then
    error "return before its K pass ended";
  end;
  if c != expected.context | contexts[c].tile != expected.tile | contexts[c].returned != score_row then
    error "return tag differs from the pass the block expects";
  end;
  ahead := true;
  for i: context_t do
    if i < order_count then
      if order[i] = c then
        ahead := false;
      elsif ahead then
        assert contexts[order[i]].returned = ROWS "returns out of K pass order";
      end;
    end;
  end;

  contexts[c].returned := contexts[c].returned + 1;
  if contexts[c].returned = ROWS then
    finished[finished_count] := c;
    finished_count := finished_count + 1;
  end;

  if score_row = ROWS - 1 then
    for i: context_t do
      if i + 1 < score_count then
        score_queue[i] := score_queue[i + 1];
      end;
    end;
    score_count := score_count - 1;
    undefine score_queue[score_count];
    if score_count = 0 then
      undefine score_row;
    else
      score_row := 0;
    end;
  else
    score_row := score_row + 1;
  end;
end;

-- Rescale rows

rule "rescale send"
  rescale_credits > 0 & rescale_target() < CONTEXTS
==>
var
  c: context_t;
begin
  c := rescale_target();
  assert value_rows[c] = contexts[c].sent "rescale row out of order";
  value_rows[c] := value_rows[c] + 1;
  contexts[c].sent := contexts[c].sent + 1;
  rescale_credits := rescale_credits - 1;
end;

rule "rescale credit"
  rescale_credits < RESCALE_CREDITS
==>
begin
  rescale_credits := rescale_credits + 1;
end;

-- V stream

rule "V pass start"
  !v_pass_open() & v_candidate() < CONTEXTS & credits[V_HALF] > 0
==>
var
  c: context_t;
begin
  c := v_candidate();
  assert finished_count > 0 "V pass with no finished return";
  assert finished[0] = c "V pass out of return order";
  pop(finished, finished_count);

  contexts[c].phase := V_PASS;
  contexts[c].cursor := 0;
  grant(c, V_HALF);
end;

rule "V read"
  v_pass_open()
  & credits[V_HALF] > 0
  & slots[contexts[order[0]].slot].landed[V_HALF] > contexts[order[0]].cursor
==>
begin
  grant(order[0], V_HALF);
end;

-- Credits back from the engines

ruleset h: half_t do
  rule "stream credit"
    credits[h] < STREAM_CREDITS
  ==>
  var
    beat: value_beat_r;
  begin
    credits[h] := credits[h] + 1;
    if h = V_HALF then
      beat := value_beats[0];
      for i: value_index_t do
        if i + 1 < value_count then
          value_beats[i] := value_beats[i + 1];
        end;
      end;
      value_count := value_count - 1;
      undefine value_beats[value_count];
      if beat.last & FAULT != 9 then
        assert contexts[beat.context].phase = V_HELD "credit of a last V beat for a context not held";
        clear_context(beat.context);
      end;
    end;
  end;
endruleset;

-- Release

rule "release"
  slots[head].busy & page_finished(head)
==>
begin
  for c: context_t do
    if holds_slot(c) then
      assert contexts[c].slot != head "page retired while a pass holds it";
    end;
  end;
  clear_slot(head);
  head := next_slot(head);
  pages := pages - 1;
end;

-- Reset

rule "core reset"
  may_reset
==>
begin
  core_reset();
end;

rule "no more resets"
  may_reset
==>
begin
  may_reset := false;
end;

invariant "every held context names an occupied slot"
  forall c: context_t do
    holds_slot(c) -> slots[contexts[c].slot].busy
  end;

-- Contexts are taken in rotation, which only works if they come free in
-- the same order.
invariant "the next context in rotation is free whenever any is"
  (exists c: context_t do contexts[c].phase = FREE end)
  -> contexts[k_context].phase = FREE;

invariant "V credits and beats at the value engine add up"
  credits[V_HALF] + value_count = STREAM_CREDITS;

invariant "ring count matches its pointers"
  pages = 0 -> head = tail;

liveness "the ring drains"
  !may_reset & pages = 0 & order_count = 0;
