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


class Cause(IntEnum):
    """PROTOCOL info[7:0]; info[15:8] carries the detail named per cause."""

    CONTROL_TYPE    = 1     # detail: control type byte
    LONE_HALF       = 2
    MIXED_SLOT      = 3
    SPACE_LANE      = 4     # detail: space
    SPACE           = 5     # detail: space
    ADDRESS         = 6     # detail: space
    CHUNK           = 7     # detail: chunk
    COMMAND         = 8     # detail: command code
    BUSY            = 9     # detail: command code, 0 for a column slot
    OUTSIDE_RESTORE = 10
    STALE_RESUME    = 11    # detail: quoted event number, never stops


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


def lowest_clear_lane(mask):
    return next(lane for lane in range(LANES) if not mask >> lane & 1)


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

    Every event takes a number, lost ones too, so a gap in the numbers shows
    the loss. When an entry leaves a queue that had lost events, one LOST
    event with {lost count, last stop number} is queued in its place.
    """

    def __init__(self, depth=STATUS_QUEUE_DEPTH, ready=True):
        self.depth = depth
        self.ready = ready
        self.pending = deque()
        self.delivered = []
        self.number = 0
        self.lost = 0
        self.last_stop = 0

    def _enqueue(self, kind, lane, info):
        number = self.number
        self.number = (number + 1) & 0xFF
        if len(self.pending) < self.depth:
            self.pending.append(event_word(number, kind, lane, info))
        else:
            self.lost = min(self.lost + 1, COUNTER_MAX)
        return number

    def push(self, kind, lane, info):
        number = self._enqueue(kind, lane, info)
        if self.ready:
            self.drain()
        return number

    def transfer(self):
        word = self.pending.popleft()
        self.delivered.append(word)
        if self.lost:
            self._enqueue(Event.LOST, 0, self.lost << 8 | self.last_stop)
            self.lost = 0
        return word

    def drain(self):
        while self.pending:
            self.transfer()


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

class SreModel:
    def __init__(self, status_ready=True):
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
        self.last_stop = 0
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

    def count_idles(self, lane, deleted=0, inserted=0):
        self.idles_deleted[lane] = min(self.idles_deleted[lane] + deleted, COUNTER_MAX)
        self.idles_inserted[lane] = min(self.idles_inserted[lane] + inserted, COUNTER_MAX)

    def lane_down(self, lane, locked=False):
        status = STATUS_LOCKED if locked else 0
        self._stop(Event.LANE_DOWN, lane, status, LANE_STOP_LINES)

    def lane_error(self, lane, elastic_overflow=False, deskew_overflow=False):
        which = 0
        if elastic_overflow:
            which |= STATUS_ELASTIC_OVERFLOW
        if deskew_overflow:
            which |= STATUS_DESKEW_OVERFLOW
        self._stop(Event.LANE_ERROR, lane, which, LANE_STOP_LINES)

    # -----------------------------------------------------------------------
    # Outputs
    # -----------------------------------------------------------------------

    @property
    def events(self):
        return self.status.delivered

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

    # -----------------------------------------------------------------------
    # Slot classification
    # -----------------------------------------------------------------------

    def process_slot(self, entries):
        kinds = [entry.kind for entry in entries]

        # second half of a literal pair
        if self.first_halves is not None:
            first_halves = self.first_halves
            self.first_halves = None
            lone = [lane for lane in range(LANES) if kinds[lane] != Kind.LIT_SECOND]
            if lone:
                self._protocol(lone[0], Cause.LONE_HALF)
                return
            parts = [first | entry.payload << 64 for first, entry in zip(first_halves, entries)]
            if self._column_allowed():
                self._shift_column(parts)
            return

        if Kind.MARKER in kinds:
            self._marker_slot(entries)
            return

        if Kind.LIT_SECOND in kinds:
            self._protocol(kinds.index(Kind.LIT_SECOND), Cause.LONE_HALF)
            return

        for lane, entry in enumerate(entries):
            block_type = control_type(entry.payload)
            if entry.kind == Kind.CONTROL and block_type not in (TYPE_DICTIONARY, TYPE_CONFIG, TYPE_NOOP):
                self._protocol(lane, Cause.CONTROL_TYPE, block_type)
                return

        classes = [slot_class(entry) for entry in entries]
        odd = [lane for lane in range(LANES) if classes[lane] != classes[0]]
        if odd:
            self._protocol(odd[0], Cause.MIXED_SLOT)
            return

        if classes[0] == "literal":
            self.first_halves = [entry.payload for entry in entries]
        elif classes[0] == "dictionary":
            self._dictionary_column(entries)
        else:
            self._control_slot(entries)

    # -----------------------------------------------------------------------
    # Markers and stops
    # -----------------------------------------------------------------------

    def _marker_slot(self, entries):
        first = self.aligning
        if first:
            expected = marker_sequence(entries[0])
        else:
            expected = (self.last_marker + 1) & 0xFF

        matching = 0
        for lane, entry in enumerate(entries):
            if entry.kind == Kind.MARKER and marker_sequence(entry) == expected:
                matching |= 1 << lane
        if matching != ALL_LANES:
            self._stop(Event.ALIGN_ERROR, lowest_clear_lane(matching), expected << 8 | matching)
            return

        self.last_marker = expected
        if first:
            self.aligning = False
            self._event(Event.ALIGNED, 0, expected)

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
        return self.status.push(kind, lane, info)

    def _stop(self, kind, lane, info, window=SLOT_STOP_LINES):
        number = self._event(kind, lane, info)
        self.stopped = True
        self.last_stop = number
        self.status.last_stop = number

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

    def _protocol(self, lane, cause, detail=0):
        self._stop(Event.PROTOCOL, lane, (detail & 0xFF) << 8 | cause)

    # -----------------------------------------------------------------------
    # Columns
    # -----------------------------------------------------------------------

    def _column_allowed(self):
        if self.stopped:
            return False
        if self.state == State.READBACK:
            self._protocol(0, Cause.BUSY)
            return False
        if self.state != State.RESTORE:
            self._protocol(0, Cause.OUTSIDE_RESTORE)
            return False
        return True

    def _dictionary_column(self, entries):
        if not self._column_allowed():
            return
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

        if self.stopped:
            self._stopped_control(configs)
            return

        # a slot with any bad block is rejected whole
        for lane, fields in configs:
            error = self._config_error(lane, fields)
            if error is not None:
                self._protocol(lane, *error)
                return

        for lane, fields in configs:
            self._config_write(lane, fields)

    def _config_error(self, lane, fields):
        space = fields["space"]
        rule = SPACES.get(space)
        if rule is None:
            return Cause.SPACE, space
        if rule.lane_zero_only and lane != 0:
            return Cause.SPACE_LANE, space
        if fields["address"] >= rule.addresses:
            return Cause.ADDRESS, space
        if fields["chunk"] >= rule.chunks:
            return Cause.CHUNK, fields["chunk"]
        if space == SPACE_GLOBAL:
            return self._command_error(fields["data"] & 0xF)
        return None

    def _command_error(self, code):
        if code not in COMMAND_CODES:
            return Cause.COMMAND, code
        if code in (Command.RESTORE, Command.READBACK) and self.state != State.IDLE:
            return Cause.BUSY, code
        return None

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

    def _stopped_control(self, configs):
        # Only a RESUME on lane 0 is looked at, every other block is dropped.
        for lane, fields in configs:
            if lane == 0 and is_resume(fields):
                number = fields["data"] >> 8 & 0xFF
                if number == self.last_stop:
                    self.stopped = False
                    self._event(Event.RESUMED, 0, number)
                else:
                    self._event(Event.PROTOCOL, 0, number << 8 | Cause.STALE_RESUME)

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
            number = data >> 8 & 0xFF
            self._event(Event.PROTOCOL, 0, number << 8 | Cause.STALE_RESUME)
        else:
            for lane in range(LANES):
                info = self.idles_deleted[lane] << 8 | self.idles_inserted[lane]
                self._event(Event.COUNTERS, lane, info)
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
        self._event(Event.READBACK_DONE, 0, mismatch)


def slot_class(entry):
    if entry.kind == Kind.LIT_FIRST:
        return "literal"
    if control_type(entry.payload) == TYPE_DICTIONARY:
        return "dictionary"
    return "control"


def is_resume(fields):
    return (
        fields["space"] == SPACE_GLOBAL
        and fields["address"] == REGISTER_COMMAND
        and fields["chunk"] == 0
        and fields["data"] & 0xF == Command.RESUME
    )


def lane_signatures(columns):
    """Signatures of a readback whose first captures are `columns` in order."""
    signatures = [0] * LANES
    for column in columns[:MISR_CAPTURES]:
        for lane in range(LANES):
            signatures[lane] = misr_update(signatures[lane], lane_bits(column, lane))
    return signatures
