#!/usr/bin/env python3
"""Compare a level's pin table with the released one.

The outline, every signal pin and every supply strap that spans the die (with its end pieces) must be
equal. A shorter supply piece, which the macro grid leaves beside a macro, may stand at another height
when its macro has moved, but keeps its net, layer, x and length. Each moved piece is printed.

usage: pin_table_compare.py RELEASED LEVEL
"""
import sys
from collections import Counter

SUPPLIES = {"VDD", "VSS"}


def read(path):
    outline = None
    signal = set()
    straps = set()
    pieces = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "outline" and len(words) == 5:
                outline = tuple(words[1:])
            elif words[0] == "pin" and len(words) == 8:
                name, direction, layer = words[1:4]
                x1, y1, x2, y2 = (float(value) for value in words[4:])
                if name not in SUPPLIES:
                    signal.add(tuple(words[1:]))
                elif outline is not None and (y1 <= 0.0 or y2 >= float(outline[3])):
                    straps.add(tuple(words[1:]))
                else:
                    pieces.append((name, layer, x1, x2, round(y2 - y1, 3), y1))
            else:
                sys.exit(f"pin_table_compare: {path}:{number}: unread line: {line.strip()}")
    if outline is None:
        sys.exit(f"pin_table_compare: {path}: no outline")
    return outline, signal, straps, pieces


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    released, level = (read(path) for path in sys.argv[1:])
    failures = []
    if released[0] != level[0]:
        failures.append(f"outline {' '.join(level[0])} against {' '.join(released[0])}")
    for kind, index in (("signal pin", 1), ("supply strap", 2)):
        for words in sorted(released[index] - level[index]):
            failures.append(f"{kind} {' '.join(words)} is missing")
        for words in sorted(level[index] - released[index]):
            failures.append(f"{kind} {' '.join(words)} is new")
    shape = lambda pieces: Counter(piece[:5] for piece in pieces)
    if shape(released[3]) != shape(level[3]):
        failures.append("supply pieces differ in net, layer, x or length: "
                        f"{sorted((shape(released[3]) - shape(level[3])).elements())} against "
                        f"{sorted((shape(level[3]) - shape(released[3])).elements())}")
    moved = sorted(set(level[3]) - set(released[3]))
    for name, layer, x1, x2, length, y1 in moved:
        print(f"pin table: {name} piece on {layer} at x {x1:.3f} to {x2:.3f}, {length:.3f} um long, "
              f"now from y {y1:.3f}")
    print(f"pin table: {len(level[1])} signal pins, {len(level[2])} supply straps, {len(level[3])} supply pieces, "
          f"{len(moved)} pieces moved")
    for failure in failures:
        print(f"pin table: FAIL {failure}")
    print("pin table: FAIL" if failures else "pin table: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
