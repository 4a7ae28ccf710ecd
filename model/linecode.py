# ============================================================================
# linecode.py   64b/66b blocks, scrambler and block lock
# ============================================================================

# ---------------------------------------------------------------------------
# Block format
# ---------------------------------------------------------------------------

BLOCK_BITS   = 66
PAYLOAD_BITS = 64
BLOCK_MASK   = (1 << BLOCK_BITS) - 1
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1

# blk[1:0] as an integer, so data is bit 0 set and bit 1 clear
HEADER_DATA    = 0b01
HEADER_CONTROL = 0b10

TYPE_IDLE       = 0x1E
TYPE_MARKER     = 0x4B
TYPE_DICTIONARY = 0x55
TYPE_CONFIG     = 0x66
TYPE_NOOP       = 0x33


def make_block(header, payload):
    return (payload & PAYLOAD_MASK) << 2 | header


def split_block(block):
    return block & 0b11, block >> 2 & PAYLOAD_MASK


def header_is_valid(header):
    return header in (HEADER_DATA, HEADER_CONTROL)


def control_type(payload):
    return payload & 0xFF


def data_block(bits):
    return make_block(HEADER_DATA, bits)


def idle_block():
    return make_block(HEADER_CONTROL, TYPE_IDLE)


def noop_block():
    return make_block(HEADER_CONTROL, TYPE_NOOP)


def marker_block(sequence):
    return make_block(HEADER_CONTROL, (sequence & 0xFF) << 8 | TYPE_MARKER)


def dictionary_block(index):
    return make_block(HEADER_CONTROL, (index & 0xFF) << 8 | TYPE_DICTIONARY)


def config_block(space, chunk, address, data):
    payload = (data & 0xFFFFFFFF) << 32
    payload |= (address & 0xFFF) << 16
    payload |= (chunk & 0xF) << 12
    payload |= (space & 0xF) << 8
    payload |= TYPE_CONFIG
    return make_block(HEADER_CONTROL, payload)


def config_fields(payload):
    return {
        "space":   payload >> 8 & 0xF,
        "chunk":   payload >> 12 & 0xF,
        "address": payload >> 16 & 0xFFF,
        "data":    payload >> 32 & 0xFFFFFFFF,
    }


# ---------------------------------------------------------------------------
# Scrambler x^58 + x^39 + 1
# ---------------------------------------------------------------------------

SCRAMBLER_BITS = 58
SCRAMBLER_MASK = (1 << SCRAMBLER_BITS) - 1

# The transmitter's start state is free because the receiver synchronizes
# itself after 58 payload bits. All ones avoids a long run of zeros.
SCRAMBLER_SEED = SCRAMBLER_MASK

# The receiver's history starts at zero. Its first 58 payload bits come out
# wrong, which block lock hides because 64 blocks pass before lock.
DESCRAMBLER_SEED = 0

LOW_BITS  = 39
HIGH_BITS = PAYLOAD_BITS - LOW_BITS
LOW_MASK  = (1 << LOW_BITS) - 1
HIGH_MASK = (1 << HIGH_BITS) - 1


class Scrambler:
    """State bit k holds s[n-58+k], so bit 57 is the newest line bit."""

    def __init__(self, state=SCRAMBLER_SEED):
        self.state = state & SCRAMBLER_MASK

    def scramble(self, data):
        # Bits 0..38 depend on history only, bits 39..63 also on bits 0..24.
        stream = self.state
        low = (data ^ (stream >> 19) ^ stream) & LOW_MASK
        stream |= low << SCRAMBLER_BITS
        high = ((data >> LOW_BITS) ^ (stream >> 58) ^ (stream >> 39)) & HIGH_MASK
        stream |= high << (SCRAMBLER_BITS + LOW_BITS)
        self.state = stream >> PAYLOAD_BITS & SCRAMBLER_MASK
        return low | high << LOW_BITS


class Descrambler:
    def __init__(self, state=DESCRAMBLER_SEED):
        self.state = state & SCRAMBLER_MASK

    def descramble(self, line_bits):
        stream = self.state | (line_bits & PAYLOAD_MASK) << SCRAMBLER_BITS
        data = (line_bits ^ (stream >> 19) ^ stream) & PAYLOAD_MASK
        self.state = stream >> PAYLOAD_BITS
        return data


# ---------------------------------------------------------------------------
# Serial line and PHY words
# ---------------------------------------------------------------------------

class LaneTransmitter:
    def __init__(self, seed=SCRAMBLER_SEED):
        self.scrambler = Scrambler(seed)

    def encode(self, block):
        header, payload = split_block(block)
        return make_block(header, self.scrambler.scramble(payload))


def phy_words(line_blocks, slip, fill=0):
    """Pack line blocks into 66-bit PHY words, the first block starting at bit `slip`.

    Bit 0 of each word is first on the line. The `slip` bits ahead of the
    first block carry `fill`, and a partial last word is not emitted.
    """
    buffer = fill & ((1 << slip) - 1)
    count = slip
    words = []
    for block in line_blocks:
        buffer |= (block & BLOCK_MASK) << count
        count += BLOCK_BITS
        while count >= BLOCK_BITS:
            words.append(buffer & BLOCK_MASK)
            buffer >>= BLOCK_BITS
            count -= BLOCK_BITS
    return words


# ---------------------------------------------------------------------------
# Block lock
# ---------------------------------------------------------------------------

LOCK_GOOD_HEADERS = 64
LOCK_WINDOW       = 64
LOCK_BAD_LIMIT    = 16


class BlockLock:
    """132-bit window over two PHY words and a 66-way select.

    Windows of 64 headers are counted back to back, as in 10GBASE-R. Losing
    lock also slips one position, as in 10GBASE-R.
    """

    def __init__(self):
        self.previous = 0
        self.offset = 0
        self.locked = False
        self.header_count = 0
        self.bad_count = 0
        self.slips = 0

    def _slip(self):
        self.offset = (self.offset + 1) % BLOCK_BITS
        self.slips += 1

    def _restart_window(self):
        self.header_count = 0
        self.bad_count = 0

    def push(self, word):
        """Return (block, deliver) for one PHY word."""
        window = self.previous | (word & BLOCK_MASK) << BLOCK_BITS
        self.previous = word & BLOCK_MASK
        block = window >> self.offset & BLOCK_MASK
        good = header_is_valid(block & 0b11)
        deliver = self.locked

        self.header_count += 1
        if not good:
            self.bad_count += 1

        # hunting
        if not self.locked:
            if not good:
                self._slip()
                self._restart_window()
            elif self.header_count == LOCK_GOOD_HEADERS:
                self.locked = True
                self._restart_window()
            return block, deliver

        # locked
        if self.bad_count == LOCK_BAD_LIMIT:
            self.locked = False
            self._slip()
            self._restart_window()
        elif self.header_count == LOCK_WINDOW:
            self._restart_window()
        return block, deliver


class LaneReceiver:
    """Block lock and descrambler of one lane.

    The descrambler advances on every selected block, locked or not, so its
    history is correct by the time lock is declared. Blocks are delivered
    only from the one after lock is declared, bad headers included.
    """

    def __init__(self):
        self.lock = BlockLock()
        self.descrambler = Descrambler()
        self.lock_losses = 0

    def push(self, word):
        was_locked = self.lock.locked
        block, deliver = self.lock.push(word)
        header, line_bits = split_block(block)
        payload = self.descrambler.descramble(line_bits)
        if was_locked and not self.lock.locked:
            self.lock_losses += 1
        if deliver:
            return make_block(header, payload)
        return None

    def receive(self, words):
        blocks = []
        for word in words:
            block = self.push(word)
            if block is not None:
                blocks.append(block)
        return blocks
