from .tables import high, low, window as window_table

BLOCK = 256
PAIRS = 128

FB_FOLD_BASE = 0x000
FB_RAW_BASE = 0x200

# rounding constant of the shift to half scale
ROUND = 1 << 15


def saturate(value):
    return max(-32768, min(32767, value))


def to_half(total):
    """Round half up at bit 16 and saturate, as the stream input's adder does."""
    return saturate((total + ROUND) >> 16)


def fold_current(xp, xq, wp, wq):
    """Term of the frame in which the block is current: -x[p] w[q] - x[q] w[p]."""
    return to_half(-xp * wq - xq * wp)


def fold_next(xp, xq, wp, wq):
    """Term of the next frame: x[p] w[p] - x[q] w[q]."""
    return to_half(xp * wp - xq * wq)


def window_from_words(words):
    """w[0..255] from the 128 window words of the coefficient memory."""
    w = [0] * BLOCK
    for i, word in enumerate(words):
        w[i] = low(word)
        w[BLOCK - 1 - i] = high(word)
    return w


def sample(word, channel):
    return high(word) if channel else low(word)


def fold_words(block, channel, window=None):
    """Fold words of one channel indexed by pair p. block holds 256 stereo PCM
    words, window the 256 signed values w[0..255]."""
    if window is None:
        window = window_table()
    words = []
    for p in range(PAIRS):
        q = BLOCK - 1 - p
        xp = sample(block[p], channel)
        xq = sample(block[q], channel)
        current = fold_current(xp, xq, window[p], window[q])
        following = fold_next(xp, xq, window[p], window[q])
        words.append(((following & 0xFFFF) << 16) | (current & 0xFFFF))
    return words


def fold_base(block_parity, channel):
    return FB_FOLD_BASE | (block_parity << 8) | (channel << 7)


def fold_address(block_parity, channel, p):
    return fold_base(block_parity, channel) + (p ^ 1)


def fold_writes(block, block_parity, window=None):
    """Frame-buffer writes of the block's second half in the order the stream
    input issues them: pair 127 first, left channel before right."""
    left = fold_words(block, 0, window)
    right = fold_words(block, 1, window)
    writes = []
    for p in reversed(range(PAIRS)):
        writes.append((fold_address(block_parity, 0, p), left[p]))
        writes.append((fold_address(block_parity, 1, p), right[p]))
    return writes


def raw_writes(block):
    """Raw staging writes of the block's first half."""
    return [(FB_RAW_BASE + s, block[s] & 0xFFFFFFFF) for s in range(PAIRS)]
