# ============================================================================
# test_skew.py   Lane skew figure of ALIGNED by release
# ============================================================================

import pytest

from model.gen_case import build_case
from model.linecode import dictionary_block, marker_block
from model.sre_model import (
    LANES,
    Cause,
    Event,
    SreModel,
    aligned_skew_range,
    down_stop,
    event_fields,
    event_matches,
    link_skew,
    skew_field,
    skew_figure,
    skew_range,
)
from model.tests.test_top import MARKER_GAP, SLOT_STOP_WINDOW, noops, realign, send, with_blocks

# Allowed figure for a link skew S, as the specification's table in
# section 7.6 gives it. The model's own range function is checked against it.
SPEC_RANGES = {
    0:  (0, 2),
    24: (22, 26),
    25: (23, 27),
    33: (0, 35),
}

SKEW_BITS = 0x3F00


def skewed(skew, base=5):
    # smallest offset on lanes 0 and 4, largest on lanes 1 and 6
    return [base, base + skew, base + skew // 2, base + skew // 4,
            base, base + skew // 3, base + skew, base + skew // 5]


def aligned_model(skew, sequence=0x5A, release="1.2", ready=True):
    model = SreModel(status_ready=ready, release=release, block_offsets=skewed(skew))
    realign(model, sequence)
    return model


def with_figure(word, figure):
    return word & ~SKEW_BITS | (figure & 0x3F) << 8


def assert_aligned(word, number, sequence, skew):
    fields = event_fields(word)
    low, high = SPEC_RANGES[skew]
    assert (fields["number"], fields["kind"], fields["lane"]) == (number, Event.ALIGNED, 0)
    assert fields["info"] & 0xFF == sequence
    assert fields["info"] >> 14 == 0
    assert low <= skew_field(word) <= high, f"figure {skew_field(word)} outside {low} to {high} for S = {skew}"


# ---------------------------------------------------------------------------
# Range and nominal figure
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("skew", sorted(SPEC_RANGES))
def test_offsets_give_link_skew(skew):
    assert link_skew(skewed(skew)) == skew
    assert link_skew(skewed(skew, base=-3)) == skew


@pytest.mark.parametrize("skew", sorted(SPEC_RANGES))
def test_range_matches_specification(skew):
    assert skew_range(skew) == SPEC_RANGES[skew]


def test_range_edges_of_the_defined_band():
    assert skew_range(1) == (0, 3)
    assert skew_range(2) == (0, 4)
    assert skew_range(3) == (1, 5)
    assert skew_range(26) == (0, 35)
    assert skew_range(63) == (0, 35)


@pytest.mark.parametrize("skew, figure", [(0, 0), (24, 24), (25, 25), (33, 33), (35, 35), (40, 35), (70, 35)])
def test_nominal_figure_keeps_the_range(skew, figure):
    assert skew_figure(skew) == figure
    assert skew_range(figure) == skew_range(skew)


# ---------------------------------------------------------------------------
# ALIGNED of release 1.2
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("skew", sorted(SPEC_RANGES))
def test_aligned_figure_in_range(skew):
    model = aligned_model(skew)
    assert len(model.events) == 1
    assert_aligned(model.events[0], 0, 0x5A, skew)
    assert aligned_skew_range(model.events[0], "1.2") == SPEC_RANGES[skew]
    assert model.aligned_skew == skew


@pytest.mark.parametrize("skew", sorted(SPEC_RANGES))
def test_observed_figure_checked_at_range_edges(skew):
    expected = aligned_model(skew).events[0]
    low, high = SPEC_RANGES[skew]
    assert event_matches(expected, with_figure(expected, low), "1.2")
    assert event_matches(expected, with_figure(expected, high), "1.2")
    if low > 0:
        assert not event_matches(expected, with_figure(expected, low - 1), "1.2")
    assert not event_matches(expected, with_figure(expected, high + 1), "1.2")

    # bits 15:14 and the rest of the word are compared exactly
    assert not event_matches(expected, with_figure(expected, low) | 0x4000, "1.2")
    assert not event_matches(expected, with_figure(expected, low) ^ 0x01, "1.2")
    assert not event_matches(expected, with_figure(expected, low) ^ 0x01000000, "1.2")


def test_other_kinds_compared_exactly():
    model = aligned_model(24)
    send(model, with_blocks(lane2=dictionary_block(1)))
    protocol = model.events[1]
    assert event_fields(protocol)["info"] >> 8 == Cause.MIXED_SLOT
    assert event_matches(protocol, protocol, "1.2")
    assert not event_matches(protocol, protocol ^ 0x0100, "1.2")


def test_figure_independent_of_following_blocks():
    quiet = aligned_model(24)
    busy = aligned_model(24)
    send(busy, with_blocks(lane2=dictionary_block(1)))
    assert busy.events[0] == quiet.events[0]


# ---------------------------------------------------------------------------
# Realignment
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("ready", [True, False])
def test_realignment_after_stop_reports_its_own_skew(ready):
    model = aligned_model(0, sequence=0, ready=ready)
    send(model, with_blocks(lane2=dictionary_block(1)))
    model.set_block_offsets(skewed(24))
    realign(model, 9)

    # a held queue keeps each figure with its own event
    words = list(model.events if ready else model.status.pending)
    assert len(words) == 3
    assert_aligned(words[0], 0, 0, 0)
    assert event_fields(words[1])["kind"] == Event.PROTOCOL
    assert_aligned(words[2], 2, 9, 24)
    assert model.aligned_skew == 24


def test_realignment_after_lane_reset_reports_its_own_skew():
    model = aligned_model(33, sequence=0)
    model.lane_down(3)
    model.set_block_offsets(skewed(25))
    realign(model, 0x40)

    words = model.events
    assert [event_fields(word)["kind"] for word in words] == [Event.ALIGNED, Event.LANE_DOWN, Event.ALIGNED]
    assert_aligned(words[0], 0, 0, 33)
    assert_aligned(words[2], 2, 0x40, 25)


def test_aligning_slot_dropped_by_a_stop_raises_no_figure():
    # lane 3 goes down in the cycle that pops the aligning marker slot
    model = SreModel(release="1.2", block_offsets=skewed(24))
    for _ in range(SLOT_STOP_WINDOW):
        send(model, noops())
    send(model, [marker_block(0x10)] * LANES)
    for _ in range(MARKER_GAP - 1):
        send(model, noops())
    for lane in range(LANES):
        model.write_block(lane, marker_block(0x11))
    model.pop_slot(lane_stops=[down_stop(3)])
    assert [event_fields(word)["kind"] for word in model.events] == [Event.LANE_DOWN]

    model.set_block_offsets(skewed(25))
    realign(model, 0x20)
    assert_aligned(model.events[-1], 1, 0x20, 25)


# ---------------------------------------------------------------------------
# Releases 1.0 and 1.1
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("release", [None, "1.0", "1.1"])
def test_earlier_releases_leave_bits_15_to_8_zero(release):
    options = {} if release is None else {"release": release}
    model = SreModel(block_offsets=skewed(24), **options)
    realign(model, 0x5A)
    word = model.events[0]
    assert word == 0x00A0005A
    assert aligned_skew_range(word, model.release) == (0, 0)
    assert not event_matches(word, with_figure(word, 24), model.release)


def test_default_release_is_1_1():
    assert SreModel().release == "1.1"


def test_bad_settings_rejected():
    with pytest.raises(ValueError):
        SreModel(release="1.3")
    with pytest.raises(ValueError):
        SreModel(release="1.2", block_offsets=[0] * (LANES - 1))


# ---------------------------------------------------------------------------
# Case data
# ---------------------------------------------------------------------------

def test_release_1_2_case_differs_only_in_the_figure():
    default = build_case()
    newer = build_case(release="1.2", block_offsets=skewed(24))
    assert newer.lines == default.lines and newer.array == default.array
    assert newer.events[1:] == default.events[1:]
    assert_aligned(newer.events[0], 0, 1, 24)
    assert event_matches(newer.events[0], with_figure(default.events[0], 22), "1.2")
    assert skew_field(default.events[0]) == 0
