#!/usr/bin/env python3
"""Writes the block's pin map, by side and bus, from its abstract LEF."""

import argparse
import hashlib
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

SIDES = [("north", "x"), ("west", "y"), ("south", "x"), ("east", "y")]
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def number(value):
    return f"{value:.2f}"


def parse_pin(name, body):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "rects": []}
    layer = None
    in_port = False
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "END" and in_port:
            in_port = False
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT":
            match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
            if not match or layer is None:
                raise LefError(f"pin {name}: cannot read '{line.strip()}'")
            pin["rects"].append((layer, *map(float, match.groups())))
        elif in_port:
            raise LefError(f"pin {name}: '{keyword}' in a port is not handled")
    if pin["direction"] is None:
        raise LefError(f"pin {name}: no DIRECTION")
    if not pin["rects"]:
        raise LefError(f"pin {name}: no RECT")
    return pin


def parse_lef(text):
    macros = re.findall(r"^MACRO (\S+)$", text, re.MULTILINE)
    if len(macros) != 1:
        raise LefError(f"expected one MACRO, found {len(macros)}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
    if not size:
        raise LefError("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.MULTILINE | re.DOTALL)
    declared = re.findall(r"^\s*PIN (\S+)", text, re.MULTILINE)
    if len(blocks) != len(declared):
        raise LefError(f"{len(declared)} PIN statements but {len(blocks)} complete pins")
    if not blocks:
        raise LefError("no pins")
    obstructions = parse_obstructions(text)
    return macros[0], width, height, [parse_pin(name, body) for name, body in blocks], obstructions


def parse_obstructions(text):
    found = re.search(r"^  OBS\n(.*?)^  END$", text, re.MULTILINE | re.DOTALL)
    layers = defaultdict(list)
    if not found:
        return layers
    layer = None
    for line in found.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
            if not match:
                raise LefError(f"obstruction: cannot read '{line.strip()}'")
            layers[layer].append(tuple(map(float, match.groups())))
        else:
            raise LefError(f"obstruction: '{words[0]}' is not handled")
    return layers


def covered_area(rects):
    events = sorted({x for x1, _, x2, _ in rects for x in (x1, x2)})
    starts = sorted(rects, key=lambda rect: rect[0])
    active = []
    next_rect = 0
    area = 0.0
    for left, right in zip(events, events[1:]):
        while next_rect < len(starts) and starts[next_rect][0] <= left:
            active.append(starts[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[2] > left]
        spans = sorted((rect[1], rect[3]) for rect in active if rect[0] <= left and rect[2] >= right)
        length = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += length * (right - left)
    return area


def side_of(pin, width, height):
    sides = set()
    for _, x1, y1, x2, y2 in pin["rects"]:
        if y2 == height:
            sides.add("north")
        if y1 == 0:
            sides.add("south")
        if x1 == 0:
            sides.add("west")
        if x2 == width:
            sides.add("east")
    if len(sides) != 1:
        where = ", ".join(sorted(sides)) or "no edge"
        raise LefError(f"pin {pin['name']}: on {where}, expected exactly one edge")
    return sides.pop()


def signal_rows(pins, width, height):
    groups = defaultdict(list)
    for pin in pins:
        side = side_of(pin, width, height)
        axis = dict(SIDES)[side]
        layers = sorted({rect[0] for rect in pin["rects"]})
        centres = [(x1 + x2) / 2 if axis == "x" else (y1 + y2) / 2 for _, x1, y1, x2, y2 in pin["rects"]]
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        bus, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[(side, bus)].append((index, pin["direction"], layers, centres))

    rows = defaultdict(list)
    for (side, bus), bits in groups.items():
        directions = sorted({bit[1] for bit in bits})
        layers = sorted({layer for bit in bits for layer in bit[2]})
        positions = [centre for bit in bits for centre in bit[3]]
        indices = [bit[0] for bit in bits if bit[0] is not None]
        in_order = [centre for bit in sorted(bits, key=lambda bit: bit[0] or 0) for centre in bit[3]]
        ordered = in_order in (sorted(in_order), sorted(in_order, reverse=True))
        name = f"{bus}[{max(indices)}:{min(indices)}]" if indices else bus
        rows[side].append({
            "name": name,
            "bits": len(bits),
            "direction": "/".join(d.lower() for d in directions),
            "layer": ", ".join(layers),
            "low": min(positions),
            "high": max(positions),
            "ordered": ordered,
        })
    for side in rows:
        rows[side].sort(key=lambda row: (row["low"], row["name"]))
    return rows


def supply_rows(pins, width, height):
    rows = []
    for pin in pins:
        straps = []
        for layer, x1, y1, x2, y2 in pin["rects"]:
            if y1 == 0 and y2 == height:
                straps.append((layer, "vertical", round((x1 + x2) / 2, 3), round(x2 - x1, 3)))
            elif x1 == 0 and x2 == width:
                straps.append((layer, "horizontal", round((y1 + y2) / 2, 3), round(y2 - y1, 3)))
        if not straps:
            raise LefError(f"supply pin {pin['name']}: no strap spans the block")

        def inside_strap(rect):
            _, x1, y1, x2, y2 = rect
            for strap_rect in pin["rects"]:
                _, sx1, sy1, sx2, sy2 = strap_rect
                full = (sy1 == 0 and sy2 == height) or (sx1 == 0 and sx2 == width)
                if full and sx1 <= x1 and x2 <= sx2 and sy1 <= y1 and y2 <= sy2:
                    return True
            return False

        others = [rect for rect in pin["rects"] if not inside_strap(rect)]
        for layer, orientation in sorted({(s[0], s[1]) for s in straps}):
            centres = sorted({s[2] for s in straps if s[0] == layer and s[1] == orientation})
            widths = sorted({s[3] for s in straps if s[0] == layer and s[1] == orientation})
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append({
                "net": pin["name"],
                "layer": layer,
                "orientation": orientation,
                "count": len(centres),
                "width": ", ".join(number(w) for w in widths),
                "first": centres[0],
                "last": centres[-1],
                "pitch": number(steps[0]) if len(steps) == 1 else ("none" if not steps else "varies"),
                "others": len(others),
            })
    return rows


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(lef_path, digest, macro, width, height, signal, supply, obstructions):
    total = sum(row["bits"] for rows in signal.values() for row in rows)
    scattered = [row for rows in signal.values() for row in rows if not row["ordered"]]
    order = ("Buses whose bits are not placed in bit order are marked with an asterisk, and the LEF gives the "
             "position of each bit." if scattered else "Every bus is placed in bit order.")
    source = (f"This page is generated by ``scripts/pin_table.py`` from the block abstract ``{lef_path.name}``, "
              "the LEF view that ``make handoff`` writes, and is not edited by hand. The SHA-256 of its outline "
              f"and pins (name, direction, use, layer and rectangles) is ``{digest[:16]}``. It is written again "
              "with::")
    outline = (f"The ``{macro}`` outline is {number(width)} by {number(height)} um, with the origin at its "
               f"south-west corner. It has {total} signal pins. Positions are pin centres in um, x along the "
               f"north and south edges and y along the west and east edges. A bus gives the span of its bits. "
               f"{order}")
    lines = ["Pin map", "=======", "", *textwrap.wrap(source, 100), "",
             "    python3 scripts/pin_table.py build/acx/handoff/acx.lef doc/pin_map.rst", "",
             *textwrap.wrap(outline, 100)]

    for side, axis in SIDES:
        rows = signal.get(side, [])
        if not rows:
            continue
        bits = sum(row["bits"] for row in rows)
        layers = sorted({row["layer"] for row in rows})
        low = min(row["low"] for row in rows)
        high = max(row["high"] for row in rows)
        title = f"{side.capitalize()} edge"
        lines += [
            "",
            title,
            "-" * len(title),
            "",
            f"{bits} pins on {', '.join(layers)}, {axis} from {number(low)} to {number(high)} um.",
            "",
        ]
        body = []
        for row in rows:
            position = number(row["low"]) if row["low"] == row["high"] else f"{number(row['low'])} to {number(row['high'])}"
            mark = "" if row["ordered"] else " *"
            body.append([f"``{row['name']}``{mark}", str(row["bits"]), row["direction"], row["layer"], position])
        lines += table(["Port", "Bits", "Direction", "Layer", f"{axis} (um)"], body)

    missing = [side for side, _ in SIDES if side not in signal]
    if missing:
        lines += ["", f"No signal pin lies on the {' or '.join(missing)} edge."]

    lines += ["", "Supply pins", "-----------", ""]
    body = []
    for row in supply:
        axis = "x" if row["orientation"] == "vertical" else "y"
        body.append([
            f"``{row['net']}``", row["layer"], f"{row['count']} {row['orientation']}", row["width"],
            f"{axis} = {number(row['first'])} to {number(row['last'])}", row["pitch"],
        ])
    lines += table(["Net", "Layer", "Straps", "Width (um)", "Centres (um)", "Pitch (um)"], body)
    extra = [f"{row['others']} on ``{row['net']}``" for row in supply if row["others"]]
    if extra:
        lines += [
            "",
            f"Each strap spans the outline. The pins also hold shapes that reach no edge ({', '.join(extra)}).",
        ]

    lines += ["", "Obstructions", "------------", ""]
    if obstructions:
        body = []
        for layer, rects in obstructions.items():
            share = 100 * covered_area(rects) / (width * height)
            body.append([layer, str(len(rects)), f"{share:.1f}%"])
        lines += table(["Layer", "Rectangles", "Outline covered"], body)
        lines += ["", "The abstract obstructs no other layer."]
    else:
        lines += ["The abstract holds no obstruction."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract LEF of the block")
    parser.add_argument("out", type=Path, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        data = args.lef.read_bytes()
        macro, width, height, pins, obstructions = parse_lef(data.decode())
        supply_pins = [pin for pin in pins if pin["use"] in SUPPLY_USES]
        signal_pins = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
        if not signal_pins or not supply_pins:
            raise LefError("the LEF needs both signal and supply pins")
        signal = signal_rows(signal_pins, width, height)
        supply = supply_rows(supply_pins, width, height)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"pin table: FAIL {args.lef}: {error}")
        return 1

    # The digest covers the outline and the pins alone, since a new layout behind frozen pins gives the
    # abstract other obstruction and antenna figures.
    canonical = [f"{macro} {number(width)} {number(height)}"]
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        canonical.append(" ".join([pin["name"], pin["direction"], pin["use"]] +
                                  [" ".join([rect[0], *map(number, rect[1:])]) for rect in sorted(pin["rects"])]))
    digest = hashlib.sha256("\n".join(canonical).encode()).hexdigest()
    args.out.write_text(render(args.lef, digest, macro, width, height, signal, supply, obstructions))
    print(f"pin table: {len(signal_pins)} signal and {len(supply_pins)} supply pins of {macro} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
