from .bfly import vbfly
from .tables import low, high

REGISTERS = 8
PAIRS = 4
LANES = 8
FB_WORDS = 2048


def sign_bits(lane):
    """Bits below the sign bit that equal it, 0 to 15."""
    count = 0
    for position in range(14, -1, -1):
        if ((lane >> position) & 1) != ((lane >> 15) & 1):
            break
        count += 1
    return count


def normalize(lanes):
    """Shift count and shifted lanes of VNORM, lanes as signed 16-bit values."""
    shift = min(sign_bits(lane & 0xFFFF) for lane in lanes)
    shifted = []
    for lane in lanes:
        value = (lane << shift) & 0xFFFF
        shifted.append(value - 0x10000 if value & 0x8000 else value)
    return shift, shifted


class VectorFile:
    """Register file v0 to v7, each held as four lane-pair words."""

    def __init__(self):
        self.words = [[0] * PAIRS for _ in range(REGISTERS)]

    def lanes(self, register):
        result = []
        for word in self.words[register]:
            result += [low(word), high(word)]
        return result

    def set_lanes(self, register, lanes):
        for pair in range(PAIRS):
            self.words[register][pair] = ((lanes[2 * pair + 1] & 0xFFFF) << 16) | (lanes[2 * pair] & 0xFFFF)

    def search_target(self, register):
        """Target of VQ_SEARCH: bits 15:8 of each lane as a signed byte."""
        return [lane >> 8 for lane in self.lanes(register)]

    def vr_write(self, a, b):
        self.words[a & 7][(a >> 4) & 3] = b & 0xFFFFFFFF
        return 0

    def vr_read(self, a):
        return self.words[a & 7][(a >> 4) & 3]

    def vload(self, a, b, frame_buffer):
        for pair in range(PAIRS):
            self.words[a & 7][pair] = frame_buffer[(b + pair) % FB_WORDS] & 0xFFFFFFFF
        return 0

    def vstore(self, a, b, frame_buffer):
        for pair in range(PAIRS):
            frame_buffer[(b + pair) % FB_WORDS] = self.words[a & 7][pair]
        return 0

    def vnorm(self, a):
        shift, shifted = normalize(self.lanes((a >> 4) & 7))
        self.set_lanes(a & 7, shifted)
        return shift

    def vbfly(self, a, b):
        """Pair k of every operand is read before pair k of a result is written, as
        the hardware does, so a twiddle register that is also the sum or difference
        register gives the same result."""
        total = a & 7
        difference = (a >> 4) & 7
        twiddle = (a >> 8) & 7
        if total == difference:
            raise ValueError("VBFLY sum and difference registers must differ")
        flags = 0
        for pair in range(PAIRS):
            x, y, pair_flags = vbfly(self.words[total][pair], self.words[difference][pair],
                                     self.words[twiddle][pair], b & 1)
            self.words[total][pair] = x
            self.words[difference][pair] = y
            flags |= pair_flags
        return flags
