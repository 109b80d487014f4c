import math

from .tables import (CM_TWIDDLE_BASE, CM_POST_BASE, coefficient_memory, low,
                     high, pack, q15)
from .bfly import (MODE_BUTTERFLY, MODE_PRE, MODE_POST, LARGE_THRESHOLD,
                   butterfly)

POINTS = 128
STAGES = 7
BUTTERFLIES = 64
WRITE_DISTANCE = 7

FB_FOLD_BASE = 0x000
FB_WORK_BASE = 0x400
FB_OUT_BASE = 0x600

# fold terms at half scale; the pre-twiddle stays within 0.854 of full scale
PRE_SCALE = 0
START_EXPONENT = 1 + PRE_SCALE

# idle issue cycles before the first step of a group (stage 0 is group 1)
GROUP_GAPS = [0, 7, 7, 2, 2, 2, 2, 2, 0]


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def gray(value):
    return value ^ (value >> 1)


def insert_zero(value, position):
    upper = (value >> position) << (position + 1)
    return upper | (value & ((1 << position) - 1))


def parity(value):
    return bin(value).count("1") & 1


def bank(address):
    return (parity(address) << 1) | (address & 1)


def fold_base(block_parity, channel):
    return FB_FOLD_BASE | (block_parity << 8) | (channel << 7)


# pass steps

def pre_step(m):
    """Step m of the pre-twiddle: FFT input n, fold pair p, coefficient-memory
    word, whether its halves are exchanged, and which block gives the real
    part."""
    if m % 2 == 0:
        return m // 2, 127 - m, m, True, "current"
    return 64 + (m - 1) // 2, m - 1, 128 - m, False, "previous"


def fft_step(stage, index):
    order = gray(index) if stage == 0 else index
    top = insert_zero(order, stage)
    bottom = top | (1 << stage)
    twiddle = (order & ((1 << stage) - 1)) << (6 - stage)
    return top, bottom, CM_TWIDDLE_BASE + twiddle


def post_step(k):
    if k == 0:
        return CM_TWIDDLE_BASE, False
    if k <= 64:
        return CM_POST_BASE + k - 1, True
    return CM_POST_BASE + 127 - k, False


def twiddle_operand(word, exchanged):
    if exchanged:
        return (high(word), low(word))
    return (low(word), high(word))


def mdct_channel(fold_current, fold_previous, cm=None, threshold=LARGE_THRESHOLD):
    """MDCT of one channel. fold_current[p] and fold_previous[p] are the fold
    words of pair p of the last complete block and the block before it.
    Returns the 128 output words, the block exponent, the scale of each FFT
    stage and whether any value saturated."""
    if cm is None:
        cm = coefficient_memory()
    work = [(0, 0)] * POINTS
    saturated = False

    # pre-twiddle
    large = False
    for m in range(POINTS):
        n, p, address, exchanged, real_from = pre_step(m)
        if real_from == "current":
            b = (low(fold_current[p]), high(fold_previous[p]))
        else:
            b = (high(fold_previous[p]), low(fold_current[p]))
        w = twiddle_operand(cm[address], exchanged)
        x, _, (is_large, is_saturated) = butterfly((0, 0), b, w, PRE_SCALE, MODE_PRE)
        work[bit_reverse(n, 7)] = x
        large |= _large(x, threshold)
        saturated |= is_saturated

    # fft stages, each scaled unless the stage before stayed small
    exponent = START_EXPONENT
    scales = []
    for stage in range(STAGES):
        scale = 1 if large else 0
        scales.append(scale)
        exponent += scale
        large = False
        for index in range(BUTTERFLIES):
            top, bottom, address = fft_step(stage, index)
            w = twiddle_operand(cm[address], False)
            x, y, (_, is_saturated) = butterfly(work[top], work[bottom], w, scale)
            work[top] = x
            work[bottom] = y
            large |= _large(x, threshold) or _large(y, threshold)
            saturated |= is_saturated

    # post-twiddle, conjugate output
    out = []
    for k in range(POINTS):
        address, exchanged = post_step(k)
        w = twiddle_operand(cm[address], exchanged)
        x, _, (_, is_saturated) = butterfly((0, 0), work[k], w, 0, MODE_POST)
        out.append(pack(x[0], x[1]))
        saturated |= is_saturated
    return out, exponent, scales, saturated


def _large(value, threshold):
    return abs(value[0]) >= threshold or abs(value[1]) >= threshold


def coefficients(words, exponent):
    """Output words to X[0..255] in full-scale units."""
    result = [0.0] * 256
    for k, word in enumerate(words):
        result[2 * k] = low(word) * 2.0 ** exponent / 32768.0
        result[255 - 2 * k] = high(word) * 2.0 ** exponent / 32768.0
    return result


# fold areas

def fold_area(fold_words):
    """Frame-buffer image of one fold area: pair p at offset p XOR 1."""
    area = [0] * POINTS
    for p, word in enumerate(fold_words):
        area[p ^ 1] = word
    return area


def fold_words_from_pcm(block, channel, window=None):
    """Fold words of one block of 256 stereo PCM words, through the stream
    input's arithmetic."""
    from . import fold
    return fold.fold_words(block, channel, window)


# directed cases

def fold_words_for_fft_input(work):
    """Fold words of two blocks whose pre-twiddle output is work[address]
    (complex, full scale 1.0) in the work area."""
    current = [0] * POINTS
    previous = [0] * POINTS
    for n in range(POINTS):
        angle = math.pi * (4 * n + 1) / 1024.0
        value = 2.0 ** PRE_SCALE * work[bit_reverse(n, 7)] * complex(math.cos(angle), math.sin(angle))
        re = q15(value.real)
        im = q15(value.imag)
        if n < 64:
            p = 127 - 2 * n
            current[p] = pack(re, 0) | (current[p] & 0xFFFF0000)
            previous[p] = pack(0, im) | (previous[p] & 0xFFFF)
        else:
            p = 2 * n - 128
            previous[p] = pack(0, re) | (previous[p] & 0xFFFF)
            current[p] = pack(im, 0) | (current[p] & 0xFFFF0000)
    return current, previous


def growth_case():
    """Stage 1 adds 0.49+0.49j to an equal twiddled operand with every input
    component below 0.5, and two such sums meet in stage 2 under exp(-j pi/4).
    A free-top-bit rule lets stage 1 run unscaled and stage 2 overflows."""
    quarter = 0.245
    work = [0j] * POINTS
    for base in (0, 4):
        work[base + 0] = quarter * (1 + 1j)
        work[base + 1] = -quarter * (1 + 1j)
        work[base + 2] = quarter * (-1 + 1j)
        work[base + 3] = -quarter * (-1 + 1j)
    return fold_words_for_fft_input(work)


def last_butterfly_case(stage=3, amplitude=0.3):
    """After stage - 1 only the two words of the last butterfly of the given
    stage are nonzero, so the stage's only large output comes from that
    butterfly. The FFT input is found by undoing the earlier stages."""
    work = [0j] * POINTS
    work[127 - (1 << stage)] = amplitude
    work[127] = amplitude
    for earlier in reversed(range(stage)):
        span = 1 << earlier
        for index in range(BUTTERFLIES):
            top = insert_zero(index, earlier)
            bottom = top | span
            twiddle = (index & (span - 1)) << (6 - earlier)
            w = complex(math.cos(2 * math.pi * twiddle / 128), -math.sin(2 * math.pi * twiddle / 128))
            x = work[top]
            y = work[bottom]
            work[top] = (x + y) / 2
            work[bottom] = (x - y) / (2 * w)
    return fold_words_for_fft_input(work)


# access schedule

def schedule(block_parity=0, channel=0, gaps=None):
    """Issue cycle of every step, counted from the first read, and the
    frame-buffer accesses it makes: reads at issue, writes WRITE_DISTANCE
    later. Accesses are (cycle, kind, address, group), where group 0 is the
    pre-twiddle, 1 to 7 the FFT stages and 8 the post-twiddle."""
    if gaps is None:
        gaps = GROUP_GAPS
    groups = [("pre", None, POINTS)]
    groups += [("fft", stage, BUTTERFLIES) for stage in range(STAGES)]
    groups += [("post", None, POINTS)]
    current = fold_base(block_parity, channel)
    previous = fold_base(block_parity ^ 1, channel)
    cycle = 0
    steps = []
    accesses = []
    for group, (kind, stage, count) in enumerate(groups):
        cycle += gaps[group]
        for index in range(count):
            steps.append((cycle, kind, stage, index))
            write = cycle + WRITE_DISTANCE
            if kind == "pre":
                n, p, _, _, _ = pre_step(index)
                accesses.append((cycle, "read", current + (p ^ 1), group))
                accesses.append((cycle, "read", previous + (p ^ 1), group))
                accesses.append((write, "write", FB_WORK_BASE + bit_reverse(n, 7), group))
            elif kind == "fft":
                top, bottom, _ = fft_step(stage, index)
                for address in (top, bottom):
                    accesses.append((cycle, "read", FB_WORK_BASE + address, group))
                    accesses.append((write, "write", FB_WORK_BASE + address, group))
            else:
                accesses.append((cycle, "read", FB_WORK_BASE + index, group))
                accesses.append((write, "write", FB_OUT_BASE + (channel << 7) + index, group))
            cycle += 1
    return steps, accesses


def schedule_faults(accesses):
    """Two accesses to one bank in a cycle, and work-area reads that find a
    word other than the one the group before wrote."""
    faults = []
    by_cycle = {}
    for cycle, kind, address, group in accesses:
        by_cycle.setdefault(cycle, []).append((kind, address, group))
    for cycle, items in sorted(by_cycle.items()):
        banks = [bank(address) for _, address, _ in items]
        if len(set(banks)) != len(banks):
            faults.append(("bank", cycle, items))
    version = {}
    for cycle, kind, address, group in sorted(accesses):
        if not FB_WORK_BASE <= address < FB_WORK_BASE + POINTS:
            continue
        if kind == "write":
            version[address] = group
        elif version.get(address) != group - 1:
            faults.append(("data", cycle, address, group, version.get(address)))
    return faults
