# ============================================================================
# sre_model.py   Transaction-level reference model of sre_top
# ============================================================================

from collections import deque, namedtuple
from enum import IntEnum

from .lane import Kind, LanePartition, marker_sequence
from .linecode import (
    TYPE_CONFIG,
    TYPE_DICTIONARY,
    TYPE_NOOP,
    config_fields,
    control_type,
)

# ---------------------------------------------------------------------------
# Parameters
# ---------------------------------------------------------------------------

LANES              = 8
CHAIN_BITS         = 128
CHAIN_LENGTH       = 1024
DICT_ENTRIES       = 256
FORCE_ROWS         = 64
MAP_WORDS          = 128
MAP_ENTRY_BITS     = 8
LOOP_REGISTERS     = 2
READBACK_SHIFTS    = CHAIN_LENGTH + LOOP_REGISTERS
MISR_CAPTURES      = CHAIN_LENGTH
STATUS_QUEUE_DEPTH = 8
COUNTER_MAX        = 255

COLUMN_BITS = LANES * CHAIN_BITS
ALL_LANES   = (1 << LANES) - 1
HALF_MASK   = (1 << 64) - 1
LANE_MASK   = (1 << CHAIN_BITS) - 1
WORD_MASK   = 0xFFFFFFFF

MAP_VALID    = 0x80
MAP_ROW_MASK = 0x3F

# Galois form of x^64 + x^4 + x^3 + x + 1, shifting towards bit 63
MISR_MASK = HALF_MASK
MISR_TAPS = 0x1B

# Lines after a stop in which a marker does not end the flush. The top counts
# passed markers only once its drain has run, so a marker that the last lane
# passes within 8 block times of storing the stopping slot, or within 5 of a
# lane's overflow flag, is passed unseen (SRE Interface, section 5.4).
SLOT_STOP_LINES = 8
LANE_STOP_LINES = 5

# Releases. From release 1.2 ALIGNED carries the lane skew in info[13:8]
# (specification, section 7.6).
RELEASES        = ("1.0", "1.1", "1.2")
DEFAULT_RELEASE = "1.1"
SKEW_RELEASES   = frozenset(("1.2",))

SKEW_SHIFT       = 8
SKEW_FIELD_MASK  = 0x3F
SKEW_PHASE       = 2        # b in D = S + b, from the elastic buffers' phase
SKEW_DEFINED_MAX = 25       # largest link skew with a defined figure
SKEW_FIGURE_MAX  = 35

# A readback occupies the sequencer for this many line-times of model input.
# The RTL adds its pipeline, so scenarios keep slots that interact with the
# readback well clear of either end of this window.
READBACK_BUSY_LINES = READBACK_SHIFTS


# ---------------------------------------------------------------------------
# Codes
# ---------------------------------------------------------------------------

class Event(IntEnum):
    RESTORE_DONE  = 1
    READBACK_DONE = 2
    LANE_DOWN     = 3
    LANE_ERROR    = 4
    ALIGN_ERROR   = 5
    PROTOCOL      = 6
    COUNTERS      = 7
    RESUMED       = 8
    LOST          = 9
    ALIGNED       = 10


class AlignCause(IntEnum):
    PARTIAL_MARKER  = 1     # detail: lanes whose entry is a marker
    MARKER_NUMBERS  = 2     # detail: lanes whose number differs from lane 0
    MARKER_SEQUENCE = 3     # detail: number received
    DROPPED_SLOT    = 4     # detail: lanes that delivered an entry


class Cause(IntEnum):
    CONTROL_TYPE = 1        # detail: type byte
    MIXED_SLOT   = 2        # detail: lanes whose kind differs from lane 0
    LONE_HALF    = 3
    SPACE        = 4        # detail: {space, chunk}
    ADDRESS      = 5        # detail: {space, chunk}
    CHUNK        = 6        # detail: {space, chunk}
    COMMAND      = 7        # detail: command code
    STATE        = 8        # detail: command code, 0 for a column slot
    STALE_RESUME = 9        # detail: quoted number, never stops


# Lane field of PROTOCOL: the lowest lane at fault for these causes, else 0
LANE_CAUSES = frozenset((Cause.CONTROL_TYPE, Cause.SPACE, Cause.ADDRESS, Cause.CHUNK))


class Command(IntEnum):
    RESTORE  = 1
    READBACK = 2
    RESUME   = 3
    REPORT   = 4


class State(IntEnum):
    IDLE     = 0
    RESTORE  = 1
    READBACK = 2


# lane_status bits, also the info of LANE_DOWN and LANE_ERROR
STATUS_DESKEW_OVERFLOW  = 1 << 0
STATUS_ELASTIC_OVERFLOW = 1 << 1
STATUS_LOCKED           = 1 << 2
STATUS_UP               = 1 << 3


# ---------------------------------------------------------------------------
# Configuration spaces
# ---------------------------------------------------------------------------

SpaceRule = namedtuple("SpaceRule", "chunks addresses lane_zero_only")

SPACE_GLOBAL          = 0
SPACE_MAP             = 1
SPACE_DICTIONARY      = 2
SPACE_FORCE           = 3
SPACE_LANE_REGISTERS  = 4

# Space 0 holds COMMAND only and space 4 the expected signature only, both
# at address 0, so any other address is out of range.
SPACES = {
    SPACE_GLOBAL:         SpaceRule(1, 1,            True),
    SPACE_MAP:            SpaceRule(2, MAP_WORDS,    True),
    SPACE_DICTIONARY:     SpaceRule(4, DICT_ENTRIES, False),
    SPACE_FORCE:          SpaceRule(8, FORCE_ROWS,   False),
    SPACE_LANE_REGISTERS: SpaceRule(2, 1,            False),
}

REGISTER_COMMAND = 0x000
COMMAND_CODES    = frozenset(int(code) for code in Command)


class UnknownRead(Exception):
    """A column or readback would use memory or array contents never written."""


# ---------------------------------------------------------------------------
# Bit helpers
# ---------------------------------------------------------------------------

def event_word(number, kind, lane, info):
    return (number & 0xFF) << 24 | (kind & 0xF) << 20 | (lane & 0xF) << 16 | info & 0xFFFF


def event_fields(word):
    return {
        "number": word >> 24 & 0xFF,
        "kind":   word >> 20 & 0xF,
        "lane":   word >> 16 & 0xF,
        "info":   word & 0xFFFF,
    }


def link_skew(offsets):
    """Link skew S in blocks, largest less smallest per-lane block offset."""
    return max(offsets) - min(offsets)


def skew_range(skew):
    """Allowed lane skew figure (low, high) of ALIGNED for a link skew S."""
    if skew > SKEW_DEFINED_MAX:
        return 0, SKEW_FIGURE_MAX
    return max(skew - SKEW_PHASE, 0), skew + SKEW_PHASE


def skew_figure(skew):
    """Nominal figure that the model writes, S clipped to the field's range.

    skew_range() of the figure equals skew_range() of S, so the allowed range
    can be recovered from the model's event word alone.
    """
    return min(skew, SKEW_FIGURE_MAX)


def skew_field(word):
    return word >> SKEW_SHIFT & SKEW_FIELD_MASK


def aligned_skew_range(word, release):
    """Allowed info[13:8] of an observed ALIGNED, from the model's ALIGNED word."""
    if release not in SKEW_RELEASES:
        return 0, 0
    return skew_range(skew_field(word))


def event_matches(expected, observed, release):
    """Observed event word against the model's, with the lane skew range of ALIGNED."""
    if event_fields(expected)["kind"] != Event.ALIGNED or release not in SKEW_RELEASES:
        return observed == expected
    field = SKEW_FIELD_MASK << SKEW_SHIFT
    if observed & ~field != expected & ~field:
        return False
    low, high = aligned_skew_range(expected, release)
    return low <= skew_field(observed) <= high


def lane_bits(column, lane):
    return column >> (CHAIN_BITS * lane) & LANE_MASK


def join_lanes(parts):
    column = 0
    for lane, bits in enumerate(parts):
        column |= (bits & LANE_MASK) << (CHAIN_BITS * lane)
    return column


def map_entry(map_word, position):
    return map_word >> (MAP_ENTRY_BITS * (position % 8)) & 0xFF


def merge(column, force_word):
    mask = force_word & LANE_MASK
    value = force_word >> CHAIN_BITS & LANE_MASK
    return column & ~mask & LANE_MASK | value & mask


def misr_step(signature):
    carry = signature >> 63 & 1
    signature = signature << 1 & MISR_MASK
    return signature ^ MISR_TAPS if carry else signature


def misr_fold(chain_bits):
    return (chain_bits ^ chain_bits >> 64) & HALF_MASK


def misr_update(signature, chain_bits):
    return misr_step(signature) ^ misr_fold(chain_bits)


# ---------------------------------------------------------------------------
# Emulation array
# ---------------------------------------------------------------------------

class ChainArray:
    """1024 chains of 1024 cells; cells[i] is the column held in cell i.

    None stands for a cell whose contents are unknown, as after power-up.
    """

    def __init__(self, length=CHAIN_LENGTH):
        self.cells = deque([None] * length)

    def chain_in(self):
        return self.cells[-1]

    def shift(self, chain_out):
        self.cells.pop()
        self.cells.appendleft(chain_out)

    def is_known(self):
        return all(cell is not None for cell in self.cells)

    def shift_order(self):
        """Columns in the order they were shifted in (case file lines)."""
        return list(reversed(self.cells))


# ---------------------------------------------------------------------------
# Status queue
# ---------------------------------------------------------------------------

class EventQueue:
    """Eight-entry status queue with event numbers and loss reporting.

    The model stores waiting events right after the slot event of the same
    step, while there is room. It has no cycles, so a waiting event never
    stays behind the slot events of later slots for lack of a free cycle.
    """

    def __init__(self, depth=STATUS_QUEUE_DEPTH, ready=True):
        self.depth = depth
        self.ready = ready
        self.pending = deque()
        self.delivered = []
        self.number = 0
        self.lost = 0
        self.last_stop = 0

        # waiting events
        self.lane_down = {}
        self.lane_error = {}
        self.readback = None
        self.counters = deque()

    def room(self):
        return len(self.pending) < self.depth

    @property
    def stop_pending(self):
        return bool(self.lane_down or self.lane_error)

    def _take_number(self):
        number = self.number
        self.number = (number + 1) & 0xFF
        return number

    def _store(self, kind, lane, info):
        number = self._take_number()
        self.pending.append(event_word(number, kind, lane, info))
        return number

    # Raising
    def slot_event(self, kind, lane, info, stop=False):
        if self.room():
            number = self._store(kind, lane, info)
        else:
            number = self._take_number()
            self.lost = min(self.lost + 1, COUNTER_MAX)
        if stop:
            self.last_stop = number
        self.settle()
        return number

    def lane_event(self, kind, lane, info):
        if kind == Event.LANE_DOWN:
            self.lane_down[lane] = info
        else:
            self.lane_error[lane] = self.lane_error.get(lane, 0) | info
        self.settle()

    def readback_done(self, mismatch):
        self.readback = mismatch
        self.settle()

    def counter_report(self, reports):
        self.counters.extend(reports)
        self.settle()

    # Storing waiting events
    def _next_waiting(self):
        if self.lost:
            lost, self.lost = self.lost, 0
            return Event.LOST, 0, lost << 8 | self.last_stop
        if self.lane_down:
            lane = min(self.lane_down)
            return Event.LANE_DOWN, lane, self.lane_down.pop(lane)
        if self.lane_error:
            lane = min(self.lane_error)
            return Event.LANE_ERROR, lane, self.lane_error.pop(lane)
        if self.readback is not None:
            mismatch, self.readback = self.readback, None
            return Event.READBACK_DONE, 0, mismatch
        if self.counters:
            lane, info = self.counters.popleft()
            return Event.COUNTERS, lane, info
        return None

    def settle(self):
        while True:
            if self.ready:
                self.drain()
            if not self.room():
                return
            waiting = self._next_waiting()
            if waiting is None:
                return
            number = self._store(*waiting)
            if waiting[0] in (Event.LANE_DOWN, Event.LANE_ERROR):
                self.last_stop = number

    # Host side
    def transfer(self):
        word = self.pending.popleft()
        self.delivered.append(word)
        self.settle()
        return word

    def drain(self):
        while self.pending:
            self.delivered.append(self.pending.popleft())


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

class SreModel:
    def __init__(self, status_ready=True, release=DEFAULT_RELEASE, block_offsets=None):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release!r}")
        self.release = release
        self.block_offsets = [0] * LANES
        self.aligned_skew = 0
        if block_offsets is not None:
            self.set_block_offsets(block_offsets)

        self.lanes = [LanePartition(lane) for lane in range(LANES)]
        self.status = EventQueue(ready=status_ready)
        self.array = ChainArray()

        # memories, None where never written
        self.dictionary = [[None] * DICT_ENTRIES for _ in range(LANES)]
        self.force = [[None] * FORCE_ROWS for _ in range(LANES)]
        self.map = [None] * MAP_WORDS

        # registers
        self.expected_signature = [0] * LANES
        self.staging = [0] * LANES
        self.idles_deleted = [0] * LANES
        self.idles_inserted = [0] * LANES

        # sequencer
        self.state = State.IDLE
        self.stopped = False
        self.flushing = True
        self.aligning = True
        self.stop_lines = None
        self.stop_window = 0
        self.last_marker = None
        self.position = 0
        self.first_halves = None
        self.readback_left = 0
        self.readback_signatures = None

        # chain output and capture registers, reset to zero
        self.chain_output = 0
        self.chain_capture = 0
        self.chain_log = []

    # -----------------------------------------------------------------------
    # Inputs
    # -----------------------------------------------------------------------

    def write_line(self, blocks):
        """One slot-time: a block (or None) per lane, lane 0 first."""
        if self.stop_lines is not None:
            self.stop_lines += 1
        for lane, block in enumerate(blocks):
            if block is not None:
                self.write_block(lane, block)
        self.service()
        self.tick()

    def write_block(self, lane, block):
        partition = self.lanes[lane]
        passed = partition.passed_marker
        partition.write(block)
        if self.flushing and partition.passed_marker != passed and not self._in_stop_window():
            self._end_flush()

    def run(self, lines):
        for blocks in lines:
            self.write_line(blocks)
        self.finish()

    def tick(self):
        if self.state == State.READBACK:
            self.readback_left -= 1
            if self.readback_left == 0:
                self._finish_readback()

    def finish(self):
        if self.state == State.READBACK:
            self._finish_readback()

    def set_block_offsets(self, offsets):
        """Per-lane block offsets of the link, lane 0 first, for later alignments.

        The lanes' streams are not delayed by them. They only set the lane
        skew that ALIGNED reports from release 1.2.
        """
        offsets = [int(offset) for offset in offsets]
        if len(offsets) != LANES:
            raise ValueError(f"{len(offsets)} block offsets, expected {LANES}")
        self.block_offsets = offsets

    def count_idles(self, lane, deleted=0, inserted=0):
        self.idles_deleted[lane] = min(self.idles_deleted[lane] + deleted, COUNTER_MAX)
        self.idles_inserted[lane] = min(self.idles_inserted[lane] + inserted, COUNTER_MAX)

    def lane_down(self, lane, locked=False, elastic_overflow=False, deskew_overflow=False):
        self.lane_stop(down_stop(lane, locked, elastic_overflow, deskew_overflow))

    def lane_error(self, lane, elastic_overflow=False, deskew_overflow=False):
        self.lane_stop(error_stop(lane, elastic_overflow, deskew_overflow))

    def lane_stop(self, stop):
        self._halt(LANE_STOP_LINES)
        self.status.lane_event(*stop)

    # -----------------------------------------------------------------------
    # Outputs
    # -----------------------------------------------------------------------

    @property
    def events(self):
        return self.status.delivered

    @property
    def last_stop(self):
        return self.status.last_stop

    def restore_columns(self):
        return [column for tag, column in self.chain_log if tag == "restore"]

    # -----------------------------------------------------------------------
    # Pop rule
    # -----------------------------------------------------------------------

    def service(self):
        while True:
            if self.aligning:
                if not all(partition.head_is_marker() for partition in self.lanes):
                    return
            elif any(partition.releasable() < 1 for partition in self.lanes):
                return
            self.process_slot([partition.pop() for partition in self.lanes])

    def pop_slot(self, absent=(), lane_stops=()):
        """Pop one slot in which the lanes in `absent` deliver no entry.

        `lane_stops` are raised in the cycle in which the slot is checked,
        each as made by down_stop() or error_stop().
        """
        entries = [None if lane in absent else partition.pop() for lane, partition in enumerate(self.lanes)]
        self.process_slot(entries, lane_stops)

    # -----------------------------------------------------------------------
    # Slot checks
    # -----------------------------------------------------------------------

    # A slot raises at most one event, that of the first check to fail in the
    # order of SRE Interface, section 5.2. The numbers below are that order.
    # Lane stops of the same cycle are stored after the slot event, because
    # they wait for a cycle without one.
    def process_slot(self, entries, lane_stops=()):
        self._check_slot(entries, bool(lane_stops))
        for stop in lane_stops:
            self.lane_stop(stop)

    def _check_slot(self, entries, stop_raised):
        present = lane_mask(entry is not None for entry in entries)
        markers = lane_mask(entry is not None and entry.kind == Kind.MARKER for entry in entries)
        classes = [None if entry is None else slot_class(entry) for entry in entries]

        # 1 second halves after a first
        first_halves, self.first_halves = self.first_halves, None
        if first_halves is not None and not self.stopped:
            if classes != ["second"] * LANES:
                self._protocol(Cause.LONE_HALF)
                return
            parts = [first | entry.payload << 64 for first, entry in zip(first_halves, entries)]
            self._shift_column(parts)
            return

        # 2 presence
        if present != ALL_LANES:
            self._align_error(AlignCause.DROPPED_SLOT, present)
            return

        # 3 and 4 markers
        if markers:
            self._marker_slot(entries, markers, stop_raised)
            return

        # 5 stopped
        if self.stopped:
            self._stopped_slot(entries)
            return

        # 6 control block types
        for lane, entry in enumerate(entries):
            if classes[lane] == "unknown":
                self._protocol(Cause.CONTROL_TYPE, control_type(entry.payload), lane)
                return

        # 7 to 10 slots of one kind
        kind = classes[0]
        if classes == [kind] * LANES:
            if kind in ("dictionary", "first"):
                if self.state != State.RESTORE:
                    self._protocol(Cause.STATE)
                elif kind == "first":
                    self.first_halves = [entry.payload for entry in entries]
                else:
                    self._dictionary_column(entries)
            elif kind == "second":
                self._protocol(Cause.LONE_HALF)
            else:
                self._control_slot(entries)
            return

        # 11 mixed slot
        odd = lane_mask(block_kind != kind for block_kind in classes)
        self._protocol(Cause.MIXED_SLOT, odd)

    def _marker_slot(self, entries, markers, stop_raised):
        if markers != ALL_LANES:
            self._align_error(AlignCause.PARTIAL_MARKER, markers)
            return

        numbers = [marker_sequence(entry) for entry in entries]
        differ = lane_mask(number != numbers[0] for number in numbers)
        if differ:
            self._align_error(AlignCause.MARKER_NUMBERS, differ)
            return
        first = self.aligning
        if not first and numbers[0] != (self.last_marker + 1) & 0xFF:
            self._align_error(AlignCause.MARKER_SEQUENCE, numbers[0])
            return

        # A stop in the same cycle discards an aligning slot
        self.last_marker = numbers[0]
        if first and not stop_raised:
            self.aligning = False
            self._event(Event.ALIGNED, 0, self._aligned_info(numbers[0]))

    def _aligned_info(self, sequence):
        if self.release not in SKEW_RELEASES:
            return sequence
        self.aligned_skew = link_skew(self.block_offsets)
        return skew_figure(self.aligned_skew) << SKEW_SHIFT | sequence

    def _stopped_slot(self, entries):
        # Only a RESUME in a control slot is looked at, the rest is dropped
        if not all(slot_class(entry) == "control" for entry in entries):
            return
        fields = command_fields(entries[0])
        if fields is None or fields["data"] & 0xF != Command.RESUME:
            return

        # A lane stop raised in this cycle does not make the RESUME stale. The
        # RESUME is taken, and the lane stop that process_slot() raises after
        # it stops the engine again.
        number = fields["data"] >> 8 & 0xFF
        if number == self.last_stop and not self.status.stop_pending:
            self.stopped = False
            self._event(Event.RESUMED, 0, number)
        else:
            self._protocol(Cause.STALE_RESUME, number)

    # -----------------------------------------------------------------------
    # Flush and stops
    # -----------------------------------------------------------------------

    def _in_stop_window(self):
        return self.stop_lines is not None and self.stop_lines <= self.stop_window

    def _end_flush(self):
        # The flush ends when a marker makes all passed numbers equal. A marker
        # that early lanes passed before the stop therefore ends it as the late
        # lanes pass it, and every lane hunts the same next marker. Markers
        # passed inside the stop window are not seen, so when the last lane
        # passes one there, the flush ends only on the next marker.
        passed = {partition.passed_marker for partition in self.lanes}
        if None in passed or len(passed) > 1:
            return
        self.flushing = False
        for partition in self.lanes:
            partition.release()

    def _event(self, kind, lane, info):
        return self.status.slot_event(kind, lane, info)

    def _halt(self, window):
        # A second stop in the same line keeps the longer window of the two
        if self.stopped and self.stop_lines == 0:
            window = max(window, self.stop_window)
        self.stopped = True

        # a restore is abandoned, a readback runs on
        if self.state == State.RESTORE:
            self.state = State.IDLE
        self.first_halves = None

        for partition in self.lanes:
            partition.align()
        self.flushing = True
        self.aligning = True
        self.stop_lines = 0
        self.stop_window = window

    def _align_error(self, cause, detail):
        self.status.slot_event(Event.ALIGN_ERROR, 0, cause << 8 | detail & 0xFF, stop=True)
        self._halt(SLOT_STOP_LINES)

    def _protocol(self, cause, detail=0, lane=0):
        if cause not in LANE_CAUSES:
            lane = 0
        info = cause << 8 | detail & 0xFF
        if cause == Cause.STALE_RESUME:
            self._event(Event.PROTOCOL, lane, info)
            return
        self.status.slot_event(Event.PROTOCOL, lane, info, stop=True)
        self._halt(SLOT_STOP_LINES)

    # -----------------------------------------------------------------------
    # Columns
    # -----------------------------------------------------------------------

    def _dictionary_column(self, entries):
        parts = []
        for lane, entry in enumerate(entries):
            index = entry.payload >> 8 & 0xFF
            word = self.dictionary[lane][index]
            if word is None:
                raise UnknownRead(f"lane {lane} dictionary entry {index}")
            parts.append(word)
        self._shift_column(parts)

    def _shift_column(self, parts):
        map_word = self.map[self.position // 8]
        if map_word is None:
            raise UnknownRead(f"map word {self.position // 8}")
        entry = map_entry(map_word, self.position)

        merged = []
        for lane, bits in enumerate(parts):
            if entry & MAP_VALID:
                row = self.force[lane][entry & MAP_ROW_MASK]
                if row is None:
                    raise UnknownRead(f"lane {lane} force row {entry & MAP_ROW_MASK}")
                bits = merge(bits, row)
            merged.append(bits)
        self._drive("restore", join_lanes(merged))

        self.position += 1
        if self.position == CHAIN_LENGTH:
            self.state = State.IDLE
            self._event(Event.RESTORE_DONE, 0, 0)

    def _drive(self, tag, column):
        self.chain_log.append((tag, column))
        self.array.shift(column)
        self.chain_output = column

    # -----------------------------------------------------------------------
    # Configuration
    # -----------------------------------------------------------------------

    def _control_slot(self, entries):
        configs = []
        for lane, entry in enumerate(entries):
            if control_type(entry.payload) == TYPE_CONFIG:
                configs.append((lane, config_fields(entry.payload)))

        # 9 ranges, a slot with any bad block is rejected whole
        for lane, fields in configs:
            cause = config_fault(lane, fields)
            if cause is not None:
                self._protocol(cause, fields["space"] << 4 | fields["chunk"], lane)
                return

        # 10 command
        command = command_fields(entries[0])
        if command is not None:
            code = command["data"] & 0xF
            if code not in COMMAND_CODES:
                self._protocol(Cause.COMMAND, code)
                return
            if code in (Command.RESTORE, Command.READBACK) and self.state != State.IDLE:
                self._protocol(Cause.STATE, code)
                return

        for lane, fields in configs:
            self._config_write(lane, fields)

    def _config_write(self, lane, fields):
        space = fields["space"]
        chunk = fields["chunk"]
        address = fields["address"]
        data = fields["data"]
        rule = SPACES[space]

        # Earlier chunks go to staging. The commit chunk is not stored there.
        if chunk < rule.chunks - 1:
            shift = 32 * chunk
            self.staging[lane] = self.staging[lane] & ~(WORD_MASK << shift) | data << shift
            return

        low_bits = 32 * chunk
        word = self.staging[lane] & ((1 << low_bits) - 1) | data << low_bits
        if space == SPACE_GLOBAL:
            self._command(data)
        elif space == SPACE_MAP:
            self.map[address] = word
        elif space == SPACE_DICTIONARY:
            self.dictionary[lane][address] = word
        elif space == SPACE_FORCE:
            self.force[lane][address] = word
        else:
            self.expected_signature[lane] = word

    # -----------------------------------------------------------------------
    # Commands
    # -----------------------------------------------------------------------

    def _command(self, data):
        code = data & 0xF
        if code == Command.RESTORE:
            self.state = State.RESTORE
            self.position = 0
        elif code == Command.READBACK:
            self._start_readback()
        elif code == Command.RESUME:
            self._protocol(Cause.STALE_RESUME, data >> 8 & 0xFF)
        else:
            reports = []
            for lane in range(LANES):
                reports.append((lane, self.idles_deleted[lane] << 8 | self.idles_inserted[lane]))
            self.status.counter_report(reports)
            self.idles_deleted = [0] * LANES
            self.idles_inserted = [0] * LANES

    def _start_readback(self):
        if not self.array.is_known():
            raise UnknownRead("readback of an array that was never fully restored")
        self.state = State.READBACK
        self.readback_left = READBACK_BUSY_LINES

        # The array cannot change during a readback, so all shifts run now.
        signatures = [0] * LANES
        output = self.chain_output
        capture = self.chain_capture
        for shift in range(READBACK_SHIFTS):
            chain_in = self.array.chain_in()
            self.chain_log.append(("readback", output))
            self.array.shift(output)
            if shift < MISR_CAPTURES:
                for lane in range(LANES):
                    signatures[lane] = misr_update(signatures[lane], lane_bits(chain_in, lane))
            output, capture = capture, chain_in
        self.chain_output = output
        self.chain_capture = capture
        self.readback_signatures = signatures

    def _finish_readback(self):
        mismatch = 0
        for lane in range(LANES):
            if self.readback_signatures[lane] != self.expected_signature[lane]:
                mismatch |= 1 << lane
        self.state = State.IDLE
        self.status.readback_done(mismatch)


def lane_mask(flags):
    mask = 0
    for lane, flag in enumerate(flags):
        if flag:
            mask |= 1 << lane
    return mask


def overflow_flags(elastic_overflow, deskew_overflow):
    flags = 0
    if elastic_overflow:
        flags |= STATUS_ELASTIC_OVERFLOW
    if deskew_overflow:
        flags |= STATUS_DESKEW_OVERFLOW
    return flags


def down_stop(lane, locked=False, elastic_overflow=False, deskew_overflow=False):
    status = overflow_flags(elastic_overflow, deskew_overflow)
    if locked:
        status |= STATUS_LOCKED
    return Event.LANE_DOWN, lane, status


def error_stop(lane, elastic_overflow=False, deskew_overflow=False):
    return Event.LANE_ERROR, lane, overflow_flags(elastic_overflow, deskew_overflow)


def slot_class(entry):
    """Kind of a lane's entry as the mixed-slot check compares it."""
    if entry.kind == Kind.LIT_FIRST:
        return "first"
    if entry.kind == Kind.LIT_SECOND:
        return "second"
    if entry.kind == Kind.MARKER:
        return "marker"
    block_type = control_type(entry.payload)
    if block_type == TYPE_DICTIONARY:
        return "dictionary"
    if block_type in (TYPE_CONFIG, TYPE_NOOP):
        return "control"
    return "unknown"


def config_fault(lane, fields):
    """First cause of a lane's configuration block in the order 4, 5, 6."""
    rule = SPACES.get(fields["space"])
    if rule is None or rule.lane_zero_only and lane != 0:
        return Cause.SPACE
    if fields["address"] >= rule.addresses:
        return Cause.ADDRESS
    if fields["chunk"] >= rule.chunks:
        return Cause.CHUNK
    return None


def command_fields(entry):
    """Fields of a COMMAND write in lane 0's block, None for any other block."""
    if entry.kind != Kind.CONTROL or control_type(entry.payload) != TYPE_CONFIG:
        return None
    fields = config_fields(entry.payload)
    if fields["space"] != SPACE_GLOBAL or fields["address"] != REGISTER_COMMAND or fields["chunk"] != 0:
        return None
    return fields


def lane_signatures(columns):
    """Signatures of a readback whose first captures are `columns` in order."""
    signatures = [0] * LANES
    for column in columns[:MISR_CAPTURES]:
        for lane in range(LANES):
            signatures[lane] = misr_update(signatures[lane], lane_bits(column, lane))
    return signatures
