# ============================================================================
# lane.py   Lane partition deskew side at transaction level
# ============================================================================

from collections import deque, namedtuple
from enum import IntEnum

from .linecode import (
    HEADER_CONTROL,
    HEADER_DATA,
    TYPE_IDLE,
    TYPE_MARKER,
    control_type,
    split_block,
)


class Kind(IntEnum):
    LIT_FIRST  = 0
    LIT_SECOND = 1
    CONTROL    = 2
    MARKER     = 3


Entry = namedtuple("Entry", "kind payload")


def deskew_word(entry):
    return int(entry.kind) << 64 | entry.payload


def marker_sequence(entry):
    return entry.payload >> 8 & 0xFF


def releasable_count(entries):
    """dsk_count: a LIT_FIRST counts once any later entry is stored.

    A LIT_FIRST is normally released by its LIT_SECOND. Any other entry
    written behind it releases it as well, so that a lone half reaches the
    top and is reported there instead of holding the lane forever.
    """
    count = len(entries)
    if count and entries[-1].kind == Kind.LIT_FIRST:
        count -= 1
    return count


class LanePartition:
    """Idle deletion, literal-half classification, deskew buffer, flush and hunting."""

    def __init__(self, lane):
        self.lane = lane
        self.entries = deque()
        self.flushed = True
        self.hunting = True
        self.passed_marker = None
        self.previous_first = False
        self.dropped_bad_headers = 0

    # -----------------------------------------------------------------------
    # Write side
    # -----------------------------------------------------------------------

    def classify(self, block):
        header, payload = split_block(block)
        if header == HEADER_DATA:
            kind = Kind.LIT_SECOND if self.previous_first else Kind.LIT_FIRST
            self.previous_first = kind == Kind.LIT_FIRST
            return Entry(kind, payload)

        if header == HEADER_CONTROL:
            block_type = control_type(payload)
            if block_type == TYPE_IDLE:
                return None
            self.previous_first = False
            if block_type == TYPE_MARKER:
                return Entry(Kind.MARKER, payload)
            return Entry(Kind.CONTROL, payload)

        # Header 00 or 11 while locked: the block is dropped. Block lock counts
        # it, and the next marker slot catches the gap that it leaves.
        self.dropped_bad_headers += 1
        return None

    def write(self, block):
        entry = self.classify(block)
        if entry is None:
            return
        if entry.kind == Kind.MARKER:
            self.passed_marker = marker_sequence(entry)

        # flushed drops every block, hunting writes nothing up to a marker
        if self.flushed:
            return
        if self.hunting:
            if entry.kind != Kind.MARKER:
                return
            self.hunting = False
        self.entries.append(entry)

    # -----------------------------------------------------------------------
    # Read side
    # -----------------------------------------------------------------------

    def releasable(self):
        return releasable_count(self.entries)

    def head_is_marker(self):
        return bool(self.entries) and self.entries[0].kind == Kind.MARKER

    def pop(self):
        return self.entries.popleft()

    def align(self):
        self.entries.clear()
        self.flushed = True
        self.hunting = True

    def release(self):
        self.flushed = False
