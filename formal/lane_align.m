-- ============================================================================
-- lane_align.m   Two-lane elastic, deskew and pop loop model
-- ============================================================================

-- One rule firing is one core_clk cycle. Lane 0 is the early lane, lane 1
-- receives the same host stream SKEW cycles later. Data contents are not
-- kept: the kind of a block follows from its position in the host stream.

const
  DESKEW_DEPTH  : 8;
  SKEW          : 4;
  ELASTIC_DEPTH : 10;
  WRITE_SET     : 6;
  READ_SET      : 2;
  SYNC_STAGES   : 2;
  SLIP_GAP      : 4;
  RATE_SLIPS    : 1;
  IDLE_GAP      : 3;
  HOST_IDLES    : 1;
  EARLY_FAST    : 0;
  LATE_FAST     : 1;
  MARKER_PERIOD : 16;
  REALIGN       : 0;
  COMMON_MARKER : 1;
  EMPTY_RELEASE : 0;
  DRAIN_CYCLES  : 6;
  MOVE_WINDOW   : 4;
  SETTLE_CYCLES : 5;
  HUNT_LIMIT    : 10;
  CHECK_LATENCY : 3;
  ALIGN_LIMIT   : 3;
  SEQ_RANGE     : 3 * MARKER_PERIOD;

type
  lane_t        : 0..1;
  seq_t         : 0..SEQ_RANGE-1;
  number_t      : 0..2;
  elastic_idx_t : 0..ELASTIC_DEPTH-1;
  elastic_lvl_t : 0..ELASTIC_DEPTH;
  deskew_lvl_t  : 0..DESKEW_DEPTH;
  kind_t        : enum { MARKER, LIT_FIRST, LIT_SECOND, CONTROL };
  phase_t       : enum { HUNT, HOLD, RUN };
  mode_t        : enum { DRAINING, SETTLING, ALIGNING, CHECKING, ALIGNED };

var
  -- Host and channels
  host_seq     : seq_t;
  host_gap     : 0..IDLE_GAP-1;
  channel      : array [0..SKEW-1] of boolean;

  -- Elastic buffers
  el_level     : array [lane_t] of elastic_lvl_t;
  el_data      : array [lane_t] of array [elastic_idx_t] of boolean;
  el_written   : array [lane_t] of array [0..SYNC_STAGES-1] of 0..2;
  el_read      : array [lane_t] of array [0..SYNC_STAGES-1] of 0..1;
  el_deleting  : array [lane_t] of boolean;
  el_inserting : array [lane_t] of boolean;
  slip_wait    : array [lane_t] of 0..SLIP_GAP-1;

  -- Deskew buffers and their flush outputs
  dk_phase      : array [lane_t] of phase_t;
  dk_level      : array [lane_t] of deskew_lvl_t;
  flush_q       : boolean;
  passed        : array [lane_t] of boolean;
  shown_passed  : array [lane_t] of boolean;
  shown_number  : array [lane_t] of number_t;

  -- Top alignment
  count_q       : array [lane_t] of deskew_lvl_t;
  marker_q      : array [lane_t] of boolean;
  number_q      : array [lane_t] of number_t;
  moved_q       : boolean;
  last_pop      : boolean;
  align_q       : boolean;
  mode          : mode_t;
  drain_time    : 0..DRAIN_CYCLES;
  since_move    : 0..MOVE_WINDOW;
  settle_wait   : 0..SETTLE_CYCLES-1;
  hunt_time     : 0..HUNT_LIMIT;
  check_wait    : 0..CHECK_LATENCY;
  first_number  : array [lane_t] of number_t;
  align_markers : 0..ALIGN_LIMIT;
  stopped       : boolean;

-- ---------------------------------------------------------------------------
-- Host stream
-- ---------------------------------------------------------------------------

-- Marker, literal pairs, then one dictionary or configuration block.
function kind(s : seq_t) : kind_t;
var
  position : 0..MARKER_PERIOD-1;
begin
  position := s % MARKER_PERIOD;
  if position = 0 then
    return MARKER;
  elsif position = MARKER_PERIOD - 1 then
    return CONTROL;
  elsif position % 2 = 1 then
    return LIT_FIRST;
  else
    return LIT_SECOND;
  endif;
end;

function marker_number(s : seq_t) : number_t;
begin
  return s / MARKER_PERIOD;
end;

function seq_minus(a : seq_t; b : 0..SEQ_RANGE) : seq_t;
begin
  return (a + SEQ_RANGE - b) % SEQ_RANGE;
end;

function channel_data() : 0..SKEW;
var
  total : 0..SKEW;
begin
  total := 0;
  for i : 0..SKEW-1 do
    if channel[i] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function is_fast(l : lane_t) : boolean;
begin
  if l = 0 then
    return EARLY_FAST = 1;
  else
    return LATE_FAST = 1;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Positions derived from the state
-- ---------------------------------------------------------------------------

-- Next data block to be written into the lane's elastic buffer
function write_seq(l : lane_t) : seq_t;
begin
  if l = 0 then
    return host_seq;
  else
    return seq_minus(host_seq, channel_data());
  endif;
end;

function elastic_data(l : lane_t) : elastic_lvl_t;
var
  total : elastic_lvl_t;
begin
  total := 0;
  for i : elastic_idx_t do
    if i < el_level[l] then
      if el_data[l][i] then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- Next data block to leave the elastic buffer
function read_seq(l : lane_t) : seq_t;
begin
  return seq_minus(write_seq(l), elastic_data(l));
end;

function head_seq(l : lane_t) : seq_t;
begin
  return seq_minus(read_seq(l), dk_level[l]);
end;

function tail_seq(l : lane_t) : seq_t;
begin
  return seq_minus(read_seq(l), 1);
end;

-- ---------------------------------------------------------------------------
-- Partition outputs (registered)
-- ---------------------------------------------------------------------------

-- A first half counts only once its second half is stored.
function releasable(l : lane_t) : deskew_lvl_t;
begin
  if dk_level[l] = 0 then
    return 0;
  elsif kind(tail_seq(l)) = LIT_FIRST then
    return dk_level[l] - 1;
  else
    return dk_level[l];
  endif;
end;

-- While flushed, dsk_marker shows the passed-marker flag and dsk_data the
-- number of the last marker that left the elastic buffer.
function shows_marker(l : lane_t) : boolean;
begin
  return dk_phase[l] = HOLD | shown_passed[l];
end;

function passed_number(l : lane_t) : number_t;
begin
  return marker_number(tail_seq(l));
end;

-- ---------------------------------------------------------------------------
-- Elastic buffer views
-- ---------------------------------------------------------------------------

function read_view(l : lane_t) : 0..ELASTIC_DEPTH;
var
  unseen : 0..2*SYNC_STAGES;
begin
  unseen := 0;
  for i : 0..SYNC_STAGES-1 do
    unseen := unseen + el_written[l][i];
  endfor;
  return el_level[l] - unseen;
end;

function write_view(l : lane_t) : 0..ELASTIC_DEPTH+SYNC_STAGES;
var
  unseen : 0..SYNC_STAGES;
begin
  unseen := 0;
  for i : 0..SYNC_STAGES-1 do
    unseen := unseen + el_read[l][i];
  endfor;
  return el_level[l] + unseen;
end;

function inserting_now(l : lane_t) : boolean;
begin
  return read_view(l) < READ_SET | (el_inserting[l] & read_view(l) = READ_SET);
end;

function deleting_now(l : lane_t) : boolean;
begin
  return write_view(l) > WRITE_SET | (el_deleting[l] & write_view(l) = WRITE_SET);
end;

-- A nearly full deskew buffer stops the read side.
function read_enable(l : lane_t) : boolean;
begin
  return DESKEW_DEPTH - dk_level[l] >= 2 & !inserting_now(l) & read_view(l) >= 1;
end;

-- ---------------------------------------------------------------------------
-- Top decisions (combinational from its registers)
-- ---------------------------------------------------------------------------

-- The top restarts the hunt when a marker has shown for HUNT_LIMIT cycles
-- without the first marker slot being popped.
function hunt_timeout() : boolean;
begin
  return HUNT_LIMIT > 0 & mode = ALIGNING & (marker_q[0] | marker_q[1]) & hunt_time = HUNT_LIMIT;
end;

-- The first marker slot is checked in decode, three cycles after its pop.
function decode_mismatch() : boolean;
begin
  return mode = CHECKING & check_wait = 0 & first_number[0] != first_number[1];
end;

-- Once the drain time has run out, the flush ends when every lane shows a
-- passed marker, the numbers are equal and a number or flag moved at most
-- MOVE_WINDOW cycles ago, and without COMMON_MARKER at once. EMPTY_RELEASE
-- brings back the earlier rule that also ended it when no lane had passed a
-- marker since it came up, which drops the early lane's first marker.
function release() : boolean;
begin
  if mode != DRAINING | drain_time != DRAIN_CYCLES then
    return false;
  elsif COMMON_MARKER = 0 | (EMPTY_RELEASE = 1 & !marker_q[0] & !marker_q[1]) then
    return true;
  else
    return marker_q[0] & marker_q[1] & number_q[0] = number_q[1] & since_move < MOVE_WINDOW;
  endif;
end;

function pop_decision() : boolean;
begin
  switch mode
  case DRAINING, SETTLING:
    return false;
  case ALIGNING:
    return marker_q[0] & marker_q[1] & !last_pop;
  else
    return count_q[0] >= 1 + (last_pop ? 1 : 0) & count_q[1] >= 1 + (last_pop ? 1 : 0);
  endswitch;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

-- Both lanes come up with the flush held and no marker passed. The host may
-- start anywhere in its stream.
ruleset start : 0..MARKER_PERIOD-1 do
  startstate "reset"
  begin
    host_seq := start;
    host_gap := 0;
    for i : 0..SKEW-1 do
      channel[i] := false;
    endfor;

    for l : lane_t do
      el_level[l] := 0;
      undefine el_data[l];
      for i : 0..SYNC_STAGES-1 do
        el_written[l][i] := 0;
        el_read[l][i] := 0;
      endfor;
      el_deleting[l] := false;
      el_inserting[l] := true;
      slip_wait[l] := 0;
      dk_phase[l] := HUNT;
      dk_level[l] := 0;
      passed[l] := false;
      shown_passed[l] := false;
      shown_number[l] := 0;
      count_q[l] := 0;
      marker_q[l] := false;
      number_q[l] := 0;
    endfor;

    flush_q := true;
    moved_q := false;
    last_pop := false;
    align_q := true;
    mode := DRAINING;
    drain_time := 0;
    since_move := MOVE_WINDOW;
    settle_wait := 0;
    hunt_time := 0;
    undefine check_wait;
    undefine first_number;
    align_markers := 0;
    stopped := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------------------

-- The host sends at most one idle in IDLE_GAP slots. The fast lane may write
-- one extra idle in a cycle, the slow lane may miss an idle slot, each at most
-- once in SLIP_GAP cycles. Any error flushes and realigns every lane, so with
-- REALIGN set one stop may come in any aligned cycle.
ruleset host_data : boolean; slip0 : boolean; slip1 : boolean; extra_first : boolean; stop : boolean do
  rule "cycle"
    (!host_data -> HOST_IDLES = 1 & host_gap = 0)
  & ((slip0 | slip1) -> RATE_SLIPS = 1)
  & (stop -> REALIGN = 1 & mode = ALIGNED & !stopped)
  & (slip0 -> slip_wait[0] = 0)
  & (slip1 -> slip_wait[1] = 0)
  & (slip0 & !is_fast(0) -> !host_data)
  & (slip1 & !is_fast(1) -> !channel[SKEW-1])
  & (extra_first -> ((slip0 & is_fast(0)) | (slip1 & is_fast(1))))
  ==>
  var
    pop           : boolean;
    restart       : boolean;
    released      : boolean;
    any_marker    : boolean;
    slot          : boolean;
    slip          : boolean;
    blocks        : 0..2;
    block         : array [0..1] of boolean;
    written       : 0..2;
    view          : 0..ELASTIC_DEPTH+2*SYNC_STAGES;
    deleting      : boolean;
    reading       : boolean;
    out_data      : boolean;
    out_seq       : seq_t;
    level         : 0..ELASTIC_DEPTH;
    data          : array [elastic_idx_t] of boolean;
    next_count    : array [lane_t] of deskew_lvl_t;
    next_marker   : array [lane_t] of boolean;
    next_passed   : array [lane_t] of boolean;
    next_number   : array [lane_t] of number_t;
    next_moved    : boolean;
    head_number   : array [lane_t] of number_t;
    next_read_seq : array [lane_t] of seq_t;
    write_seq_now : array [lane_t] of seq_t;
  begin
    -- Top decisions and partition outputs before the edge
    restart := stop | decode_mismatch() | hunt_timeout();
    released := release();
    pop := pop_decision();
    next_moved := false;
    for l : lane_t do
      next_count[l] := releasable(l);
      next_marker[l] := shows_marker(l);
      next_passed[l] := flush_q & passed[l];
      next_number[l] := passed_number(l);
      head_number[l] := marker_number(head_seq(l));
      next_read_seq[l] := read_seq(l);
      write_seq_now[l] := write_seq(l);
      if shown_number[l] != number_q[l] | shows_marker(l) != marker_q[l] then
        next_moved := true;
      endif;
    endfor;

    if pop then
      for l : lane_t do
        assert dk_level[l] >= 1 "pop from an empty deskew buffer";
        assert !(kind(head_seq(l)) = LIT_FIRST & dk_level[l] < 2) "first half popped without its second half";
      endfor;
    endif;

    for l : lane_t do
      -- Blocks arriving from the channel
      if l = 0 then
        slot := host_data;
        slip := slip0;
      else
        slot := channel[SKEW-1];
        slip := slip1;
      endif;
      undefine block;
      if slip & !is_fast(l) then
        blocks := 0;
      elsif slip then
        blocks := 2;
        block[0] := extra_first ? false : slot;
        block[1] := extra_first ? slot : false;
      else
        blocks := 1;
        block[0] := slot;
      endif;

      -- Elastic read side
      reading := read_enable(l);
      deleting := deleting_now(l);
      el_inserting[l] := inserting_now(l);
      level := el_level[l];
      data := el_data[l];
      out_data := false;
      if reading then
        out_data := data[0];
        for i : elastic_idx_t do
          if i + 1 < level then
            data[i] := data[i + 1];
          endif;
        endfor;
        level := level - 1;
        undefine data[level];
      endif;

      -- Elastic write side, idles deleted above the set point
      view := write_view(l);
      written := 0;
      for b : 0..1 do
        if b < blocks then
          if block[b] | !deleting then
            if view >= ELASTIC_DEPTH then
              error "elastic overflow";
            endif;
            data[level] := block[b];
            level := level + 1;
            view := view + 1;
            written := written + 1;
          endif;
        endif;
      endfor;
      el_deleting[l] := deleting;

      for i := SYNC_STAGES-1 to 1 by -1 do
        el_written[l][i] := el_written[l][i - 1];
        el_read[l][i] := el_read[l][i - 1];
      endfor;
      el_written[l][0] := written;
      el_read[l][0] := reading ? 1 : 0;
      el_level[l] := level;
      el_data[l] := data;

      if slip then
        slip_wait[l] := SLIP_GAP - 1;
      elsif slip_wait[l] > 0 then
        slip_wait[l] := slip_wait[l] - 1;
      endif;

      -- Deskew buffer: a flushed lane is emptied, hunts and writes nothing
      out_seq := next_read_seq[l];
      if flush_q then
        dk_phase[l] := HUNT;
        dk_level[l] := 0;
      else
        if pop then
          dk_level[l] := dk_level[l] - 1;
          if dk_phase[l] = HOLD then
            dk_phase[l] := RUN;
          endif;
        endif;
        if out_data then
          if dk_phase[l] = HUNT then
            if kind(out_seq) = MARKER then
              dk_phase[l] := HOLD;
              dk_level[l] := 1;
            endif;
          else
            if dk_level[l] = DESKEW_DEPTH then
              error "deskew overflow";
            endif;
            dk_level[l] := dk_level[l] + 1;
          endif;
        endif;
      endif;

      -- Markers passed, counted whether flushed or not
      if out_data & kind(out_seq) = MARKER then
        passed[l] := true;
      endif;
      shown_passed[l] := next_passed[l];
    endfor;

    -- Host and late channel
    for i := SKEW-1 to 1 by -1 do
      channel[i] := channel[i - 1];
    endfor;
    channel[0] := host_data;
    if host_data then
      host_seq := (host_seq + 1) % SEQ_RANGE;
      if host_gap > 0 then
        host_gap := host_gap - 1;
      endif;
    else
      host_gap := IDLE_GAP - 1;
    endif;

    -- Top registers. The partition registers dsk_align once more, so the
    -- flush starts and ends two edges after the top's decision.
    any_marker := marker_q[0] | marker_q[1];
    count_q := next_count;
    marker_q := next_marker;
    number_q := shown_number;
    shown_number := next_number;
    last_pop := pop;
    flush_q := align_q;
    align_q := restart | mode = DRAINING;

    -- Moves count only once the drain time has run out, when every lane
    -- shows its passed marker and no longer its buffer's head. Outside the
    -- flush dsk_data carries the head entry, which is not modelled, because
    -- the top reads no number then.
    if mode != DRAINING | drain_time != DRAIN_CYCLES then
      since_move := MOVE_WINDOW;
    elsif moved_q then
      since_move := 0;
    elsif since_move < MOVE_WINDOW then
      since_move := since_move + 1;
    endif;
    moved_q := next_moved;

    if restart then
      mode := DRAINING;
      drain_time := 0;
      hunt_time := 0;
      undefine check_wait;
      undefine first_number;
      if stop then
        align_markers := 0;
        stopped := true;
      endif;
    else
      switch mode
      case DRAINING:
        if released then
          mode := SETTLING;
          drain_time := 0;
          settle_wait := SETTLE_CYCLES - 1;
        elsif drain_time < DRAIN_CYCLES then
          drain_time := drain_time + 1;
        endif;
      case SETTLING:
        if settle_wait = 0 then
          mode := ALIGNING;
        else
          settle_wait := settle_wait - 1;
        endif;
      case ALIGNING:
        if pop then
          mode := CHECKING;
          hunt_time := 0;
          check_wait := CHECK_LATENCY;
          for l : lane_t do
            first_number[l] := head_number[l];
          endfor;
        elsif any_marker & hunt_time < HUNT_LIMIT then
          hunt_time := hunt_time + 1;
        endif;
      case CHECKING:
        if check_wait = 0 then
          mode := ALIGNED;
          undefine check_wait;
          undefine first_number;
        else
          check_wait := check_wait - 1;
        endif;
      else
      endswitch;
    endif;

    -- Only differences between positions matter, so the host position is
    -- folded into one marker period to avoid three copies of every state.
    -- Stored marker numbers move back by one period with it.
    if host_seq = MARKER_PERIOD then
      for l : lane_t do
        shown_number[l] := (shown_number[l] + 2) % 3;
        number_q[l] := (number_q[l] + 2) % 3;
      endfor;
    endif;
    host_seq := host_seq % MARKER_PERIOD;

    -- Time to align, counted in host markers
    if mode = ALIGNED then
      undefine align_markers;
    elsif host_data & kind(write_seq_now[0]) = MARKER then
      if align_markers = ALIGN_LIMIT then
        error "alignment does not finish";
      endif;
      align_markers := align_markers + 1;
    endif;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "aligned heads hold the same slot"
  mode = ALIGNED -> head_seq(0) = head_seq(1);

-- The second half leaves in the cycle after its first half.
invariant "literal pair popped back to back"
  (mode = ALIGNED & last_pop & kind(seq_minus(head_seq(0), 1)) = LIT_FIRST) -> pop_decision();

liveness "slots keep leaving"
  last_pop;
