-- ============================================================================
-- config_order.m   Configuration writes against column reads
-- ============================================================================

-- One rule firing is one core_clk cycle, named by the slot that is in stage 2
-- (decode) during it. Stage 1 is transport only and is left out. Every write
-- inverts the word it writes, so a read that misses a write returns the old
-- value.

const
  LANES     : 2;
  ENTRIES   : 2;
  ROWS      : 2;
  POSITIONS : 2;

type
  lane_t     : 0..LANES-1;
  entry_t    : 0..ENTRIES-1;
  row_t      : 0..ROWS-1;
  position_t : 0..POSITIONS-1;
  slot_t     : enum { NOTHING, DICT_COLUMN, LIT_FIRST, LIT_SECOND, CONTROL };
  block_t    : enum { NO_OP, DICT_WRITE, FORCE_WRITE, MAP_WRITE, RESUME };

  -- Memory contents: the map word holds entry position -> row, or its swap
  memories_t : record
    map        : boolean;
    dictionary : array [lane_t] of array [entry_t] of boolean;
    force      : array [lane_t] of array [row_t] of boolean;
  end;

  -- Stage 3 register
  stage_t : record
    slot       : slot_t;
    index      : array [lane_t] of entry_t;
    row        : row_t;
    block      : array [lane_t] of block_t;
    address    : array [lane_t] of 0..1;
    data       : array [lane_t] of boolean;
    want_dict  : array [lane_t] of boolean;
    want_force : array [lane_t] of boolean;
  end;

var
  memory     : memories_t;
  reference  : memories_t;
  stage3     : stage_t;
  position   : position_t;
  stopped    : boolean;
  second_due : boolean;

-- ---------------------------------------------------------------------------
-- Memory and stage helpers
-- ---------------------------------------------------------------------------

function force_row(swapped : boolean; p : position_t) : row_t;
begin
  if swapped then
    return 1 - p;
  else
    return p;
  endif;
end;

procedure clear_stage();
begin
  undefine stage3;
  stage3.slot := NOTHING;
end;

function stage_empty() : boolean;
begin
  return stage3.slot = NOTHING;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  memory.map := false;
  for l : lane_t do
    for e : entry_t do
      memory.dictionary[l][e] := false;
    endfor;
    for r : row_t do
      memory.force[l][r] := false;
    endfor;
  endfor;
  reference := memory;
  clear_stage();
  position := 0;
  stopped := false;
  second_due := false;
end;

-- ---------------------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------------------

-- The slot in decode is a dictionary column (one index per lane), a literal
-- first half, a control slot (one block per lane) or nothing. LIT_SECOND
-- names the cycle after a first half: the second half goes from stage 1
-- straight into stage 3, so decode is empty. A lane error may stop the
-- restore at any edge.
ruleset slot : slot_t; index0 : entry_t; index1 : entry_t;
        block0 : block_t; block1 : block_t; address0 : 0..1; address1 : 0..1;
        lane_error : boolean do
  rule "cycle"
    (second_due = (slot = LIT_SECOND))
  & (slot != DICT_COLUMN -> index0 = 0 & index1 = 0)
  & (slot != CONTROL -> block0 = NO_OP & block1 = NO_OP)
  & (block1 != RESUME)
  & ((block0 = NO_OP | block0 = MAP_WRITE | block0 = RESUME) -> address0 = 0)
  & ((block1 = NO_OP | block1 = MAP_WRITE) -> address1 = 0)
  ==>
  var
    index      : array [lane_t] of entry_t;
    block      : array [lane_t] of block_t;
    address    : array [lane_t] of 0..1;
    rejected   : boolean;
    resume     : boolean;
    accepted   : boolean;
    map_uses   : 0..2;
    dict_uses  : array [lane_t] of 0..2;
    force_uses : array [lane_t] of 0..2;
    next       : stage_t;
    word       : boolean;
  begin
    index[0] := index0;
    index[1] := index1;
    block[0] := block0;
    block[1] := block1;
    address[0] := address0;
    address[1] := address1;
    map_uses := 0;
    for l : lane_t do
      dict_uses[l] := 0;
      force_uses[l] := 0;
    endfor;

    -- Stage 3: dictionary and force accesses of the older slot
    switch stage3.slot
    case DICT_COLUMN, LIT_FIRST:
      for l : lane_t do
        if stage3.slot = DICT_COLUMN then
          assert memory.dictionary[l][stage3.index[l]] = stage3.want_dict[l]
            "column misses a dictionary write";
          dict_uses[l] := dict_uses[l] + 1;
        endif;
        assert memory.force[l][stage3.row] = stage3.want_force[l]
          "column misses a force write";
        force_uses[l] := force_uses[l] + 1;
      endfor;
    case CONTROL:
      for l : lane_t do
        if stage3.block[l] = DICT_WRITE then
          memory.dictionary[l][stage3.address[l]] := stage3.data[l];
          dict_uses[l] := dict_uses[l] + 1;
        elsif stage3.block[l] = FORCE_WRITE then
          memory.force[l][stage3.address[l]] := stage3.data[l];
          force_uses[l] := force_uses[l] + 1;
        endif;
      endfor;
    else
    endswitch;

    -- Stage 2: decode against the stop flag of this cycle
    rejected := slot = CONTROL & block[1] = MAP_WRITE;
    resume := slot = CONTROL & block[0] = RESUME;
    accepted := !stopped & !rejected;

    undefine next;
    next.slot := NOTHING;
    switch slot
    case DICT_COLUMN, LIT_FIRST:
      if accepted then
        word := memory.map;
        map_uses := map_uses + 1;
        assert word = reference.map "column misses a map write";
        next.slot := slot;
        next.row := force_row(word, position);
        for l : lane_t do
          next.want_force[l] := reference.force[l][next.row];
          if slot = DICT_COLUMN then
            next.index[l] := index[l];
            next.want_dict[l] := reference.dictionary[l][index[l]];
          endif;
        endfor;
        position := (position + 1) % POSITIONS;
      endif;
    case CONTROL:
      if accepted then
        next.slot := CONTROL;
        for l : lane_t do
          next.block[l] := block[l];
          switch block[l]
          case DICT_WRITE:
            next.address[l] := address[l];
            next.data[l] := !reference.dictionary[l][address[l]];
            reference.dictionary[l][address[l]] := next.data[l];
          case FORCE_WRITE:
            next.address[l] := address[l];
            next.data[l] := !reference.force[l][address[l]];
            reference.force[l][address[l]] := next.data[l];
          case MAP_WRITE:
            assert l = 0 "map written by a lane other than 0";
            reference.map := !reference.map;
            memory.map := reference.map;
            map_uses := map_uses + 1;
          else
          endswitch;
        endfor;
      endif;
    else
    endswitch;

    assert map_uses <= 1 "two map accesses in one cycle";
    for l : lane_t do
      assert dict_uses[l] <= 1 "two dictionary accesses in one cycle";
      assert force_uses[l] <= 1 "two force accesses in one cycle";
    endfor;

    -- Stop and resume
    if resume & stopped then
      stopped := false;
    endif;
    if rejected | lane_error then
      stopped := true;
    endif;

    second_due := slot = LIT_FIRST;
    if next.slot = NOTHING then
      clear_stage();
    else
      stage3 := next;
    endif;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "memories follow slot order once the pipeline drains"
  stage_empty() -> memory = reference;

invariant "a rejected map write never reaches stage 3"
  stage3.slot = CONTROL -> stage3.block[1] != MAP_WRITE;
