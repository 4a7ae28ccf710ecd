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
  HUNT_RESTART  : 0;
  TOP_DRAIN     : 0;
  HUNT_LIMIT    : 0;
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
  mode_t        : enum { SETTLE, DRAINING, ALIGNING, CHECKING, ALIGNED };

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

  -- Deskew buffers
  dk_phase     : array [lane_t] of phase_t;
  dk_level     : array [lane_t] of deskew_lvl_t;
  dk_restart   : array [lane_t] of boolean;

  -- Top alignment
  count_q      : array [lane_t] of deskew_lvl_t;
  marker_q     : array [lane_t] of boolean;
  last_pop     : boolean;
  mode         : mode_t;
  check_wait   : 0..CHECK_LATENCY;
  drain_wait   : 0..TOP_DRAIN;
  hunt_time    : 0..HUNT_LIMIT;
  first_number : array [lane_t] of number_t;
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

function shows_marker(l : lane_t) : boolean;
begin
  return dk_phase[l] = HOLD;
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

function pop_decision() : boolean;
begin
  switch mode
  case SETTLE, DRAINING:
    return false;
  case ALIGNING:
    return marker_q[0] & marker_q[1] & !last_pop & !hunt_timeout();
  case CHECKING:
    if check_wait = 0 & first_number[0] != first_number[1] then
      return false;
    endif;
    return count_q[0] >= 1 + (last_pop ? 1 : 0) & count_q[1] >= 1 + (last_pop ? 1 : 0);
  case ALIGNED:
    return count_q[0] >= 1 + (last_pop ? 1 : 0) & count_q[1] >= 1 + (last_pop ? 1 : 0);
  endswitch;
end;

-- The first marker slot is checked in decode, three cycles after its pop.
-- Every lane is held in flush while the top drains.
function align_decision(l : lane_t) : boolean;
begin
  switch mode
  case DRAINING:
    return true;
  case ALIGNING:
    return hunt_timeout();
  case CHECKING:
    return check_wait = 0 & first_number[0] != first_number[1];
  else
    return false;
  endswitch;
end;

-- A stop, an alignment error or a hunt time-out flushes every lane, held
-- for TOP_DRAIN cycles when that is set.
procedure restart_alignment();
begin
  hunt_time := 0;
  if TOP_DRAIN > 0 then
    mode := DRAINING;
    drain_wait := TOP_DRAIN - 1;
  else
    mode := SETTLE;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

-- Both lanes hunt from reset. The host may start anywhere in its stream.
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
      dk_restart[l] := false;
      count_q[l] := 0;
      marker_q[l] := false;
    endfor;

    last_pop := false;
    mode := SETTLE;
    undefine check_wait;
    undefine first_number;
    drain_wait := 0;
    hunt_time := 0;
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
    align         : array [lane_t] of boolean;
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
    head_number   : array [lane_t] of number_t;
    next_read_seq : array [lane_t] of seq_t;
    write_seq_now : array [lane_t] of seq_t;
    any_marker    : boolean;
  begin
    -- Top decisions and partition outputs before the edge
    pop := pop_decision() & !stop;
    for l : lane_t do
      align[l] := align_decision(l) | stop;
      next_count[l] := releasable(l);
      next_marker[l] := shows_marker(l);
      head_number[l] := marker_number(head_seq(l));
      next_read_seq[l] := read_seq(l);
      write_seq_now[l] := write_seq(l);
    endfor;

    if pop then
      for l : lane_t do
        assert !dk_restart[l] "pop while a lane restarts its hunt";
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

      -- Deskew buffer: flush, pop, then write
      out_seq := next_read_seq[l];
      if align[l] | dk_restart[l] then
        dk_phase[l] := HUNT;
        dk_level[l] := 0;
      elsif pop then
        dk_level[l] := dk_level[l] - 1;
        if dk_phase[l] = HOLD then
          dk_phase[l] := RUN;
        endif;
      endif;
      if out_data & !dk_restart[l] then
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

      -- A lane that fills up while it holds a marker has caught a copy that
      -- the other lanes passed before the flush. It is cleared at the next
      -- edge and hunts again, and writes nothing in that cycle.
      dk_restart[l] := HUNT_RESTART = 1 & !align[l] & !dk_restart[l]
                       & dk_phase[l] = HOLD & dk_level[l] >= DESKEW_DEPTH - 1;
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

    -- Top registers
    any_marker := marker_q[0] | marker_q[1];
    count_q := next_count;
    marker_q := next_marker;
    last_pop := pop;

    switch mode
    case SETTLE:
      mode := ALIGNING;
      hunt_time := 0;
    case DRAINING:
      if drain_wait = 0 then
        mode := SETTLE;
      else
        drain_wait := drain_wait - 1;
      endif;
    case ALIGNING:
      if align[0] then
        restart_alignment();
      elsif pop then
        mode := CHECKING;
        check_wait := CHECK_LATENCY;
        for l : lane_t do
          first_number[l] := head_number[l];
        endfor;
      elsif any_marker & hunt_time < HUNT_LIMIT then
        hunt_time := hunt_time + 1;
      endif;
    case CHECKING:
      if align[0] | align[1] then
        restart_alignment();
        undefine check_wait;
        undefine first_number;
      elsif check_wait = 0 then
        mode := ALIGNED;
        undefine check_wait;
        undefine first_number;
      else
        check_wait := check_wait - 1;
      endif;
    case ALIGNED:
      if stop then
        restart_alignment();
        align_markers := 0;
        stopped := true;
      endif;
    endswitch;

    -- Only differences between positions matter, so the host position is
    -- folded into one marker period to avoid three copies of every state.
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
