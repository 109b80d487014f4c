#!/usr/bin/env python3
"""Writes or checks the IR-drop feed points in the [power] table of the sign-off configuration."""

import argparse
import difflib
import re
import sys
from pathlib import Path

from check_floorplan import ROOT, read_def, read_settings

NETS = ["VDD", "VSS"]
LAYER = "TopMetal1"
PER_LINE = 4
BEGIN = [
    "# generated from the strap settings in flow/settings.tcl by python3 scripts/feed_points.py --write,",
    "# which takes the outline from a DEF named with --def where the settings have none",
]
END = "# end of generated feed points"


def tech_units(tech_lef):
    text = Path(tech_lef).read_text()
    dbu = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    grid = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
    if not dbu or not grid:
        raise RuntimeError(f"{tech_lef} gives no database units or manufacturing grid")
    return int(dbu.group(1)), round(float(grid.group(1)) * int(dbu.group(1)))


def core_area(settings, def_file, dbu):
    """Core in database units, from the outline of the settings or else the die of a DEF."""
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    if "core_width" in settings and "core_height" in settings:
        core = (margin_x, margin_y, margin_x + float(settings["core_width"]),
                margin_y + float(settings["core_height"]))
        source = "flow/settings.tcl"
    elif def_file:
        die = read_def(def_file)["die"]
        core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
        source = def_file
    else:
        raise RuntimeError("flow/settings.tcl has no outline, so name a DEF with --def")
    return tuple(round(value * dbu) for value in core), source


def strap_spans(settings, core, dbu, grid):
    """West and east edge of each TopMetal1 strap by net, placed as the grid generator places them."""
    width = round(float(settings["top_strap_width"]) * dbu)
    pitch = round(float(settings["top_strap_pitch"]) * dbu)
    offset = round(float(settings["top_strap_offset"]) * dbu)
    # with no spacing given, the nets of a group are pitch / nets apart, the gap snapped down to the grid
    step = (pitch // len(NETS) - width) // grid * grid + width
    spans = {net: [] for net in NETS}
    position = core[0] + offset
    while position <= core[2]:
        for index, net in enumerate(NETS):
            centre = position + index * step
            west = centre - width // 2
            if west >= core[2] or centre > core[2]:
                return spans
            spans[net].append((west, west + width))
        position += pitch
    return spans


def feed_points(settings, def_file):
    dbu, grid = tech_units(settings["tech_lef"])
    core, source = core_area(settings, def_file, dbu)
    spans = strap_spans(settings, core, dbu, grid)

    # chip straps from chip_strap_offset above the core's south edge, summed as the pdn step sums them
    rows = []
    y = core[1] / float(dbu) + float(settings["chip_strap_offset"])
    while y < core[3] / float(dbu):
        rows.append(y)
        y += float(settings["chip_strap_pitch"])

    points = {}
    for net in NETS:
        xs = [(west + east) / 2.0 / dbu for west, east in spans[net]]
        points[net] = [(x, y) for y in rows for x in xs]
    return points, source


def block_text(points):
    lines = list(BEGIN)
    for net in NETS:
        entries = [f'["{LAYER}", {x:.2f}, {y:.2f}]' for x, y in points[net]]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), PER_LINE):
            lines.append("    " + ", ".join(entries[start:start + PER_LINE]) + ",")
        lines.append("]")
    lines.append(END)
    return [line + "\n" for line in lines]


def find_block(lines, config):
    starts = [i for i, line in enumerate(lines) if line.rstrip("\n") == BEGIN[0]]
    ends = [i for i, line in enumerate(lines) if line.rstrip("\n") == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise RuntimeError(f"{config} needs exactly one generated block, from '{BEGIN[0]}' to '{END}'")
    return starts[0], ends[0] + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true", help="replace the generated block")
    action.add_argument("--check", action="store_true", help="exit 1 with a diff where the block differs")
    parser.add_argument("--config", default=str(ROOT / "signoff" / "acx.toml"), help="sign-off configuration")
    parser.add_argument("--def", dest="def_file", help="layout whose die gives the outline where the settings have none")
    parser.add_argument("--settings", action="append", help="flow settings, later files override; "
                        "default flow/settings.tcl")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings or [ROOT / "flow" / "settings.tcl"])
        points, source = feed_points(settings, args.def_file)
        config = Path(args.config)
        lines = config.read_text().splitlines(keepends=True)
        start, end = find_block(lines, config)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"feed points: ERROR {error}")
        return 2

    wanted = lines[:start] + block_text(points) + lines[end:]
    counts = ", ".join(f"{len(points[net])} for {net}" for net in NETS)
    if args.write:
        config.write_text("".join(wanted))
        print(f"feed points: wrote {counts} into {config}, outline from {source}")
        return 0
    if lines == wanted:
        print(f"feed points: PASS {config} holds the {counts}, outline from {source}")
        return 0
    sys.stdout.writelines(difflib.unified_diff(lines, wanted, f"{config} (committed)", f"{config} (generated)"))
    print(f"feed points: FAIL {config} differs from the generated {counts}, outline from {source}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
