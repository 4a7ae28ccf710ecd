# ============================================================================
# test_top.py   Slots, configuration, sequencer and status of the top
# ============================================================================

import copy
import random

import pytest

from model.gen_case import command_slot, word_blocks
from model.linecode import (
    config_block,
    data_block,
    dictionary_block,
    make_block,
    marker_block,
    noop_block,
)
from model.sre_model import (
    CHAIN_LENGTH,
    LANES,
    READBACK_BUSY_LINES,
    AlignCause,
    Cause,
    Command,
    Event,
    EventQueue,
    SreModel,
    State,
    UnknownRead,
    event_fields,
    misr_update,
)

LANE_MASK = (1 << 128) - 1
POLYNOMIAL = (1 << 64) | 0x1B
MARKER_GAP = 128

# Lines in which the top does not count a passed marker after a slot stop
# and after a lane stop
SLOT_STOP_WINDOW = 8
LANE_STOP_WINDOW = 5


# ---------------------------------------------------------------------------
# Host side helpers
# ---------------------------------------------------------------------------

def noops():
    return [noop_block()] * LANES


def with_blocks(**lanes):
    slot = noops()
    for name, block in lanes.items():
        slot[int(name[4:])] = block
    return slot


def send(model, slot):
    model.write_line(slot)


def realign(model, sequence):
    # marker sequence - 1 ends the flush, the top aligns on sequence
    for _ in range(SLOT_STOP_WINDOW):
        send(model, noops())
    send(model, [marker_block((sequence - 1) & 0xFF)] * LANES)
    for _ in range(MARKER_GAP - 1):
        send(model, noops())
    send(model, [marker_block(sequence)] * LANES)


def aligned(sequence=0):
    model = SreModel()
    realign(model, sequence)
    return model


def write_word(model, lane, space, address, word, rng=None):
    for block in word_blocks(rng or random.Random(lane), space, address, word):
        slot = noops()
        slot[lane] = block
        send(model, slot)


def command(model, code, number=0):
    send(model, command_slot(code, number))


def events(model):
    return [(fields["kind"], fields["lane"], fields["info"]) for fields in map(event_fields, model.events)]


def numbers(model):
    return [event_fields(word)["number"] for word in model.events]


def protocol(lane, cause, detail=0):
    return (Event.PROTOCOL, lane, cause << 8 | detail)


def align_error(cause, detail):
    return (Event.ALIGN_ERROR, 0, cause << 8 | detail)


def last_event(model):
    return events(model)[-1]


def clear_map(model, entries=None):
    entries = entries or {}
    for address in range(128):
        word = 0
        for slot in range(8):
            word |= entries.get(8 * address + slot, 0) << (8 * slot)
        write_word(model, 0, 1, address, word)


def dictionary_slot(indices):
    return [dictionary_block(index) for index in indices]


# ---------------------------------------------------------------------------
# Independent column arithmetic
# ---------------------------------------------------------------------------

def forced(parts, entry, force):
    column = 0
    for lane, bits in enumerate(parts):
        if entry & 0x80:
            row = force[lane][entry & 0x3F]
            mask = row & LANE_MASK
            value = row >> 128
            bits = bits & (LANE_MASK ^ mask) | value & mask
        column |= bits << (128 * lane)
    return column


def poly_signature(columns, lane):
    value = 0
    count = len(columns)
    for index, column in enumerate(columns):
        bits = column >> (128 * lane) & LANE_MASK
        fold = (bits ^ bits >> 64) & ((1 << 64) - 1)
        value ^= fold << (count - 1 - index)
    for bit in range(value.bit_length() - 1, 63, -1):
        if value >> bit & 1:
            value ^= POLYNOMIAL << (bit - 64)
    return value


# ---------------------------------------------------------------------------
# Full restore fixture
# ---------------------------------------------------------------------------

def restored_model(seed=11, literal_share=0.3):
    rng = random.Random(seed)
    model = aligned()

    dictionary = [{index: rng.getrandbits(128) for index in rng.sample(range(256), 8)} for _ in range(LANES)]
    force = [{row: rng.getrandbits(256) for row in (0, 17, 63)} for _ in range(LANES)]
    entries = {position: 0x80 | rng.choice((0, 17, 63)) for position in rng.sample(range(CHAIN_LENGTH), 200)}
    entries.update({position: rng.getrandbits(6) for position in range(CHAIN_LENGTH) if position not in entries and position % 5 == 0})

    for lane in range(LANES):
        for index, word in dictionary[lane].items():
            write_word(model, lane, 2, index, word, rng)
        for row, word in force[lane].items():
            write_word(model, lane, 3, row, word, rng)
    clear_map(model, entries)

    command(model, Command.RESTORE)
    expected = []
    for position in range(CHAIN_LENGTH):
        if rng.random() < literal_share:
            parts = [rng.getrandbits(128) for _ in range(LANES)]
            send(model, [data_block(bits) for bits in parts])
            send(model, [data_block(bits >> 64) for bits in parts])
        else:
            indices = [rng.choice(sorted(dictionary[lane])) for lane in range(LANES)]
            parts = [dictionary[lane][indices[lane]] for lane in range(LANES)]
            send(model, dictionary_slot(indices))
        expected.append(forced(parts, entries.get(position, 0), force))
    return model, expected


@pytest.fixture(scope="module")
def restored():
    model, expected = restored_model()
    return model, expected


def copy_restored(restored):
    return copy.deepcopy(restored[0]), restored[1]


# ---------------------------------------------------------------------------
# Alignment and markers
# ---------------------------------------------------------------------------

def test_first_marker_after_reset_dropped():
    model = SreModel()
    send(model, with_blocks(lane0=data_block(1), lane3=config_block(2, 3, 0, 1)))
    send(model, [marker_block(0x40)] * LANES)
    assert events(model) == [] and not model.flushing
    assert all(partition.hunting and not partition.entries for partition in model.lanes)

    send(model, with_blocks(lane3=config_block(2, 3, 1, 1)))
    send(model, [marker_block(0x41)] * LANES)
    assert events(model) == [(Event.ALIGNED, 0, 0x41)]
    assert model.last_marker == 0x41
    assert model.dictionary[3][0] is None and model.dictionary[3][1] is None

    send(model, with_blocks(lane3=config_block(2, 3, 2, 1)))
    assert model.dictionary[3][2] is not None


def test_flush_waits_for_equal_numbers():
    model = SreModel()
    slot = [marker_block(3)] * LANES
    slot[6] = marker_block(4)
    send(model, slot)
    assert model.flushing

    send(model, [marker_block(4)] * LANES)
    assert not model.flushing
    send(model, [marker_block(5)] * LANES)
    assert events(model) == [(Event.ALIGNED, 0, 5)]


def test_first_marker_after_stop_dropped():
    model = aligned(0x20)
    send(model, with_blocks(lane2=dictionary_block(1)))
    assert last_event(model) == protocol(0, Cause.MIXED_SLOT, 0x04)
    assert model.flushing and model.aligning

    for _ in range(SLOT_STOP_WINDOW):
        send(model, noops())
    send(model, [marker_block(0x21)] * LANES)
    assert not model.flushing and model.aligning
    send(model, noops())
    assert all(not partition.entries for partition in model.lanes)

    send(model, [marker_block(0x22)] * LANES)
    assert last_event(model) == (Event.ALIGNED, 0, 0x22)
    assert not model.aligning


def skewed_lines(lane_blocks, lead):
    # lane 0 runs lead lines ahead of the other lanes
    lines = []
    for index in range(len(lane_blocks[0]) + lead):
        line = []
        for lane, blocks in enumerate(lane_blocks):
            position = index if lane == 0 else index - lead
            line.append(blocks[position] if 0 <= position < len(blocks) else None)
        lines.append(line)
    return lines


def test_marker_passed_before_stop_ends_flush():
    # Lane 0 runs 10 blocks ahead and has taken marker 1 when slot 0 stops.
    # The others pass it after the stop window, which ends the flush.
    model = aligned(0)
    stream = [noop_block()] * 9 + [marker_block(1)] + [noop_block()] * (MARKER_GAP - 1) + [marker_block(2)]
    lane_blocks = [[make_block(0b10, 0x77)] + stream] + [[noop_block()] + stream] * (LANES - 1)
    lines = skewed_lines(lane_blocks, 10)
    for line in lines[:11]:
        send(model, line)
    assert last_event(model) == protocol(0, Cause.CONTROL_TYPE, 0x77)
    assert model.flushing and model.lanes[0].passed_marker == 1

    for line in lines[11:20]:
        send(model, line)
    assert model.flushing
    send(model, lines[20])
    assert not model.flushing
    for line in lines[21:]:
        send(model, line)
    assert last_event(model) == (Event.ALIGNED, 0, 2)


def stop_then_marker(distance, sequence=0x20):
    # Mixed slot stop, then marker sequence + 1 distance lines after it
    model = aligned(sequence)
    send(model, with_blocks(lane2=dictionary_block(1)))
    for _ in range(distance - 1):
        send(model, noops())
    send(model, [marker_block((sequence + 1) & 0xFF)] * LANES)
    return model


def next_markers(model, first, count):
    for offset in range(count):
        for _ in range(MARKER_GAP - 1):
            send(model, noops())
        send(model, [marker_block((first + offset) & 0xFF)] * LANES)


@pytest.mark.parametrize("distance", range(1, SLOT_STOP_WINDOW + 1))
def test_marker_inside_stop_window_passed_unseen(distance):
    model = stop_then_marker(distance)
    assert model.flushing

    next_markers(model, 0x22, 1)
    assert not model.flushing and model.aligning
    next_markers(model, 0x23, 1)
    assert events(model)[-2:] == [protocol(0, Cause.MIXED_SLOT, 0x04), (Event.ALIGNED, 0, 0x23)]
    assert numbers(model)[-1] == numbers(model)[-2] + 1


@pytest.mark.parametrize("distance", range(SLOT_STOP_WINDOW + 1, SLOT_STOP_WINDOW + 5))
def test_marker_after_stop_window_ends_flush(distance):
    model = stop_then_marker(distance)
    assert not model.flushing

    next_markers(model, 0x22, 1)
    assert events(model)[-2:] == [protocol(0, Cause.MIXED_SLOT, 0x04), (Event.ALIGNED, 0, 0x22)]


def test_skewed_lanes_all_pass_marker_inside_stop_window():
    # Lane K runs K lines ahead of lane 0. Every lane passes marker 0x21
    # after the stop line, lane 0 on the window's last line.
    lead = LANES - 1
    model = aligned(0x20)
    tail = [noop_block()] * (SLOT_STOP_WINDOW - 1) + [marker_block(0x21)]
    tail += [noop_block()] * (MARKER_GAP - 1) + [marker_block(0x22)]
    tail += [noop_block()] * (MARKER_GAP - 1) + [marker_block(0x23)]
    streams = [[make_block(0b10, 0x77)] + tail] + [[noop_block()] + tail] * (LANES - 1)
    stop_line = None
    passed = [None] * LANES
    for line in range(len(tail) + 1 + lead):
        blocks = []
        for lane, stream in enumerate(streams):
            index = line - (lead - lane)
            blocks.append(stream[index] if 0 <= index < len(stream) else None)
        send(model, blocks)
        if stop_line is None and model.stopped:
            stop_line = line
        for lane in range(LANES):
            if passed[lane] is None and model.lanes[lane].passed_marker == 0x21:
                passed[lane] = line - stop_line
    assert sorted(passed) == list(range(1, SLOT_STOP_WINDOW + 1))
    assert events(model) == [(Event.ALIGNED, 0, 0x20), protocol(0, Cause.CONTROL_TYPE, 0x77),
                             (Event.ALIGNED, 0, 0x23)]


def test_marker_passed_late_by_last_lane_counts():
    # The early lanes pass 0x21 inside the window, the last lane just after it
    model = aligned(0x20)
    send(model, with_blocks(lane2=dictionary_block(1)))
    for _ in range(SLOT_STOP_WINDOW - 1):
        send(model, noops())
    send(model, [marker_block(0x21)] * (LANES - 1) + [noop_block()])
    send(model, [noop_block()] * (LANES - 1) + [marker_block(0x21)])
    assert not model.flushing

    next_markers(model, 0x22, 1)
    assert last_event(model) == (Event.ALIGNED, 0, 0x22)


@pytest.mark.parametrize("distance, aligned_on", [(LANE_STOP_WINDOW, 0x23), (LANE_STOP_WINDOW + 1, 0x22)])
def test_lane_stop_window(distance, aligned_on):
    model = aligned(0x20)
    model.lane_error(3, elastic_overflow=True)
    for _ in range(distance - 1):
        send(model, noops())
    send(model, [marker_block(0x21)] * LANES)
    next_markers(model, 0x22, 2)
    assert events(model)[-2:] == [(Event.LANE_ERROR, 3, 0b10), (Event.ALIGNED, 0, aligned_on)]


def test_stop_inside_window_restarts_it():
    # The lane error comes 6 lines after the slot stop. The marker 4 lines
    # after it lies beyond the first window but inside the second.
    model = aligned(0x20)
    send(model, with_blocks(lane2=dictionary_block(1)))
    for _ in range(6):
        send(model, noops())
    model.lane_error(5, deskew_overflow=True)
    for _ in range(3):
        send(model, noops())
    send(model, [marker_block(0x21)] * LANES)
    assert model.flushing

    next_markers(model, 0x22, 2)
    kinds = [kind for kind, _, _ in events(model)[-3:]]
    assert kinds == [Event.PROTOCOL, Event.LANE_ERROR, Event.ALIGNED]
    assert last_event(model) == (Event.ALIGNED, 0, 0x23)


def test_resume_before_late_alignment_discarded():
    # Marker 0x21 fell inside the window, so the lanes hunt 0x23 and drop a
    # RESUME sent after 0x22. The RESUME after ALIGNED is taken.
    model = stop_then_marker(3)
    stop_number = model.last_stop
    next_markers(model, 0x22, 1)
    command(model, Command.RESUME, stop_number)
    assert model.stopped and last_event(model) == protocol(0, Cause.MIXED_SLOT, 0x04)

    next_markers(model, 0x23, 1)
    command(model, Command.RESUME, stop_number)
    assert events(model)[-2:] == [(Event.ALIGNED, 0, 0x23), (Event.RESUMED, 0, stop_number)]
    assert not model.stopped


def test_restore_exact_after_late_alignment():
    model = stop_then_marker(2)
    next_markers(model, 0x22, 2)
    command(model, Command.RESUME, model.last_stop)
    clear_map(model)
    command(model, Command.RESTORE)
    columns = [random.Random(position).getrandbits(128 * LANES) for position in range(CHAIN_LENGTH)]
    for column in columns:
        parts = [column >> (128 * lane) & LANE_MASK for lane in range(LANES)]
        send(model, [data_block(bits) for bits in parts])
        send(model, [data_block(bits >> 64) for bits in parts])
    assert model.restore_columns() == columns
    assert [kind for kind, _, _ in events(model)[-4:]] == [Event.PROTOCOL, Event.ALIGNED, Event.RESUMED,
                                                            Event.RESTORE_DONE]


def test_markers_count_up():
    model = aligned(0xFE)
    send(model, [marker_block(0xFF)] * LANES)
    send(model, [marker_block(0x00)] * LANES)
    assert events(model) == [(Event.ALIGNED, 0, 0xFE)]


def test_marker_out_of_sequence_stops_and_realigns():
    model = aligned(5)
    send(model, [marker_block(7)] * LANES)
    assert last_event(model) == align_error(AlignCause.MARKER_SEQUENCE, 7)
    assert model.stopped and model.aligning

    realign(model, 9)
    assert last_event(model) == (Event.ALIGNED, 0, 9)


def test_partial_marker_slot():
    model = aligned(1)
    slot = [marker_block(2)] * LANES
    slot[4] = noop_block()
    send(model, slot)
    assert last_event(model) == align_error(AlignCause.PARTIAL_MARKER, 0xEF)


def test_unequal_markers_at_alignment():
    model = SreModel()
    send(model, [marker_block(2)] * LANES)
    slot = [marker_block(3)] * LANES
    slot[6] = marker_block(4)
    send(model, slot)
    assert events(model) == [align_error(AlignCause.MARKER_NUMBERS, 0x40)]
    assert model.aligning and model.flushing


def test_skewed_lanes_pop_aligned_slots():
    model = SreModel()
    lane_blocks = []
    for lane in range(LANES):
        blocks = [noop_block()] * lane + [marker_block(0)] + [noop_block()] * (MARKER_GAP - 1)
        blocks += [marker_block(1), config_block(2, 3, 10, lane)]
        lane_blocks.append(blocks + [noop_block()] * (LANES - lane))
    for index in range(len(lane_blocks[0])):
        for lane in range(LANES):
            model.write_block(lane, lane_blocks[lane][index])
    model.service()
    assert events(model) == [(Event.ALIGNED, 0, 1)]
    assert [model.dictionary[lane][10] >> 96 for lane in range(LANES)] == list(range(LANES))


# ---------------------------------------------------------------------------
# Slot classification
# ---------------------------------------------------------------------------

def test_unknown_control_type():
    model = aligned()
    send(model, with_blocks(lane5=make_block(0b10, 0x77)))
    assert last_event(model) == protocol(5, Cause.CONTROL_TYPE, 0x77)
    assert model.stopped


def test_mixed_slot():
    model = aligned()
    send(model, with_blocks(lane2=dictionary_block(1)))
    assert last_event(model) == protocol(0, Cause.MIXED_SLOT, 0x04)


def test_lone_half():
    model = aligned()
    command(model, Command.RESTORE)
    send(model, [data_block(1)] * LANES)
    send(model, noops())
    assert last_event(model) == protocol(0, Cause.LONE_HALF)
    assert model.state == State.IDLE


def test_half_pair_with_other_kinds_is_a_lone_half():
    model = aligned()
    command(model, Command.RESTORE)
    send(model, [data_block(1)] * LANES)
    slot = [data_block(2)] * LANES
    slot[3] = noop_block()
    send(model, slot)
    send(model, [data_block(3)] * LANES)
    assert last_event(model) == protocol(0, Cause.LONE_HALF)
    assert model.state == State.IDLE


def test_column_outside_restore():
    model = aligned()
    send(model, dictionary_slot([0] * LANES))
    assert last_event(model) == protocol(0, Cause.STATE)


def test_literal_column_outside_restore_reported_at_first_half():
    model = aligned()
    send(model, [data_block(1)] * LANES)
    assert events(model) == [(Event.ALIGNED, 0, 0)]
    send(model, [data_block(2)] * LANES)
    assert events(model) == [(Event.ALIGNED, 0, 0), protocol(0, Cause.STATE)]


def test_lone_first_half_outside_restore_is_a_state_error():
    model = aligned()
    send(model, [data_block(1)] * LANES)
    send(model, noops())
    assert events(model) == [(Event.ALIGNED, 0, 0), protocol(0, Cause.STATE)]


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

def test_staging_in_any_order():
    model = aligned()
    for chunk in (2, 0, 1):
        send(model, with_blocks(lane6=config_block(2, chunk, 200, 0x100 + chunk)))
    assert model.dictionary[6][200] is None
    send(model, with_blocks(lane6=config_block(2, 3, 200, 0x103)))
    assert model.dictionary[6][200] == 0x103 << 96 | 0x102 << 64 | 0x101 << 32 | 0x100


def test_force_word_layout():
    model = aligned()
    word = random.Random(3).getrandbits(256)
    write_word(model, 1, 3, 63, word)
    assert model.force[1][63] == word


def test_lanes_write_own_memories_in_one_slot():
    model = aligned()
    for chunk in range(4):
        send(model, [config_block(2, chunk, 7, lane << 8 | chunk) for lane in range(LANES)])
    assert [model.dictionary[lane][7] & 0xFFFF for lane in range(LANES)] == [lane << 8 for lane in range(LANES)]


def test_commit_uses_stale_staging():
    model = aligned()
    send(model, with_blocks(lane0=config_block(1, 0, 3, 0xAAAA)))
    send(model, with_blocks(lane0=config_block(1, 1, 3, 0xBBBB)))
    send(model, with_blocks(lane0=config_block(1, 1, 4, 0xCCCC)))
    assert model.map[3] == 0xBBBB << 32 | 0xAAAA
    assert model.map[4] == 0xCCCC << 32 | 0xAAAA


def test_map_from_other_lane_rejects_whole_slot():
    model = aligned()
    send(model, with_blocks(lane1=config_block(2, 3, 1, 5), lane3=config_block(1, 1, 0, 9)))
    assert last_event(model) == protocol(3, Cause.SPACE, 0x11)
    assert model.dictionary[1][1] is None and model.map[0] is None


@pytest.mark.parametrize(
    "block, expected",
    [
        (config_block(0, 0, 0, 9), protocol(0, Cause.COMMAND, 9)),
        (config_block(0, 0, 0, 0), protocol(0, Cause.COMMAND, 0)),
        (config_block(0, 0, 1, 1), protocol(0, Cause.ADDRESS, 0x00)),
        (config_block(1, 0, 128, 1), protocol(0, Cause.ADDRESS, 0x10)),
        (config_block(2, 0, 256, 1), protocol(0, Cause.ADDRESS, 0x20)),
        (config_block(3, 0, 64, 1), protocol(0, Cause.ADDRESS, 0x30)),
        (config_block(4, 0, 1, 1), protocol(0, Cause.ADDRESS, 0x40)),
        (config_block(5, 0, 0, 1), protocol(0, Cause.SPACE, 0x50)),
        (config_block(1, 2, 0, 1), protocol(0, Cause.CHUNK, 0x12)),
        (config_block(0, 1, 0, 1), protocol(0, Cause.CHUNK, 0x01)),
    ],
)
def test_configuration_errors(block, expected):
    model = aligned()
    send(model, with_blocks(lane0=block))
    assert last_event(model) == expected
    assert model.stopped


def test_global_registers_from_other_lane():
    model = aligned()
    send(model, with_blocks(lane7=config_block(0, 0, 0, Command.REPORT)))
    assert last_event(model) == protocol(7, Cause.SPACE, 0x00)


# ---------------------------------------------------------------------------
# Stop and resume
# ---------------------------------------------------------------------------

def test_stop_discards_until_resume():
    model = aligned()
    send(model, with_blocks(lane2=dictionary_block(1)))
    stop_number = numbers(model)[-1]

    realign(model, 9)
    write_word(model, 4, 2, 9, 1234)
    assert model.dictionary[4][9] is None

    command(model, Command.RESUME, stop_number + 1)
    assert last_event(model) == protocol(0, Cause.STALE_RESUME, stop_number + 1)
    assert model.stopped and model.last_stop == stop_number

    command(model, Command.RESUME, stop_number)
    assert last_event(model) == (Event.RESUMED, 0, stop_number)
    assert not model.stopped
    write_word(model, 4, 2, 9, 1234)
    assert model.dictionary[4][9] == 1234


def test_resume_quotes_latest_stop():
    model = aligned()
    send(model, with_blocks(lane2=dictionary_block(1)))
    first_stop = numbers(model)[-1]
    realign(model, 3)
    send(model, [marker_block(9)] * LANES)
    assert last_event(model) == align_error(AlignCause.MARKER_SEQUENCE, 9)
    realign(model, 5)
    command(model, Command.RESUME, first_stop)
    assert model.stopped
    command(model, Command.RESUME, model.last_stop)
    assert not model.stopped


def test_resume_while_running_is_stale():
    model = aligned()
    command(model, Command.RESUME, 0)
    assert last_event(model) == protocol(0, Cause.STALE_RESUME, 0)
    assert not model.stopped


def test_stop_abandons_restore():
    model = aligned()
    clear_map(model)
    send(model, [config_block(2, 3, 0, 0)] * LANES)
    command(model, Command.RESTORE)
    send(model, dictionary_slot([0] * LANES))
    model.lane_error(2, elastic_overflow=True)
    assert last_event(model) == (Event.LANE_ERROR, 2, 0b10)
    assert model.state == State.IDLE and model.aligning

    realign(model, 0)
    command(model, Command.RESUME, model.last_stop)
    send(model, dictionary_slot([0] * LANES))
    assert last_event(model) == protocol(0, Cause.STATE)


def test_lane_down_event():
    model = aligned()
    model.lane_down(5, locked=True)
    assert last_event(model) == (Event.LANE_DOWN, 5, 0b0100)
    assert model.stopped


# ---------------------------------------------------------------------------
# Restore and readback
# ---------------------------------------------------------------------------

def test_restore_builds_forced_columns(restored):
    model, expected = restored
    assert model.restore_columns() == expected
    assert model.array.shift_order() == expected
    assert last_event(model) == (Event.RESTORE_DONE, 0, 0)
    assert model.state == State.IDLE


def test_readback_signature_and_unrotated_array(restored):
    model, expected = copy_restored(restored)
    signatures = [poly_signature(expected, lane) for lane in range(LANES)]
    for lane in range(LANES):
        write_word(model, lane, 4, 0, signatures[lane] ^ (lane == 5))
    command(model, Command.READBACK)
    assert model.state == State.READBACK
    model.finish()
    assert last_event(model) == (Event.READBACK_DONE, 0, 1 << 5)
    assert model.array.shift_order() == expected
    assert model.readback_signatures == signatures


def test_readback_chain_outputs(restored):
    model, expected = copy_restored(restored)
    command(model, Command.READBACK)
    outputs = [column for tag, column in model.chain_log if tag == "readback"]
    assert len(outputs) == 1026
    assert outputs[0] == expected[-1] and outputs[1] == 0
    assert outputs[2:] == expected


def test_slots_during_readback_rejected(restored):
    model, expected = copy_restored(restored)
    command(model, Command.READBACK)
    send(model, [marker_block(model.last_marker + 1)] * LANES)
    send(model, dictionary_slot([0] * LANES))
    assert last_event(model) == protocol(0, Cause.STATE)
    assert model.state == State.READBACK
    model.lane_down(1)
    for _ in range(READBACK_BUSY_LINES):
        send(model, noops())
    kinds = [event[0] for event in events(model)]
    assert kinds[-3:] == [Event.PROTOCOL, Event.LANE_DOWN, Event.READBACK_DONE]
    assert model.array.shift_order() == expected


def test_commands_during_readback(restored):
    for code in (Command.RESTORE, Command.READBACK):
        model, _ = copy_restored(restored)
        command(model, Command.READBACK)
        command(model, code)
        assert last_event(model) == protocol(0, Cause.STATE, code)
        assert model.state == State.READBACK


def test_restore_during_restore_rejected():
    model = aligned()
    command(model, Command.RESTORE)
    command(model, Command.RESTORE)
    assert last_event(model) == protocol(0, Cause.STATE, Command.RESTORE)
    assert model.state == State.IDLE


def test_readback_needs_known_array():
    model = aligned()
    with pytest.raises(UnknownRead):
        command(model, Command.READBACK)


def test_unwritten_map_is_unknown():
    model = aligned()
    write_word(model, 0, 2, 0, 0)
    command(model, Command.RESTORE)
    with pytest.raises(UnknownRead):
        send(model, dictionary_slot([0] * LANES))


def test_misr_step_is_multiplication_by_x():
    rng = random.Random(12)
    columns = [rng.getrandbits(1024) for _ in range(40)]
    signature = 0
    for column in columns:
        signature = misr_update(signature, column & LANE_MASK)
    assert signature == poly_signature(columns, 0)


# ---------------------------------------------------------------------------
# Status
# ---------------------------------------------------------------------------

def test_report_counters_saturate_and_clear():
    model = aligned()
    model.count_idles(3, deleted=200, inserted=1)
    model.count_idles(3, deleted=100)
    model.count_idles(6, inserted=17)
    command(model, Command.REPORT)
    counters = events(model)[-LANES:]
    assert counters[3] == (Event.COUNTERS, 3, 0xFF01)
    assert counters[6] == (Event.COUNTERS, 6, 0x0011)
    assert [event[1] for event in counters] == list(range(LANES))
    command(model, Command.REPORT)
    assert all(info == 0 for _, _, info in events(model)[-LANES:])


def test_event_numbers_increment_and_wrap():
    model = aligned()
    for _ in range(40):
        command(model, Command.REPORT)
    assert numbers(model) == [number & 0xFF for number in range(1 + 40 * LANES)]


def test_lost_events_reported():
    queue = EventQueue(ready=False)
    queue.last_stop = 0x21
    for index in range(11):
        queue.slot_event(Event.RESUMED, 0, index)
    assert len(queue.pending) == 8 and queue.lost == 3
    queue.transfer()
    queue.drain()
    fields = [event_fields(word) for word in queue.delivered]
    assert [field["number"] for field in fields] == list(range(8)) + [11]
    assert fields[-1]["kind"] == Event.LOST and fields[-1]["info"] == 3 << 8 | 0x21


def test_event_word_layout():
    model = aligned(0x3C)
    assert model.events == [0x00A0003C]
