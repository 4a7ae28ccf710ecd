# ============================================================================
# test_lane.py   Partition classification, counts and hunting
# ============================================================================

from model.lane import Entry, Kind, LanePartition, deskew_word, releasable_count
from model.linecode import (
    config_block,
    data_block,
    dictionary_block,
    idle_block,
    make_block,
    marker_block,
    noop_block,
)


def written(blocks, hunting=False):
    partition = LanePartition(0)
    partition.release()
    partition.hunting = hunting
    for block in blocks:
        partition.write(block)
    return partition


def kinds(partition):
    return [entry.kind for entry in partition.entries]


def test_idles_never_enter():
    partition = written([idle_block(), noop_block(), idle_block(), idle_block()])
    assert kinds(partition) == [Kind.CONTROL]


def test_literal_halves_alternate_across_idles():
    blocks = [
        data_block(1), data_block(2), data_block(3), noop_block(),
        data_block(4), idle_block(), data_block(5), marker_block(1), data_block(6),
    ]
    assert kinds(written(blocks)) == [
        Kind.LIT_FIRST, Kind.LIT_SECOND, Kind.LIT_FIRST, Kind.CONTROL,
        Kind.LIT_FIRST, Kind.LIT_SECOND, Kind.MARKER, Kind.LIT_FIRST,
    ]


def test_control_blocks_keep_their_payload():
    partition = written([dictionary_block(9), config_block(2, 1, 5, 0x1234)])
    assert [entry.payload & 0xFF for entry in partition.entries] == [0x55, 0x66]


def test_bad_header_dropped():
    partition = written([make_block(0b00, 0x1234), make_block(0b11, 0x55), data_block(7)])
    assert kinds(partition) == [Kind.LIT_FIRST]
    assert partition.dropped_bad_headers == 2


def test_releasable_count_holds_unpaired_first_half():
    first = Entry(Kind.LIT_FIRST, 0)
    second = Entry(Kind.LIT_SECOND, 0)
    control = Entry(Kind.CONTROL, 0x33)
    assert releasable_count([]) == 0
    assert releasable_count([first]) == 0
    assert releasable_count([first, second]) == 2
    assert releasable_count([first, second, first]) == 2
    assert releasable_count([control, first]) == 1
    assert releasable_count([first, control]) == 2


def test_hunting_writes_from_first_marker():
    partition = written([data_block(1), noop_block(), marker_block(4), data_block(2)], hunting=True)
    assert kinds(partition) == [Kind.MARKER, Kind.LIT_FIRST]
    assert partition.head_is_marker()


def test_reset_leaves_partition_flushed():
    partition = LanePartition(0)
    for block in (noop_block(), marker_block(9), data_block(1), marker_block(10)):
        partition.write(block)
    assert partition.flushed and kinds(partition) == []
    assert partition.passed_marker == 10


def test_align_flushes_and_hunts_again():
    partition = written([noop_block(), data_block(1)])
    partition.align()
    assert partition.releasable() == 0
    for block in (data_block(2), marker_block(5), noop_block()):
        partition.write(block)
    assert kinds(partition) == [] and partition.passed_marker == 5

    partition.release()
    for block in (data_block(3), noop_block(), marker_block(6), noop_block()):
        partition.write(block)
    assert kinds(partition) == [Kind.MARKER, Kind.CONTROL]
    assert partition.passed_marker == 6


def test_deskew_word_layout():
    assert deskew_word(Entry(Kind.MARKER, 0x54B)) == 3 << 64 | 0x54B
    assert deskew_word(Entry(Kind.LIT_SECOND, (1 << 64) - 1)) == (1 << 64) | (1 << 64) - 1
