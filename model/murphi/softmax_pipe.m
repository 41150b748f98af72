-- Online-softmax state update pipeline, one rule firing per clock cycle

const
  TILES: 2;
  ROWS: 3;

  -- Cycles from the state read to the write-back, both included. The pipe
  -- keeps the state consistent only while STAGES <= ROWS.
  STAGES: 3;

  -- Cleared to leave a stale read to the value check alone
  ROW_CHECK: true;

  -- Cleared to let a later page of a head carry more tiles than its first
  HEAD_TILES_RULE: true;

  -- Seeded faults, 0 for the pipe as specified
  --   1: m - t is taken before the minus-infinity rules
  --   2: the write-back goes to the row of the update one stage behind
  FAULT: 0;

type
  row_t: 0 .. TILES * ROWS - 1;
  tile_t: 0 .. TILES - 1;
  tile_count_t: 1 .. TILES;
  tile_row_t: 0 .. ROWS - 1;
  stage_t: 1 .. STAGES;

  -- running maximum, in order, with UNKNOWN for a word no head has written
  value_t: enum { UNKNOWN, NEG_INF, LOW, HIGH };

  stage_r: record
    valid: boolean;
    row: row_t;
    first: boolean;
    score: value_t;
    read_max: value_t;
    new_max: value_t;
    expected: value_t;
  end;

var
  state_ram: array [row_t] of value_t;
  pipe: array [stage_t] of stage_r;

  -- score engine
  page_open: boolean;
  page_tiles: tile_count_t;
  page_first: boolean;
  next_tile: tile_t;
  next_row: tile_row_t;
  head_tiles: tile_count_t;

  -- state that every return so far should have left in each row
  reference: array [row_t] of value_t;

function finite(v: value_t): boolean;
begin
  return v = LOW | v = HIGH;
end;

function higher(x: value_t; y: value_t): boolean;
begin
  return x = HIGH & y = LOW;
end;

function new_max(first: boolean; m: value_t; t: value_t; early_difference: boolean): value_t;
begin
  if first then
    return t;
  end;
  assert m != UNKNOWN "row used before the first page of its head";
  if early_difference then
    assert finite(m) & finite(t) "m - t taken with an infinite operand";
  end;
  if t = NEG_INF then
    return m;
  end;
  if m = NEG_INF then
    return t;
  end;
  assert finite(m) & finite(t) "m - t taken with an infinite operand";
  if higher(t, m) then
    return t;
  end;
  return m;
end;

procedure clear_stage(k: stage_t);
begin
  undefine pipe[k];
  pipe[k].valid := false;
end;

-- One rising edge of the clock. A return given here enters stage 1 at this
-- edge, and its row is read at the next.
procedure clock(arrives: boolean; row: row_t; first: boolean; score: value_t);
var
  read_data: value_t;
begin
  -- state read, no bypass
  if pipe[1].valid then
    for k: stage_t do
      if k > 1 & ROW_CHECK then
        if pipe[k].valid then
          assert pipe[k].row != pipe[1].row
            "row read while its previous update is still in the pipeline";
        end;
      end;
    end;
    read_data := state_ram[pipe[1].row];
    assert read_data = pipe[1].expected "state read returned a stale value";
  end;

  -- write-back in the last stage
  if pipe[STAGES].valid then
    if FAULT = 2 & pipe[STAGES - 1].valid then
      state_ram[pipe[STAGES - 1].row] := pipe[STAGES].new_max;
    else
      state_ram[pipe[STAGES].row] := pipe[STAGES].new_max;
    end;
  end;

  -- advance, compute on leaving stage 2
  for k := STAGES to 2 by -1 do
    if !pipe[k - 1].valid then
      clear_stage(k);
    elsif k = 2 then
      pipe[2] := pipe[1];
      pipe[2].read_max := read_data;
      undefine pipe[2].expected;
    elsif k = 3 then
      pipe[3] := pipe[2];
      pipe[3].new_max := new_max(pipe[2].first, pipe[2].read_max, pipe[2].score, FAULT = 1);
      undefine pipe[3].first;
      undefine pipe[3].score;
      undefine pipe[3].read_max;
    else
      pipe[k] := pipe[k - 1];
    end;
  end;

  -- new return
  if arrives then
    pipe[1].valid := true;
    pipe[1].row := row;
    pipe[1].first := first;
    pipe[1].score := score;
    undefine pipe[1].read_max;
    undefine pipe[1].new_max;
    pipe[1].expected := reference[row];
    reference[row] := new_max(first, reference[row], score, false);
  else
    clear_stage(1);
  end;
end;

-- Score engine: the next row of the current page, in tile then row order
procedure next_return(score: value_t);
begin
  clock(true, next_tile * ROWS + next_row, page_first, score);
  if next_row < ROWS - 1 then
    next_row := next_row + 1;
  elsif next_tile + 1 < page_tiles then
    next_tile := next_tile + 1;
    next_row := 0;
  else
    page_open := false;
    undefine page_tiles;
    undefine page_first;
    undefine next_tile;
    undefine next_row;
  end;
end;

startstate "power-up"
begin
  assert STAGES >= 3 "the pipe needs a read, a compute and a write stage";
  for r: row_t do
    state_ram[r] := UNKNOWN;
    reference[r] := UNKNOWN;
  end;
  for k: stage_t do
    clear_stage(k);
  end;
  page_open := false;
  undefine page_tiles;
  undefine page_first;
  undefine next_tile;
  undefine next_row;
  undefine head_tiles;
end;

rule "no return"
  true
==>
begin
  clock(false, 0, false, UNKNOWN);
end;

ruleset score: value_t do
  rule "return"
    page_open & score != UNKNOWN
  ==>
  begin
    next_return(score);
  end;
endruleset;

-- A page may follow the last in the next cycle. A head's first page carries
-- its largest tile count, because rows that miss it would go on from the
-- previous head's state.
ruleset score: value_t; tiles: tile_count_t; first: boolean do
  rule "return opening a page"
    !page_open
    & score != UNKNOWN
    & (first | (!isundefined(head_tiles) & (tiles <= head_tiles | !HEAD_TILES_RULE)))
  ==>
  begin
    if first then
      head_tiles := tiles;
    end;
    page_open := true;
    page_tiles := tiles;
    page_first := first;
    next_tile := 0;
    next_row := 0;
    next_return(score);
  end;
endruleset;

invariant "rows at rest hold their last update"
  forall r: row_t do
    (forall k: stage_t do !(pipe[k].valid & pipe[k].row = r) end)
    -> state_ram[r] = reference[r]
  end;
