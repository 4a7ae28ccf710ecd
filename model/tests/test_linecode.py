# ============================================================================
# test_linecode.py   Scrambler, PHY words and block lock
# ============================================================================

import random

from model.linecode import (
    BLOCK_BITS,
    HEADER_CONTROL,
    HEADER_DATA,
    LOCK_BAD_LIMIT,
    LOCK_GOOD_HEADERS,
    Descrambler,
    LaneReceiver,
    LaneTransmitter,
    Scrambler,
    config_block,
    config_fields,
    data_block,
    dictionary_block,
    idle_block,
    make_block,
    marker_block,
    phy_words,
    split_block,
)


# ---------------------------------------------------------------------------
# Bit-serial form of the scrambler equations
# ---------------------------------------------------------------------------

def serial_scramble(history, data_bits):
    line = list(history)
    for bit in data_bits:
        line.append(bit ^ line[-39] ^ line[-58])
    return line[len(history):]


def serial_descramble(history, line_bits):
    line = list(history) + list(line_bits)
    offset = len(history)
    return [line[offset + n] ^ line[offset + n - 39] ^ line[offset + n - 58] for n in range(len(line_bits))]


def to_bits(value, count):
    return [value >> index & 1 for index in range(count)]


def from_bits(bits):
    return sum(bit << index for index, bit in enumerate(bits))


def test_scrambler_matches_serial_equation():
    rng = random.Random(1)
    seed = rng.getrandbits(58)
    scrambler = Scrambler(seed)
    history = to_bits(seed, 58)
    for _ in range(50):
        data = rng.getrandbits(64)
        expected = serial_scramble(history, to_bits(data, 64))
        assert scrambler.scramble(data) == from_bits(expected)
        history = (history + expected)[-58:]


def test_descrambler_matches_serial_equation():
    rng = random.Random(2)
    seed = rng.getrandbits(58)
    descrambler = Descrambler(seed)
    history = to_bits(seed, 58)
    for _ in range(50):
        line_bits = rng.getrandbits(64)
        expected = serial_descramble(history, to_bits(line_bits, 64))
        assert descrambler.descramble(line_bits) == from_bits(expected)
        history = (history + to_bits(line_bits, 64))[-58:]


def test_descrambler_synchronizes_itself():
    rng = random.Random(3)
    scrambler = Scrambler(rng.getrandbits(58))
    descrambler = Descrambler(rng.getrandbits(58))
    data = [rng.getrandbits(64) for _ in range(4)]
    received = [descrambler.descramble(scrambler.scramble(word)) for word in data]
    assert received[0] >> 58 == data[0] >> 58
    assert received[1:] == data[1:]


# ---------------------------------------------------------------------------
# Block fields
# ---------------------------------------------------------------------------

def test_header_bit_order():
    assert data_block(0) & 1 == 1 and data_block(0) >> 1 & 1 == 0
    assert idle_block() & 1 == 0 and idle_block() >> 1 & 1 == 1
    assert split_block(data_block(0x1234))[0] == HEADER_DATA
    assert split_block(marker_block(7))[0] == HEADER_CONTROL


def test_control_block_fields():
    header, payload = split_block(config_block(3, 7, 0xABC, 0xDEADBEEF))
    assert payload & 0xFF == 0x66
    assert config_fields(payload) == {"space": 3, "chunk": 7, "address": 0xABC, "data": 0xDEADBEEF}
    assert split_block(marker_block(0x5A))[1] == 0x5A4B
    assert split_block(dictionary_block(0xC3))[1] == 0xC355
    assert split_block(idle_block())[1] & 0xFF == 0x1E


def test_phy_words_carry_blocks_at_slip():
    rng = random.Random(4)
    blocks = [make_block(rng.choice((1, 2)), rng.getrandbits(64)) for _ in range(20)]
    for slip in (0, 1, 37, 65):
        words = phy_words(blocks, slip, fill=rng.getrandbits(66))
        stream = sum(word << (BLOCK_BITS * index) for index, word in enumerate(words))
        for index, block in enumerate(blocks[:-1]):
            assert stream >> (slip + BLOCK_BITS * index) & ((1 << BLOCK_BITS) - 1) == block


# ---------------------------------------------------------------------------
# Block lock
# ---------------------------------------------------------------------------

def line_stream(rng, count, preamble=400):
    blocks = [idle_block()] * preamble + [data_block(rng.getrandbits(64)) for _ in range(count)]
    transmitter = LaneTransmitter()
    return blocks, [transmitter.encode(block) for block in blocks]


def test_lock_and_descramble_at_every_slip():
    rng = random.Random(5)
    for slip in range(BLOCK_BITS):
        blocks, line = line_stream(rng, 40)
        receiver = LaneReceiver()
        received = receiver.receive(phy_words(line + [idle_block()] * 2, slip, fill=rng.getrandbits(66)))
        assert receiver.lock.locked
        assert received[-41:-1] == blocks[-40:], f"slip {slip}"


def locked_run(line, corrupt=()):
    """Push the line stream at slip 0 and return (receiver, per-push lock states, selected blocks)."""
    line = list(line)
    for index in corrupt:
        line[index] = line[index] & ~0b11 | 0b11
    receiver = LaneReceiver()
    states = []
    for word in phy_words(line, 0):
        receiver.push(word)
        states.append(receiver.lock.locked)
    return receiver, states


def lock_point(rng):
    _, line = line_stream(rng, 600, preamble=0)
    _, states = locked_run(line)
    push = states.index(True)

    # At slip 0 the selected block of push p is word p-1 once aligned.
    return line, push - 1


def test_lock_needs_64_good_headers():
    rng = random.Random(6)
    line, locked_at = lock_point(rng)
    _, states = locked_run(line, corrupt=[locked_at])
    assert not states[locked_at + 1]
    assert states.index(True) >= locked_at + LOCK_GOOD_HEADERS


def test_lock_survives_15_bad_headers_in_a_window():
    rng = random.Random(7)
    line, locked_at = lock_point(rng)
    window = range(locked_at + 1, locked_at + 1 + 64)
    bad = sorted(rng.sample(list(window), LOCK_BAD_LIMIT - 1))
    receiver, states = locked_run(line, corrupt=bad)
    assert all(states[locked_at + 1:])
    assert receiver.lock_losses == 0


def test_lock_lost_at_16th_bad_header_in_a_window():
    rng = random.Random(8)
    line, locked_at = lock_point(rng)
    window = range(locked_at + 1, locked_at + 1 + 64)
    bad = sorted(rng.sample(list(window), LOCK_BAD_LIMIT))
    receiver, states = locked_run(line, corrupt=bad)
    assert all(states[locked_at + 1:bad[-1] + 1])
    assert not states[bad[-1] + 1]
    assert receiver.lock_losses >= 1


def test_bad_headers_in_two_windows_keep_lock():
    rng = random.Random(9)
    line, locked_at = lock_point(rng)
    first = range(locked_at + 1 + 48, locked_at + 1 + 64)
    second = range(locked_at + 1 + 64, locked_at + 1 + 64 + 15)
    receiver, states = locked_run(line, corrupt=list(first)[1:] + list(second))
    assert receiver.lock_losses == 0
