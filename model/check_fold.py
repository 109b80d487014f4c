#!/usr/bin/env python3
import math
import sys

import numpy as np

from acxmodel import fold, tables

# window quantization (at most 0.85 LSB, at the entry limited to 32767) on two
# products of a full-scale sample, plus the final rounding, in half-scale LSB
TERM_TOLERANCE = 2 * 32768 * 0.85 / 65536 + 0.5

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def pack(left, right):
    return ((right & 0xFFFF) << 16) | (left & 0xFFFF)


def exact_window():
    return [math.sin(math.pi * (n + 0.5) / 512) for n in range(512)]


def float_terms(block, channel):
    w = exact_window()
    current = []
    following = []
    for p in range(128):
        q = 255 - p
        xp = fold.sample(block[p], channel)
        xq = fold.sample(block[q], channel)
        current.append((-xp * w[q] - xq * w[p]) / 2)
        following.append((xp * w[p] - xq * w[q]) / 2)
    return current, following


def float_mdct(previous, current, channel):
    """Direct MDCT of blocks t-1 and t with the sine window."""
    z = np.array([fold.sample(word, channel) for word in previous + current], dtype=float)
    n = np.arange(512)
    k = np.arange(256)
    w = np.sin(np.pi * (n + 0.5) / 512)
    basis = np.cos(np.pi / 256 * (n[:, None] + 0.5 + 128) * (k[None, :] + 0.5))
    return (z * w) @ basis


def folded_mdct(previous, current, channel):
    """DCT-IV of the fold terms at full scale: v[127 - p] is the current term
    of block t and v[128 + p] the next-frame term of block t-1."""
    v = np.zeros(256)
    now = fold.fold_words(current, channel)
    before = fold.fold_words(previous, channel)
    for p in range(128):
        v[127 - p] = 2 * tables.low(now[p])
        v[128 + p] = 2 * tables.high(before[p])
    m = np.arange(256)
    basis = np.cos(np.pi / 256 * (m[:, None] + 0.5) * (m[None, :] + 0.5))
    return v @ basis


def cases():
    rng = np.random.default_rng(7)
    blocks = {}
    blocks["dc_min"] = [pack(-32768, -32768)] * 256
    blocks["dc_max"] = [pack(32767, 32767)] * 256
    blocks["halves"] = [pack(-32768, 32767)] * 128 + [pack(32767, -32768)] * 128
    blocks["alternate"] = [pack(-32768 if s % 2 else 32767, 32767 if s % 2 else -32768) for s in range(256)]
    blocks["impulse"] = [pack(32767 if s == 127 else 0, -32768 if s == 128 else 0) for s in range(256)]
    blocks["sine"] = [pack(tables.q15(math.sin(2 * math.pi * 3 * s / 256)),
                           tables.q15(math.cos(2 * math.pi * 5 * s / 256))) for s in range(256)]
    for seed in range(4):
        values = rng.integers(-32768, 32768, size=(256, 2))
        blocks["random%d" % seed] = [pack(int(a), int(b)) for a, b in values]
    return blocks


# window words hold w[i] and w[255 - i]
w = tables.window()
check(fold.window_from_words(tables.window_words()) == w, "window words do not unpack to the window")
check(max(w) == 32767 and min(w) > 0, "window outside (0, 32767]")
exact = exact_window()
check(all(abs(w[n] - 32768 * exact[n]) <= 0.85 for n in range(256)), "window quantization above 0.85 LSB")

# terms against floating point
blocks = cases()
for name, block in blocks.items():
    for channel in (0, 1):
        words = fold.fold_words(block, channel)
        current, following = float_terms(block, channel)
        error = 0.0
        for p in range(128):
            error = max(error, abs(tables.low(words[p]) - current[p]))
            error = max(error, abs(tables.high(words[p]) - following[p]))
        check(error <= TERM_TOLERANCE, "%s channel %d: term error %.3f LSB" % (name, channel, error))

# full-scale dc reaches 0.707 of full scale at half scale and must not clip
for channel in (0, 1):
    words = fold.fold_words(blocks["dc_min"], channel)
    peak = max(max(abs(tables.low(word)), abs(tables.high(word))) for word in words)
    check(peak <= 23171, "dc_min channel %d: peak %d" % (channel, peak))
    check(peak >= 23160, "dc_min channel %d: peak %d, expected about 23170" % (channel, peak))

# frame MDCT through the fold
names = list(blocks)
for previous_name, current_name in zip(names, names[1:] + names[:1]):
    for channel in (0, 1):
        direct = float_mdct(blocks[previous_name], blocks[current_name], channel)
        folded = folded_mdct(blocks[previous_name], blocks[current_name], channel)
        error = np.max(np.abs(direct - folded))
        check(error <= 256 * 2 * TERM_TOLERANCE,
              "MDCT of %s, %s channel %d: error %.1f" % (previous_name, current_name, channel, error))

# saturation with a window word of -32768, which only a wrong table holds
check(fold.fold_next(-32768, 32767, -32768, -32768) == 32767, "positive saturation")
check(fold.fold_next(-32768, -32768, -32768, 32767) == 32767, "positive saturation, second form")
check(fold.fold_current(-32768, -32768, -32768, -32768) == -32768, "negative limit")
check(fold.fold_current(0, 0, 0, 0) == 0, "zero")
check(fold.to_half(-32769) == -1 and fold.to_half(-32768) == 0 and fold.to_half(32767) == 0
      and fold.to_half(32768) == 1, "rounding half up")

# addresses
writes = fold.fold_writes(blocks["random0"], 1)
check(writes[0][0] == 0x100 + (127 ^ 1) and writes[1][0] == 0x180 + (127 ^ 1), "first fold writes")
check(sorted(address for address, _ in writes) == list(range(0x100, 0x200)), "odd fold areas not covered")
writes = fold.fold_writes(blocks["random0"], 0)
check(sorted(address for address, _ in writes) == list(range(0x000, 0x100)), "even fold areas not covered")

for message in failures:
    print("FAIL", message)
print("check_fold: %d failures" % len(failures))
sys.exit(1 if failures else 0)
