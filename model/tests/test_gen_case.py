# ============================================================================
# test_gen_case.py   Case files against the generator and line code
# ============================================================================

import random

import pytest

from model.gen_case import (
    CASE_FOLDER,
    CASE_NAME,
    MARKER_INTERVAL,
    build_case,
    case_paths,
    read_blocks,
    read_words,
    write_case,
)
from model.lane import Kind, LanePartition
from model.linecode import (
    HEADER_CONTROL,
    TYPE_DICTIONARY,
    LaneReceiver,
    LaneTransmitter,
    TYPE_MARKER,
    TYPE_NOOP,
    idle_block,
    phy_words,
    split_block,
)
from model.sre_model import LANES, Event, SreModel, event_fields

@pytest.fixture(scope="module")
def case():
    return build_case()


@pytest.fixture(scope="module")
def committed():
    return case_paths(CASE_FOLDER, CASE_NAME)


def control_of(block):
    header, payload = split_block(block)
    return payload & 0xFF if header == HEADER_CONTROL else None


def outcome(model):
    return list(model.events), model.array.shift_order()


def test_committed_files_match_generator(case, committed, tmp_path):
    written = write_case(case, str(tmp_path))
    for key, path in committed.items():
        with open(path, "rb") as handle, open(written[key], "rb") as fresh:
            assert handle.read() == fresh.read(), f"{path} differs from the generator"


def test_file_shapes(committed):
    with open(committed["blocks"]) as handle:
        blocks = handle.read().splitlines()
    with open(committed["array"]) as handle:
        array = handle.read().splitlines()
    with open(committed["events"]) as handle:
        events = handle.read().splitlines()
    assert all(len(line) == 8 * 17 for line in blocks)
    assert len(array) == 1024 and all(len(line) == 256 for line in array)
    assert len(events) == 3 and all(len(line) == 8 for line in events)
    for line in blocks + array + events:
        int(line, 16)


def test_files_replay_through_model(committed):
    model = SreModel()
    model.run(read_blocks(committed["blocks"]))
    events, array = outcome(model)
    assert events == read_words(committed["events"])
    assert array == read_words(committed["array"])


def test_scenario_contents(case):
    kinds = []
    for partition_lane in range(LANES):
        partition = LanePartition(partition_lane)
        partition.release()
        for line in case.lines:
            partition.write(line[partition_lane])
        kinds.append([entry.kind for entry in partition.entries])
    assert all(lane_kinds == kinds[0] for lane_kinds in kinds)

    markers = [index for index, kind in enumerate(kinds[0]) if kind == Kind.MARKER]
    assert markers[0] == 0
    assert all(later - earlier <= MARKER_INTERVAL for earlier, later in zip(markers, markers[1:]))
    assert len(kinds[0]) - markers[-1] <= MARKER_INTERVAL

    literal_columns = kinds[0].count(Kind.LIT_SECOND)
    dictionary_columns = sum(1 for line in case.lines if control_of(line[0]) == TYPE_DICTIONARY)
    assert literal_columns + dictionary_columns == 1024
    assert literal_columns > 100 and dictionary_columns > 100


def test_alignment_preamble(case):
    markers = [index for index, line in enumerate(case.lines) if control_of(line[0]) == TYPE_MARKER]
    assert markers[0] == 0 and markers[1] >= 128
    for line in case.lines[:markers[1] + 1]:
        assert all(control_of(block) == control_of(line[0]) for block in line)
    assert all(control_of(line[0]) == TYPE_NOOP for line in case.lines[1:markers[1]])

    aligned = event_fields(case.events[0])
    assert aligned["kind"] == Event.ALIGNED and aligned["info"] == 1


def feed_lanes(model, lane_blocks):
    for index in range(max(len(blocks) for blocks in lane_blocks)):
        for lane, blocks in enumerate(lane_blocks):
            if index < len(blocks):
                model.write_block(lane, blocks[index])
        model.service()
    model.finish()


def test_skew_and_idles_leave_outcome(case):
    rng = random.Random(21)
    lane_blocks = []
    for lane in range(LANES):
        blocks = [idle_block()] * (3 * lane)
        for line in case.lines:
            blocks += [idle_block()] * (rng.random() < 0.05)
            blocks.append(line[lane])
        lane_blocks.append(blocks)
    model = SreModel()
    feed_lanes(model, lane_blocks)
    assert outcome(model) == (case.events, case.array)


def test_case_through_line_code(case):
    lane_blocks = []
    for lane in range(LANES):
        transmitter = LaneTransmitter()
        sent = [idle_block()] * 400 + [line[lane] for line in case.lines] + [idle_block()] * 2
        line_blocks = [transmitter.encode(block) for block in sent]
        receiver = LaneReceiver()
        received = receiver.receive(phy_words(line_blocks, 8 * lane + 5, fill=0x2AAAA))
        assert receiver.lock.locked and receiver.lock_losses == 0
        lane_blocks.append(received)
    model = SreModel()
    feed_lanes(model, lane_blocks)
    assert outcome(model) == (case.events, case.array)


def test_marker_sequence_counts_from_zero(case):
    sequences = [line[0] >> 10 & 0xFF for line in case.lines if control_of(line[0]) == TYPE_MARKER]
    assert sequences == list(range(len(sequences)))
