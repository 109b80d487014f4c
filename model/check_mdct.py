#!/usr/bin/env python3
import math
import sys

import numpy as np

from acxmodel import mdct, tables
from acxmodel.bfly import LARGE_THRESHOLD
from acxmodel.tables import low, high, pack, q15

# error bounds in output steps (2^exponent / 32768 of full scale)
MAX_ERROR_STEPS = 32.0
MAX_RMS_STEPS = 8.0
MIN_FULL_SCALE_SNR_DB = 60.0

failures = []


def float_fold(block, window):
    """Fold words of one channel's block at half scale, rounded once."""
    words = []
    for p in range(128):
        q = 255 - p
        xp = block[p] / 32768.0
        xq = block[q] / 32768.0
        wp = window[p] / 32768.0
        wq = window[q] / 32768.0
        current = q15((-xp * wq - xq * wp) / 2.0)
        following = q15((xp * wp - xq * wq) / 2.0)
        words.append(pack(current, following))
    return words


def float_mdct(previous, current):
    z = np.concatenate([np.asarray(previous, float), np.asarray(current, float)]) / 32768.0
    n = np.arange(512)
    w = np.sin(np.pi * (n + 0.5) / 512.0)
    k = np.arange(256)
    basis = np.cos(np.pi / 256.0 * np.outer(k + 0.5, n + 0.5 + 128.0))
    return basis @ (w * z)


def float_dct_iv(fold_current, fold_previous):
    """DCT-IV of the fold terms themselves, for cases built without PCM."""
    u = np.zeros(256)
    for p in range(128):
        u[127 - p] = 2.0 * low(fold_current[p]) / 32768.0
        u[128 + p] = 2.0 * high(fold_previous[p]) / 32768.0
    n = np.arange(256)
    k = np.arange(256)
    return np.cos(np.pi / 256.0 * np.outer(k + 0.5, n + 0.5)) @ u


def compare(name, fold_current, fold_previous, reference, expect_scales=None, full_scale=True):
    words, exponent, scales, saturated = mdct.mdct_channel(fold_current, fold_previous)
    fixed = np.array(mdct.coefficients(words, exponent))
    step = 2.0 ** exponent / 32768.0
    error = np.abs(fixed - reference)
    worst = float(np.max(error)) / step
    rms = float(np.sqrt(np.mean(error ** 2))) / step
    power = float(np.sum(reference ** 2))
    noise = float(np.sum((fixed - reference) ** 2))
    snr = 10.0 * math.log10(power / noise) if noise > 0 else float("inf")
    ok = worst <= MAX_ERROR_STEPS and rms <= MAX_RMS_STEPS and not saturated
    if full_scale and snr < MIN_FULL_SCALE_SNR_DB:
        ok = False
    if expect_scales is not None and scales[:len(expect_scales)] != expect_scales:
        ok = False
    print(f"{'ok  ' if ok else 'FAIL'} {name:34s} exponent {exponent} scales "
          f"{''.join(map(str, scales))} worst {worst:5.2f} rms {rms:5.2f} steps snr {snr:5.1f} dB"
          f"{' saturated' if saturated else ''}")
    if not ok:
        failures.append(name)
    return words, exponent, scales


def pcm_case(name, previous, current, full_scale=True):
    window = tables.window()
    fold_current = float_fold(current, window)
    fold_previous = float_fold(previous, window)
    compare(name, fold_current, fold_previous, float_mdct(previous, current), full_scale=full_scale)


def main():
    # full scale dc and low-frequency sine
    pcm_case("dc -32768", [-32768] * 256, [-32768] * 256)
    pcm_case("dc +32767", [32767] * 256, [32767] * 256)
    for cycles in (1.0, 2.5, 7.0):
        sine = [round(32767 * math.sin(2 * math.pi * cycles * n / 512 + 0.3)) for n in range(512)]
        pcm_case(f"sine {cycles} cycles per frame", sine[:256], sine[256:])
    pair = [0] * 256
    pair[127] = -32768
    pair[128] = -32768
    pcm_case("pair 127, 128 at -32768", pair, pair)
    rng = np.random.default_rng(7)
    for seed in range(3):
        noise = rng.integers(-32768, 32768, 512).tolist()
        pcm_case(f"full-scale noise {seed}", noise[:256], noise[256:])
    quiet = [round(300 * math.sin(2 * math.pi * 5.3 * n / 512)) for n in range(512)]
    pcm_case("sine at 300", quiet[:256], quiet[256:], full_scale=False)
    alternating = [(-32768 if n % 2 else 32767) for n in range(512)]
    pcm_case("full-scale nyquist", alternating[:256], alternating[256:])

    # through the stream input's fold arithmetic, both channels
    sine = [round(32767 * math.sin(2 * math.pi * 2.5 * n / 512 + 0.3)) for n in range(512)]
    dc = [-32768] * 512
    stereo = [pack(left, right) for left, right in zip(sine, dc)]
    for channel, samples in ((0, sine), (1, dc)):
        fold_current = mdct.fold_words_from_pcm(stereo[256:], channel)
        fold_previous = mdct.fold_words_from_pcm(stereo[:256], channel)
        compare(f"stream-input fold, channel {channel}", fold_current, fold_previous,
                float_mdct(samples[:256], samples[256:]))

    # growth of 1 + sqrt(2) in one radix-2 stage
    current, previous = mdct.growth_case()
    reference = float_dct_iv(current, previous)
    compare("growth case", current, previous, reference, expect_scales=[0, 1])
    _, _, _, saturated = mdct.mdct_channel(current, previous, threshold=16384)
    print(f"{'ok  ' if saturated else 'FAIL'} growth case, free-top-bit rule saturates")
    if not saturated:
        failures.append("growth case under the free-top-bit rule")

    # the only large value of stage 3 comes from its last butterfly
    current, previous = mdct.last_butterfly_case(3)
    compare("last butterfly of stage 3", current, previous, float_dct_iv(current, previous),
            expect_scales=[0, 0, 0, 0, 1])

    # frame-buffer access schedule
    faults = 0
    for block_parity in (0, 1):
        for channel in (0, 1):
            _, accesses = mdct.schedule(block_parity, channel)
            faults += len(mdct.schedule_faults(accesses))
    steps, _ = mdct.schedule()
    print(f"{'ok  ' if faults == 0 else 'FAIL'} schedule: {faults} faults, last read at "
          f"{steps[-1][0]}, last write at {steps[-1][0] + mdct.WRITE_DISTANCE}")
    if faults:
        failures.append("schedule")

    if failures:
        print("check_mdct: FAIL " + ", ".join(failures))
        return 1
    print("check_mdct: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
