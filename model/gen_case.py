# ============================================================================
# gen_case.py   Restore and readback case files for the testbench
# ============================================================================

import argparse
import os
import random
from collections import namedtuple

from .linecode import (
    BLOCK_MASK,
    config_block,
    data_block,
    dictionary_block,
    marker_block,
    noop_block,
)
from .sre_model import (
    CHAIN_BITS,
    CHAIN_LENGTH,
    COLUMN_BITS,
    DEFAULT_RELEASE,
    DICT_ENTRIES,
    FORCE_ROWS,
    LANES,
    MAP_VALID,
    MAP_WORDS,
    SPACE_DICTIONARY,
    SPACE_FORCE,
    SPACE_GLOBAL,
    SPACE_LANE_REGISTERS,
    SPACE_MAP,
    SPACES,
    Command,
    Event,
    REGISTER_COMMAND,
    RELEASES,
    SreModel,
    event_fields,
    lane_signatures,
)

CASE_NAME       = "model_case"
CASE_SEED       = 66
MARKER_INTERVAL = 256
FIRST_MARKER    = 0

DICTIONARY_WORDS = 24          # written per lane
FORCE_WORDS      = 6           # rows written in every lane
FORCED_SHARE     = 1 / 8       # positions with a valid map entry
LITERAL_SHARE    = 1 / 4       # columns sent as literal pairs

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(REPOSITORY, "tests", "cases")

Case = namedtuple("Case", "lines array events")


# ---------------------------------------------------------------------------
# Slot stream
# ---------------------------------------------------------------------------

class SlotStream:
    """Slots in send order, a marker slot opening every run of at most 256."""

    def __init__(self, first_sequence=FIRST_MARKER):
        self.lines = []
        self.sequence = first_sequence
        self.since_marker = None

    def _marker(self):
        self.lines.append(tuple(marker_block(self.sequence) for _ in range(LANES)))
        self.sequence = (self.sequence + 1) & 0xFF
        self.since_marker = 0

    def preamble(self):
        # The first marker only ends the flush after reset. The top aligns on
        # the second one, a whole interval later.
        for _ in range(MARKER_INTERVAL - 1):
            self.add([noop_block()] * LANES)

    def add(self, *slots):
        # Slots given together (a literal pair) never straddle a marker.
        if self.since_marker is None or self.since_marker + len(slots) > MARKER_INTERVAL - 1:
            self._marker()
        for slot in slots:
            self.lines.append(tuple(slot))
            self.since_marker += 1


def word_blocks(rng, space, address, word):
    """Config blocks of one word, staged chunks shuffled, commit chunk last."""
    chunks = SPACES[space].chunks
    blocks = []
    for chunk in range(chunks - 1):
        blocks.append(config_block(space, chunk, address, word >> (32 * chunk)))
    rng.shuffle(blocks)
    last = chunks - 1
    blocks.append(config_block(space, last, address, word >> (32 * last)))
    return blocks


def control_slots(per_lane):
    count = max(len(blocks) for blocks in per_lane)
    slots = []
    for index in range(count):
        slot = []
        for blocks in per_lane:
            slot.append(blocks[index] if index < len(blocks) else noop_block())
        slots.append(slot)
    return slots


def command_slot(code, number=0):
    slot = [noop_block()] * LANES
    slot[0] = config_block(SPACE_GLOBAL, 0, REGISTER_COMMAND, code | number << 8)
    return slot


# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------

def random_contents(rng):
    dictionary = []
    for lane in range(LANES):
        indices = rng.sample(range(DICT_ENTRIES), DICTIONARY_WORDS)
        dictionary.append({index: rng.getrandbits(CHAIN_BITS) for index in indices})

    rows = rng.sample(range(FORCE_ROWS), FORCE_WORDS)
    force = []
    for lane in range(LANES):
        lane_rows = {}
        for row in rows:
            mask = rng.getrandbits(CHAIN_BITS) & rng.getrandbits(CHAIN_BITS) & rng.getrandbits(CHAIN_BITS)
            lane_rows[row] = mask | rng.getrandbits(CHAIN_BITS) << CHAIN_BITS
        force.append(lane_rows)

    # Invalid entries carry stray row bits to show that valid gates the force.
    entries = []
    for position in range(CHAIN_LENGTH):
        if rng.random() < FORCED_SHARE:
            entries.append(MAP_VALID | rng.choice(rows))
        else:
            entries.append(rng.choice((0, rng.getrandbits(6))))
    map_words = []
    for address in range(MAP_WORDS):
        word = 0
        for slot in range(8):
            word |= entries[8 * address + slot] << (8 * slot)
        map_words.append(word)

    return dictionary, force, map_words


def random_columns(rng, dictionary):
    columns = []
    for position in range(CHAIN_LENGTH):
        if rng.random() < LITERAL_SHARE:
            columns.append(("literal", [rng.getrandbits(CHAIN_BITS) for _ in range(LANES)]))
        else:
            indices = [rng.choice(sorted(dictionary[lane])) for lane in range(LANES)]
            columns.append(("dictionary", indices))
    return columns


def build_case(seed=CASE_SEED, release=DEFAULT_RELEASE, block_offsets=None):
    rng = random.Random(seed)
    dictionary, force, map_words = random_contents(rng)
    columns = random_columns(rng, dictionary)
    stream = SlotStream()
    stream.preamble()

    # configuration, lane 0 also carrying the map
    per_lane = []
    for lane in range(LANES):
        blocks = []
        if lane == 0:
            for address, word in enumerate(map_words):
                blocks += word_blocks(rng, SPACE_MAP, address, word)
        for index, word in dictionary[lane].items():
            blocks += word_blocks(rng, SPACE_DICTIONARY, index, word)
        for row, word in force[lane].items():
            blocks += word_blocks(rng, SPACE_FORCE, row, word)
        per_lane.append(blocks)
    for slot in control_slots(per_lane):
        stream.add(slot)

    # restore
    stream.add(command_slot(Command.RESTORE))
    for kind, values in columns:
        if kind == "literal":
            first = [data_block(bits) for bits in values]
            second = [data_block(bits >> 64) for bits in values]
            stream.add(first, second)
        else:
            stream.add([dictionary_block(index) for index in values])

    # expected signatures from the restored array, then readback
    restored = SreModel()
    restored.run(stream.lines)
    signatures = lane_signatures(restored.array.shift_order())
    per_lane = [word_blocks(rng, SPACE_LANE_REGISTERS, 0, signatures[lane]) for lane in range(LANES)]
    for slot in control_slots(per_lane):
        stream.add(slot)
    stream.add(command_slot(Command.READBACK))

    # Offsets are not applied to the lines, they only set the ALIGNED figure
    model = SreModel(release=release, block_offsets=block_offsets)
    model.run(stream.lines)
    check_case(model)
    return Case(stream.lines, model.array.shift_order(), list(model.events))


def check_case(model):
    kinds = [event_fields(word)["kind"] for word in model.events]
    expected = [Event.ALIGNED, Event.RESTORE_DONE, Event.READBACK_DONE]
    if kinds != expected:
        raise AssertionError(f"case events {kinds}, expected {expected}")
    if event_fields(model.events[-1])["info"] != 0:
        raise AssertionError("case readback reports a signature mismatch")
    if model.array.shift_order() != model.restore_columns():
        raise AssertionError("case readback left the array rotated")


# ---------------------------------------------------------------------------
# File formats
# ---------------------------------------------------------------------------

def format_blocks_line(blocks):
    return "".join(f"{blocks[lane] & BLOCK_MASK:017x}" for lane in reversed(range(LANES)))


def parse_blocks_line(text):
    text = text.strip()
    digits = 17
    lanes = [int(text[digits * index:digits * (index + 1)], 16) for index in range(LANES)]
    return tuple(reversed(lanes))


def format_column(column):
    return f"{column:0{COLUMN_BITS // 4}x}"


def format_event(word):
    return f"{word:08x}"


def case_paths(folder, name):
    return {
        "blocks": os.path.join(folder, f"{name}.blocks.hex"),
        "array":  os.path.join(folder, f"{name}.array.hex"),
        "events": os.path.join(folder, f"{name}.events.hex"),
    }


def write_case(case, folder, name=CASE_NAME):
    os.makedirs(folder, exist_ok=True)
    paths = case_paths(folder, name)
    contents = {
        "blocks": [format_blocks_line(line) for line in case.lines],
        "array":  [format_column(column) for column in case.array],
        "events": [format_event(word) for word in case.events],
    }
    for key, lines in contents.items():
        with open(paths[key], "w", encoding="ascii", newline="\n") as handle:
            handle.write("\n".join(lines) + "\n")
    return paths


def read_blocks(path):
    with open(path, encoding="ascii") as handle:
        return [parse_blocks_line(line) for line in handle if line.strip()]


def read_words(path):
    with open(path, encoding="ascii") as handle:
        return [int(line, 16) for line in handle if line.strip()]


def lane_offsets(text):
    offsets = [int(value) for value in text.split(",")]
    if len(offsets) != LANES:
        raise argparse.ArgumentTypeError(f"{len(offsets)} offsets, expected {LANES}")
    return offsets


def main():
    parser = argparse.ArgumentParser(description="Write the model case files.")
    parser.add_argument("--out", default=CASE_FOLDER, help="output folder")
    parser.add_argument("--name", default=CASE_NAME, help="case name")
    parser.add_argument("--seed", type=int, default=CASE_SEED, help="random seed")
    parser.add_argument("--release", choices=RELEASES, default=DEFAULT_RELEASE, help="release of the event words")
    parser.add_argument("--offsets", type=lane_offsets, default=None,
                        help="block offsets of lanes 0 to 7, comma separated, for the lane skew of ALIGNED")
    arguments = parser.parse_args()

    case = build_case(arguments.seed, arguments.release, arguments.offsets)
    for path in write_case(case, arguments.out, arguments.name).values():
        print(path)


if __name__ == "__main__":
    main()
