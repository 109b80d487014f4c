#!/usr/bin/env python3
"""Compare a level's pin table with the released one.

The outline, every signal pin and every supply strap that spans the die (with its end pieces) must be
equal. A shorter supply piece, which the macro grid leaves beside a macro, may stand at another height
when its macro has moved, but keeps its net, layer, x and length. Each moved piece is printed.

With --edges the level stands on another outline: each signal pin must keep its direction, layer, size and
edge, and the pins of each edge their order along it.

usage: pin_table_compare.py [--edges] RELEASED LEVEL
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


def edge_order(table):
    """Each signal pin's direction, layer, size and edge, and the pins of each edge in order along it."""
    outline, signal = table[0], table[1]
    width, height = float(outline[2]), float(outline[3])
    pins = {}
    order = {}
    for name, direction, layer, *box in signal:
        x1, y1, x2, y2 = (float(value) for value in box)
        if x1 <= 0.0:
            edge, position = "west", y1
        elif x2 >= width:
            edge, position = "east", y1
        elif y1 <= 0.0:
            edge, position = "south", x1
        elif y2 >= height:
            edge, position = "north", x1
        else:
            sys.exit(f"pin_table_compare: {name} at {' '.join(box)} is on no edge")
        pins[name] = (direction, layer, round(x2 - x1, 3), round(y2 - y1, 3), edge)
        order.setdefault(edge, []).append((position, name))
    return pins, {edge: [name for _, name in sorted(names)] for edge, names in order.items()}


def compare_edges(released, level):
    released_pins, released_order = edge_order(released)
    level_pins, level_order = edge_order(level)
    failures = []
    for name in sorted(set(released_pins) | set(level_pins)):
        if name not in level_pins or name not in released_pins:
            failures.append(f"signal pin {name} is {'missing' if name not in level_pins else 'new'}")
        elif released_pins[name] != level_pins[name]:
            failures.append(f"signal pin {name} is {' '.join(map(str, level_pins[name]))} against "
                            f"{' '.join(map(str, released_pins[name]))}")
    for edge in sorted(set(released_order) | set(level_order)):
        if released_order.get(edge) != level_order.get(edge):
            failures.append(f"the order of the {edge} pins differs")
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(level_order.items()))
    print(f"pin table: {len(level_pins)} signal pins by edge ({counts}) against the released table's edges and order")
    for failure in failures:
        print(f"pin table: FAIL {failure}")
    print("pin table: FAIL" if failures else "pin table: PASS")
    return 1 if failures else 0


def main():
    arguments = sys.argv[1:]
    edges = "--edges" in arguments
    arguments = [word for word in arguments if word != "--edges"]
    if len(arguments) != 2:
        sys.exit(__doc__)
    released, level = (read(path) for path in arguments)
    if edges:
        return compare_edges(released, level)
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
