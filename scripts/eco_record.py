#!/usr/bin/env python3
"""Data of an ECO's record: the spares used, the nets routed again and the slack of the changed paths."""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

SLACKS = ["slow setup", "slow hold", "fast setup", "fast hold"]


def read_cells(path):
    cells, nets = [], []
    lines = Path(path).read_text().splitlines()
    section = cells
    for line in lines[1:]:
        if not line.strip():
            continue
        if line.startswith("nets routed again:"):
            section = nets
            continue
        if section is cells:
            name, instance, master, output, x, y = line.split()
            cells.append({"cell": name, "instance": instance, "master": master, "output": output,
                          "x": float(x), "y": float(y)})
        else:
            nets.append(line.strip())
    if not cells and not nets:
        sys.exit(f"eco_record: {path} lists no spare and no net")
    return cells, nets


def points(patch, cells):
    found = [(f"{item['instance']}/{item['pin']}", f"rewired, from {item['old']} to {item['new']}")
             for item in patch["rewire"]]
    found += [(f"{cell['instance']}/{cell['output']}", f"output of {cell['cell']} ({cell['master']})")
              for cell in cells]
    return found


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 1 + len(SLACKS):
            sys.exit(f"eco_record: line of {path} not understood: {line}")
        slacks[fields[0]] = fields[1:]
    return slacks


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def tables(patch, cells, nets, before, after):
    lines = ["Spares used", "-----------", ""]
    lines += table(["Master", "Cells"], sorted(Counter(cell["master"] for cell in cells).items()))
    lines += table(["Patch cell", "Spare", "Master", "x (um)", "y (um)"],
                   [[cell["cell"], f"``{cell['instance']}``", cell["master"], f"{cell['x']:.2f}", f"{cell['y']:.2f}"]
                    for cell in cells])
    lines += ["Nets routed again", "-----------------", "",
              f"{len(nets)} nets, those of the patch cells, of the rewired pins and of the tie cells that "
              "gained or lost a pin:", ""]
    lines += [f"- ``{net}``" for net in nets] + [""]
    lines += ["Slack of the changed paths", "--------------------------", "",
              "Worst slack in ns through each point, on release 1.2 and on the ECO layout. A dash is a point "
              "that no timed path passes, such as an unused spare's output before the ECO.", ""]
    header = ["Point", "Change"] + [f"{slack} {when}" for slack in SLACKS for when in ("1.2", "ECO")]
    rows = []
    for pin, change in points(patch, cells):
        if pin not in before or pin not in after:
            sys.exit(f"eco_record: no slack of {pin}")
        rows.append([f"``{pin}``", change] + [value for pair in zip(before[pin], after[pin]) for value in pair])
    lines += table(header, rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("task", choices=["pins", "tables"],
                        help="the pins to time (each rewired pin and patch cell output), or the record's tables")
    parser.add_argument("patch", type=Path, help="the patch, eco.json")
    parser.add_argument("cells", type=Path, help="eco.rpt of the ECO step")
    parser.add_argument("--before", type=Path, help="slack on release 1.2")
    parser.add_argument("--after", type=Path, help="slack on the ECO layout")
    args = parser.parse_args()
    patch = json.loads(args.patch.read_text())
    cells, nets = read_cells(args.cells)
    if len(cells) != len(patch["cells"]):
        sys.exit(f"eco_record: {args.cells} lists {len(cells)} spares for {len(patch['cells'])} patch cells")

    if args.task == "pins":
        print("\n".join(pin for pin, _ in points(patch, cells)))
    else:
        if args.before is None or args.after is None:
            sys.exit("eco_record: tables needs --before and --after")
        print("\n".join(tables(patch, cells, nets, read_slacks(args.before), read_slacks(args.after))))


if __name__ == "__main__":
    main()
