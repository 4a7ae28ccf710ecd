# ============================================================================
# test_events.py   Status event words of every kind and cause
# ============================================================================

import copy

import pytest

from model.gen_case import command_slot
from model.lane import Entry, Kind
from model.linecode import config_block, data_block, dictionary_block, make_block, marker_block, noop_block
from model.sre_model import LANES, Command, Event, SreModel, State, down_stop, error_stop
from model.tests.test_top import (
    MARKER_GAP,
    SLOT_STOP_WINDOW,
    command,
    noops,
    poly_signature,
    realign,
    restored_model,
    send,
    with_blocks,
    write_word,
)

# Expected words are written out in hex as SRE Interface, section 5.1 lays
# them out: number 31:24, kind 23:20, lane 19:16, info 15:0.
ALIGNED_0 = 0x00A00000


def aligned(sequence=0, ready=True):
    model = SreModel(status_ready=ready)
    realign(model, sequence)
    return model


def stopped_and_aligned():
    # stop 1 by a mixed slot, then ALIGNED 2 on marker 9
    model = aligned()
    send(model, with_blocks(lane2=dictionary_block(1)))
    realign(model, 9)
    assert model.stopped
    return model


def bad_type(type_byte):
    return make_block(0b10, type_byte)


def stage_blocks(model, slot):
    # store one slot in the deskew buffers without popping it
    for lane, block in enumerate(slot):
        model.write_block(lane, block)


@pytest.fixture(scope="module")
def restored():
    return restored_model()


# ---------------------------------------------------------------------------
# Kinds without a cause
# ---------------------------------------------------------------------------

def test_aligned_word():
    model = aligned(0x5A)
    assert model.events == [0x00A0005A]


def test_restore_done_word(restored):
    model, _ = restored
    assert model.events == [ALIGNED_0, 0x01100000]


def test_readback_done_word(restored):
    model, expected = copy.deepcopy(restored)
    for lane in range(LANES):
        write_word(model, lane, 4, 0, poly_signature(expected, lane) ^ (lane in (0, 5)))
    command(model, Command.READBACK)
    model.finish()
    assert model.events[-1] == 0x02200021


def test_lane_down_word():
    model = aligned()
    model.lane_down(5, locked=True, elastic_overflow=True)
    assert model.events == [ALIGNED_0, 0x01350006]
    assert model.stopped and model.last_stop == 1


def test_lane_error_words():
    model = aligned()
    model.lane_error(3, elastic_overflow=True)
    realign(model, 4)
    model.lane_error(6, deskew_overflow=True)
    realign(model, 7)
    model.lane_error(0, elastic_overflow=True, deskew_overflow=True)
    assert model.events == [ALIGNED_0, 0x01430002, 0x02A00004, 0x03460001, 0x04A00007, 0x05400003]


def test_counters_words():
    model = aligned()
    model.count_idles(0, deleted=3)
    model.count_idles(4, deleted=300, inserted=2)
    model.count_idles(7, inserted=0x81)
    command(model, Command.REPORT)
    assert model.events == [ALIGNED_0, 0x01700300, 0x02710000, 0x03720000, 0x04730000,
                            0x0574FF02, 0x06750000, 0x07760000, 0x08770081]


def test_resumed_word():
    model = stopped_and_aligned()
    command(model, Command.RESUME, 1)
    assert model.events == [ALIGNED_0, 0x01600204, 0x02A00009, 0x03800001]
    assert not model.stopped


def test_lost_word():
    model = aligned(ready=False)
    for _ in range(7):
        command(model, Command.RESUME, 0x33)
    send(model, with_blocks(lane2=dictionary_block(1)))
    assert len(model.status.pending) == 8 and model.status.lost == 1
    assert model.stopped and model.last_stop == 8

    model.status.transfer()
    model.status.drain()
    stale = [0x01600933 + (number << 24) for number in range(7)]
    assert model.events == [ALIGNED_0] + stale + [0x09900108]


def test_lost_word_before_any_stop():
    queue = SreModel(status_ready=False).status
    for index in range(9):
        queue.slot_event(Event.RESUMED, 0, index)
    queue.transfer()
    assert queue.pending[-1] == 0x09900100


# ---------------------------------------------------------------------------
# ALIGN_ERROR causes
# ---------------------------------------------------------------------------

def test_align_error_partial_marker():
    model = aligned(1)
    slot = [marker_block(2)] * LANES
    slot[4] = noop_block()
    slot[6] = dictionary_block(0)
    send(model, slot)
    assert model.events == [0x00A00001, 0x015001AF]
    assert model.stopped


def test_align_error_marker_numbers_differ():
    model = aligned(1)
    slot = [marker_block(2)] * LANES
    slot[2] = marker_block(3)
    slot[6] = marker_block(1)
    send(model, slot)
    assert model.events == [0x00A00001, 0x01500244]


def test_align_error_numbers_differ_from_lane_zero():
    model = aligned(1)
    slot = [marker_block(3)] * LANES
    slot[0] = marker_block(2)
    send(model, slot)
    assert model.events[-1] == 0x015002FE


def test_align_error_numbers_differ_at_first_marker():
    model = SreModel()
    send(model, [marker_block(2)] * LANES)
    slot = [marker_block(3)] * LANES
    slot[5] = marker_block(4)
    send(model, slot)
    assert model.events == [0x00500220]


def test_align_error_out_of_sequence():
    model = aligned(5)
    send(model, [marker_block(7)] * LANES)
    assert model.events == [0x00A00005, 0x01500307]


def test_align_error_out_of_sequence_wraps():
    model = aligned(0xFF)
    send(model, [marker_block(0x00)] * LANES)
    send(model, [marker_block(0x02)] * LANES)
    assert model.events == [0x00A000FF, 0x01500302]


def test_align_error_dropped_slot():
    model = aligned()
    stage_blocks(model, noops())
    model.pop_slot(absent=(2, 5))
    assert model.events == [ALIGNED_0, 0x015004DB]
    assert model.stopped


# ---------------------------------------------------------------------------
# PROTOCOL causes
# ---------------------------------------------------------------------------

def test_protocol_control_type():
    model = aligned()
    send(model, with_blocks(lane5=bad_type(0x77), lane6=bad_type(0x99), lane2=dictionary_block(3)))
    assert model.events == [ALIGNED_0, 0x01650177]
    assert model.stopped


def test_protocol_mixed_slot():
    model = aligned()
    send(model, with_blocks(lane2=dictionary_block(1), lane6=dictionary_block(2)))
    assert model.events == [ALIGNED_0, 0x01600244]


def test_protocol_mixed_slot_mask_against_lane_zero():
    model = aligned()
    send(model, with_blocks(lane0=dictionary_block(1)))
    assert model.events == [ALIGNED_0, 0x016002FE]


def test_protocol_lone_half():
    model = aligned()
    command(model, Command.RESTORE)
    send(model, [data_block(1)] * LANES)
    send(model, noops())
    assert model.events == [ALIGNED_0, 0x01600300]
    assert model.state == State.IDLE


def test_protocol_lone_half_before_marker():
    model = aligned()
    command(model, Command.RESTORE)
    send(model, [data_block(1)] * LANES)
    send(model, [marker_block(1)] * LANES)
    assert model.events == [ALIGNED_0, 0x01600300]


@pytest.mark.parametrize(
    "lanes, word",
    [
        ({"lane3": config_block(1, 1, 0, 5)}, 0x01630411),
        ({"lane7": config_block(0, 0, 0, Command.REPORT)}, 0x01670400),
        ({"lane0": config_block(9, 2, 0, 1)}, 0x01600492),
        ({"lane4": config_block(15, 0, 0, 1), "lane6": config_block(1, 0, 0, 1)}, 0x016404F0),
    ],
)
def test_protocol_space(lanes, word):
    model = aligned()
    send(model, with_blocks(**lanes))
    assert model.events == [ALIGNED_0, word]


@pytest.mark.parametrize(
    "lane, block, word",
    [
        ("lane0", config_block(0, 0, 1, 1), 0x01600500),
        ("lane0", config_block(1, 1, 128, 1), 0x01600511),
        ("lane2", config_block(2, 3, 256, 1), 0x01620523),
        ("lane2", config_block(3, 7, 64, 1), 0x01620537),
        ("lane2", config_block(4, 1, 1, 1), 0x01620541),
    ],
)
def test_protocol_address(lane, block, word):
    model = aligned()
    send(model, with_blocks(**{lane: block}))
    assert model.events == [ALIGNED_0, word]


def test_protocol_chunk():
    model = aligned()
    send(model, with_blocks(lane7=config_block(3, 9, 0, 1), lane1=config_block(2, 3, 0, 1)))
    assert model.events == [ALIGNED_0, 0x01670639]
    assert model.dictionary[1][0] is None


@pytest.mark.parametrize("code", [0, 5, 11, 15])
def test_protocol_command(code):
    model = aligned()
    command(model, code)
    assert model.events == [ALIGNED_0, 0x01600700 | code]


def test_protocol_state_column_outside_restore():
    model = aligned()
    send(model, [dictionary_block(0)] * LANES)
    assert model.events == [ALIGNED_0, 0x01600800]


def test_protocol_state_restore_during_restore():
    model = aligned()
    command(model, Command.RESTORE)
    command(model, Command.RESTORE)
    assert model.events == [ALIGNED_0, 0x01600801]


def test_protocol_state_during_readback(restored):
    model, _ = copy.deepcopy(restored)
    command(model, Command.READBACK)
    command(model, Command.READBACK)
    realign(model, 0x40)
    command(model, Command.RESUME, 2)
    send(model, [data_block(1)] * LANES)
    send(model, [data_block(2)] * LANES)
    assert model.events[2:] == [0x02600802, 0x03A00040, 0x04800002, 0x05600800]
    assert model.state == State.READBACK


def test_protocol_stale_resume_while_running():
    model = aligned()
    command(model, Command.RESUME, 0x5C)
    assert model.events == [ALIGNED_0, 0x0160095C]
    assert not model.stopped


def test_protocol_stale_resume_wrong_number():
    model = stopped_and_aligned()
    command(model, Command.RESUME, 2)
    assert model.events[-1] == 0x03600902
    assert model.stopped
    command(model, Command.RESUME, 1)
    assert model.events[-1] == 0x04800001


def test_protocol_stale_resume_with_lane_stop_waiting():
    # The queue is full, so LANE_DOWN waits without a number and a RESUME
    # that quotes the latest stored stop is stale.
    model = aligned(ready=False)
    command(model, Command.REPORT)
    send(model, with_blocks(lane2=dictionary_block(1)))
    realign(model, 9)
    model.lane_down(3)
    realign(model, 20)
    assert model.last_stop == 8 and model.status.stop_pending
    command(model, Command.RESUME, 8)
    assert model.stopped and model.status.lost == 4

    for _ in range(3):
        model.status.transfer()
    assert model.last_stop == 13 and not model.status.stop_pending
    model.status.ready = True
    model.status.drain()
    counters = [(lane + 1) << 24 | 0x700000 | lane << 16 for lane in range(7)]
    assert model.events == [ALIGNED_0] + counters + [0x0C900408, 0x0D330000, 0x0E770000]

    command(model, Command.RESUME, 13)
    assert model.events[-1] == 0x0F80000D
    assert not model.stopped


# ---------------------------------------------------------------------------
# One event per slot, first failing check
# ---------------------------------------------------------------------------

# The check numbers in the test names are those of the slot check order in
# SRE Interface, section 5.2.

def first_halves_sent():
    # a restore whose slot of first halves waits in the deskew buffers
    model = aligned()
    command(model, Command.RESTORE)
    send(model, [data_block(1)] * LANES)
    return model


def with_halves(**lanes):
    slot = [data_block(2)] * LANES
    for name, block in lanes.items():
        slot[int(name[4:])] = block
    return slot


@pytest.mark.parametrize(
    "slot",
    [
        with_halves(lane1=marker_block(1), lane2=marker_block(1)),
        [marker_block(5)] * LANES,
        with_halves(lane4=bad_type(0x5D)),
        [dictionary_block(0)] * LANES,
        with_blocks(lane2=config_block(9, 0, 0, 1)),
        with_halves(lane5=dictionary_block(1)),
    ],
    ids=["partial_marker", "marker_sequence", "control_type", "dictionary_slot", "space", "mixed_slot"],
)
def test_check_1_lone_half_first(slot):
    model = first_halves_sent()
    send(model, slot)
    assert model.events == [ALIGNED_0, 0x01600300]
    assert model.stopped and model.state == State.IDLE


def test_check_1_lone_half_before_dropped_slot():
    model = first_halves_sent()
    stage_blocks(model, [data_block(2)] * LANES)
    model.pop_slot()
    model.pop_slot(absent=(3,))
    assert model.events == [ALIGNED_0, 0x01600300]


def test_check_1_not_made_while_stopped():
    # The first halves are taken in the cycle in which lane 6 goes down
    model = first_halves_sent()
    model.pop_slot(lane_stops=[down_stop(6)])
    realign(model, 9)
    assert model.events == [ALIGNED_0, 0x01360000, 0x02A00009]


@pytest.mark.parametrize(
    "slot, absent, word",
    [
        ([marker_block(2)] * LANES, (3,), 0x015004F7),
        ([marker_block(2)] * 6 + [noop_block()] * 2, (7,), 0x0150047F),
        (with_blocks(lane6=bad_type(0x12)), (0,), 0x015004FE),
    ],
    ids=["all_markers", "partial_marker", "control_type"],
)
def test_check_2_dropped_slot_first(slot, absent, word):
    model = aligned(1)
    stage_blocks(model, slot)
    model.pop_slot(absent=absent)
    assert model.events == [0x00A00001, word]
    assert model.stopped


def test_check_3_partial_marker_before_control_type():
    model = aligned(1)
    slot = [marker_block(2)] * LANES
    slot[1] = bad_type(0x12)
    send(model, slot)
    assert model.events == [0x00A00001, 0x015001FD]


def test_check_6_control_type_before_mixed_slot():
    model = aligned()
    send(model, with_blocks(lane1=dictionary_block(1), lane4=bad_type(0xE1), lane6=bad_type(0x99)))
    assert model.events == [ALIGNED_0, 0x016401E1]


def test_check_7_state_before_lone_half_for_first_half_outside_restore():
    model = aligned()
    send(model, [data_block(1)] * LANES)
    send(model, noops())
    assert model.events == [ALIGNED_0, 0x01600800]


def test_check_8_second_halves_without_first():
    model = aligned()
    model.process_slot([Entry(Kind.LIT_SECOND, 0)] * LANES)
    assert model.events == [ALIGNED_0, 0x01600300]


def test_check_8_judges_whole_slots():
    model = aligned()
    model.process_slot([Entry(Kind.LIT_SECOND, 0)] * (LANES - 1) + [Entry(Kind.CONTROL, 0x33)])
    assert model.events == [ALIGNED_0, 0x01600280]


@pytest.mark.parametrize(
    "lanes, word",
    [
        ({"lane2": config_block(2, 3, 300, 1), "lane5": config_block(1, 1, 0, 1)}, 0x01620523),
        ({"lane1": config_block(3, 8, 0, 1), "lane6": config_block(3, 7, 64, 1)}, 0x01610638),
        ({"lane3": config_block(2, 9, 256, 1), "lane4": config_block(7, 0, 0, 1)}, 0x01630529),
        ({"lane1": config_block(0, 5, 3, 1), "lane2": config_block(3, 7, 64, 1)}, 0x01610405),
        ({"lane6": config_block(15, 0, 0, 1), "lane7": config_block(3, 9, 0, 1)}, 0x016604F0),
    ],
    ids=["lane2_address_lane5_space", "lane1_chunk_lane6_address", "address_and_chunk_on_one_lane",
         "all_three_on_one_lane", "lane6_space_lane7_chunk"],
)
def test_check_9_lowest_lane_with_its_own_cause(lanes, word):
    model = aligned()
    send(model, with_blocks(**lanes))
    assert model.events == [ALIGNED_0, word]
    assert model.stopped


def test_check_9_chunk_before_command():
    model = aligned()
    send(model, with_blocks(lane0=config_block(0, 0, 0, 9), lane3=config_block(4, 2, 0, 1)))
    assert model.events == [ALIGNED_0, 0x01630642]


def test_check_9_address_before_stale_resume():
    model = aligned()
    send(model, with_blocks(lane0=config_block(0, 0, 0, Command.RESUME | 7 << 8), lane4=config_block(2, 3, 256, 1)))
    assert model.events == [ALIGNED_0, 0x01640523]
    assert model.stopped


def test_checks_9_and_10_judge_control_slots_only():
    # Configuration and command checks apply to a slot of configuration and
    # no-op blocks, so in a slot that also holds a dictionary block only the
    # mix is reported.
    model = aligned()
    send(model, with_blocks(lane0=config_block(0, 0, 0, 9), lane3=config_block(7, 0, 0, 1),
                            lane5=dictionary_block(1)))
    assert model.events == [ALIGNED_0, 0x01600220]


def test_stopped_checks_only_markers_presence_and_resume():
    model = stopped_and_aligned()
    send(model, with_blocks(lane3=bad_type(0x44)))
    send(model, with_blocks(lane3=dictionary_block(1)))
    send(model, [dictionary_block(0)] * LANES)
    send(model, with_blocks(lane0=config_block(0, 0, 0, 9), lane2=config_block(7, 0, 0, 1)))
    command(model, Command.RESTORE)
    assert model.events == [ALIGNED_0, 0x01600204, 0x02A00009]

    stage_blocks(model, noops())
    model.pop_slot(absent=(7,))
    assert model.events[-1] == 0x0350047F


def test_resume_with_faults_on_other_lanes_while_stopped():
    model = stopped_and_aligned()
    send(model, with_blocks(lane0=config_block(0, 0, 0, Command.RESUME | 1 << 8), lane4=config_block(2, 3, 256, 1)))
    assert model.events[-1] == 0x03800001
    assert model.dictionary[4][0] is None


def test_resume_outside_a_control_slot_is_dropped_while_stopped():
    model = stopped_and_aligned()
    send(model, with_blocks(lane0=config_block(0, 0, 0, Command.RESUME | 1 << 8), lane4=dictionary_block(1)))
    assert model.events == [ALIGNED_0, 0x01600204, 0x02A00009]
    assert model.stopped


# ---------------------------------------------------------------------------
# Lane stops in the cycle of a slot
# ---------------------------------------------------------------------------

# A RESUME judged in the cycle in which a lane stop is raised is taken. The
# engine stays stopped, and the lane's stop event follows RESUMED.
@pytest.mark.parametrize(
    "stop, words",
    [
        (down_stop(3, locked=True), [0x03800001, 0x04330004]),
        (error_stop(6, elastic_overflow=True), [0x03800001, 0x04460002]),
        (error_stop(1, deskew_overflow=True), [0x03800001, 0x04410001]),
    ],
    ids=["lane_down", "lane_error_elastic", "lane_error_deskew"],
)
def test_resume_with_lane_stop_in_same_cycle_is_taken(stop, words):
    model = stopped_and_aligned()
    stage_blocks(model, command_slot(Command.RESUME, 1))
    model.pop_slot(lane_stops=[stop])
    assert model.events == [ALIGNED_0, 0x01600204, 0x02A00009] + words
    assert model.stopped and model.aligning and model.last_stop == 4

    realign(model, 30)
    write_word(model, 4, 2, 0, 0x5A)
    command(model, Command.RESUME, 1)
    assert model.events[-2:] == [0x05A0001E, 0x06600901]
    assert model.stopped and model.dictionary[4][0] is None

    command(model, Command.RESUME, 4)
    assert model.events[-1] == 0x07800004
    assert not model.stopped


def test_resume_without_lane_stop_is_taken():
    model = stopped_and_aligned()
    stage_blocks(model, command_slot(Command.RESUME, 1))
    model.pop_slot()
    assert model.events == [ALIGNED_0, 0x01600204, 0x02A00009, 0x03800001]
    assert not model.stopped


def test_resume_while_running_with_lane_stop_in_same_cycle():
    model = aligned()
    stage_blocks(model, command_slot(Command.RESUME, 0))
    model.pop_slot(lane_stops=[error_stop(2, elastic_overflow=True)])
    assert model.events == [ALIGNED_0, 0x01600900, 0x02420002]
    assert model.stopped and model.last_stop == 2


def test_aligning_slot_with_lane_stop_in_same_cycle_raises_no_aligned():
    model = aligned()
    model.lane_error(2, elastic_overflow=True)
    for _ in range(SLOT_STOP_WINDOW):
        send(model, noops())
    send(model, [marker_block(8)] * LANES)
    for _ in range(MARKER_GAP - 1):
        send(model, noops())
    stage_blocks(model, [marker_block(9)] * LANES)
    model.pop_slot(lane_stops=[down_stop(4)])
    assert model.events == [ALIGNED_0, 0x01420002, 0x02340000]
    assert model.aligning and model.flushing


def test_slot_stop_and_lane_stop_in_one_cycle_keep_slot_window():
    # With the lane stop's shorter window alone, marker 0x21 would end the flush
    model = aligned(0x20)
    stage_blocks(model, with_blocks(lane2=dictionary_block(1)))
    model.pop_slot(lane_stops=[error_stop(5, deskew_overflow=True)])
    for _ in range(SLOT_STOP_WINDOW - 1):
        send(model, noops())
    send(model, [marker_block(0x21)] * LANES)
    assert model.events == [0x00A00020, 0x01600204, 0x02450001]
    assert model.flushing


# ---------------------------------------------------------------------------
# Queue
# ---------------------------------------------------------------------------

def test_waiting_events_keep_their_order():
    queue = SreModel(status_ready=False).status
    for index in range(8):
        queue.slot_event(Event.RESUMED, 0, index)
    queue.counter_report([(lane, lane) for lane in range(2)])
    queue.readback_done(0x81)
    queue.lane_event(Event.LANE_ERROR, 6, 0b01)
    queue.lane_event(Event.LANE_ERROR, 2, 0b10)
    queue.lane_event(Event.LANE_DOWN, 4, 0b0100)
    queue.lane_event(Event.LANE_DOWN, 1, 0b0000)
    queue.slot_event(Event.ALIGNED, 0, 3)
    assert queue.last_stop == 0

    for _ in range(8):
        queue.transfer()
    queue.drain()
    assert queue.delivered[8:] == [0x09900100, 0x0A310000, 0x0B340004, 0x0C420002, 0x0D460001,
                                   0x0E200081, 0x0F700000, 0x10710001]
    assert queue.last_stop == 0x0D


def test_recurring_lane_events_are_stored_once():
    queue = SreModel(status_ready=False).status
    for index in range(8):
        queue.slot_event(Event.RESUMED, 0, index)
    queue.lane_event(Event.LANE_DOWN, 2, 0b0100)
    queue.lane_event(Event.LANE_DOWN, 2, 0b0010)
    queue.lane_event(Event.LANE_ERROR, 5, 0b01)
    queue.lane_event(Event.LANE_ERROR, 5, 0b10)
    queue.drain()
    queue.settle()
    queue.drain()
    assert queue.delivered[8:] == [0x08320002, 0x09450003]


def test_lost_count_saturates_and_restarts():
    queue = SreModel(status_ready=False).status
    for index in range(8 + 300):
        queue.slot_event(Event.PROTOCOL, 0, 0x0200, stop=index == 299)
    assert queue.lost == 255 and queue.number == (8 + 300) & 0xFF
    queue.transfer()
    assert queue.pending[-1] == (8 + 300) % 256 << 24 | 0x90FF00 | 299 % 256
    assert queue.lost == 0

    queue.slot_event(Event.RESUMED, 0, 1)
    queue.transfer()
    queue.drain()
    assert queue.delivered[-1] == (8 + 302) % 256 << 24 | 0x900100 | 299 % 256


def test_numbers_wrap():
    model = aligned()
    for _ in range(40):
        command(model, Command.REPORT)
    assert [word >> 24 for word in model.events] == [number & 0xFF for number in range(1 + 40 * LANES)]
