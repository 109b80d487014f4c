#!/usr/bin/env python3
import random
import sys

import numpy as np

from acxmodel import vq

failures = 0


def fail(message):
    global failures
    failures += 1
    print("FAIL", message)


def exhaustive(target, codebook):
    words = np.array(codebook, dtype=np.uint64)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    codewords = ((words[:, None] >> shifts) & np.uint64(0xFF)).astype(np.int64)
    codewords = np.where(codewords > 127, codewords - 256, codewords)
    point = np.array(vq.dimensions(target), dtype=np.int64)
    distances = ((codewords - point) ** 2).sum(axis=1)
    index = int(np.argmin(distances))
    return int(distances[index]), index


def random_word(rng, spread=128):
    return vq.pack([rng.randrange(-spread, spread) for _ in range(8)])


def near(rng, word, spread):
    values = [min(127, max(-128, v + rng.randrange(-spread, spread + 1))) for v in vq.dimensions(word)]
    return vq.pack(values)


def check(name, codebook, targets, lanes):
    expected = [exhaustive(t, codebook) for t in targets]
    for t, e in zip(targets, expected):
        if vq.search(t, codebook) != e:
            fail(f"{name}: search() gives {vq.search(t, codebook)}, exhaustive {e}")
    for abort in (True, False):
        unit = vq.SearchUnit(codebook, lanes, abort_enable=abort, trace=True)
        results = unit.run(targets)
        for number, (result, e) in enumerate(zip(results, expected)):
            if result[:2] != e:
                fail(f"{name} lanes {lanes} abort {abort} search {number}: {result[:2]}, exhaustive {e}")
        # an abandoned codeword never beats the best it was abandoned against
        for cycle, number, index, _, best, aborted in unit.trace:
            if aborted:
                full = vq.distance(targets[number], codebook[index])
                if vq.key(full, index) <= best:
                    fail(f"{name}: codeword {index} abandoned at cycle {cycle} could win")
        if not abort:
            period = vq.full_search_cycles(lanes)
            first = results[0][3] - results[0][2]
            if first > period + 16:
                fail(f"{name} lanes {lanes}: lone search latency {first}")
    return expected


def main():
    rng = random.Random(7)
    if vq.distance(vq.pack([127] * 8), vq.pack([-128] * 8)) != vq.DISTANCE_MAX:
        fail("largest distance")
    for lanes in (3, 4, 5):
        # random codebooks and targets
        for trial in range(2):
            codebook = [random_word(rng) for _ in range(vq.CODEWORDS)]
            targets = [random_word(rng) for _ in range(3)] + [near(rng, codebook[rng.randrange(1024)], 3)]
            check(f"random {trial}", codebook, targets, lanes)

        # every codeword equal, so the least index wins
        word = random_word(rng)
        check("equal", [word] * vq.CODEWORDS, [word, random_word(rng)], lanes)

        # ties between lanes
        base = random_word(rng)
        codebook = [near(rng, base, 40) for _ in range(vq.CODEWORDS)]
        tie = near(rng, base, 2)
        for index in rng.sample(range(vq.CODEWORDS), 6):
            codebook[index] = tie
        check("ties", codebook, [tie, near(rng, tie, 1)], lanes)

        # winner in the last row of each lane
        codebook = [random_word(rng, 100) for _ in range(vq.CODEWORDS)]
        targets = []
        for lane in range(lanes):
            index = lane + (vq.lane_rows(lanes, lane) - 1) * lanes
            codebook[index] = vq.pack([120 + lane] * 8)
            targets.append(codebook[index])
        expected = check("last row", codebook, targets, lanes)
        for lane, (_, index) in enumerate(expected):
            if index != lane + (vq.lane_rows(lanes, lane) - 1) * lanes:
                fail(f"last row: lane {lane} winner {index}")

        # lanes abort at different rates and drift apart
        codebook = []
        for index in range(vq.CODEWORDS):
            lane = index % lanes
            codebook.append(random_word(rng, 16 + 28 * lane))
        targets = [random_word(rng, 8) for _ in range(5)]
        check("drift", codebook, targets, lanes)

        # no-abort search time, back to back
        target = random_word(rng, 60)
        codebook = [random_word(rng) for _ in range(vq.CODEWORDS)]
        unit = vq.SearchUnit(codebook, lanes, abort_enable=False)
        results = unit.run([target] * 5)
        spacing = (results[-1][3] - results[0][3]) / (len(results) - 1)
        if spacing != vq.full_search_cycles(lanes):
            fail(f"lanes {lanes}: {spacing} cycles per full search")
        print(f"lanes {lanes}: {spacing:.0f} cycles per full search")

    # the tie across lanes: codeword 8 sets best 100, codeword 5 has halves 100 and 0
    target = vq.pack([0] * 8)
    codebook = [vq.pack([60] * 8) for _ in range(vq.CODEWORDS)]
    codebook[8] = vq.pack([10, 0, 0, 0, 0, 0, 0, 0])
    codebook[5] = vq.pack([6, 8, 0, 0, 0, 0, 0, 0])
    for lanes in (3, 4, 5):
        expected = check("tie 5 and 8", codebook, [target], lanes)
        if expected[0] != (100, 5):
            fail(f"tie 5 and 8: {expected[0]}")

    if failures:
        print(f"check_vq: {failures} failures")
        return 1
    print("check_vq: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
