#!/usr/bin/env python3
"""Writes a copy of the five-lane floorplan's placed DEF, global placement, netlist or settings with one fault."""

import math
import re
import sys
from pathlib import Path

sys.path[:0] = [str(Path(__file__).resolve().parents[3] / "scripts"), str(Path(__file__).resolve().parents[1])]
from check_floorplan import (index_of, lanes5_regions, macro_boxes, read_def, read_def_regions, tcl_list,
                             unit_macros)
from floorplan_bad_edits import Def, core_of, fill_band, make_case, parse_args, read_placed

CASES = ["bank4_channel", "bank4_standoff", "bank4_flipped", "coefficient_moved", "lane_region", "north_middle_moved",
         "host_pin", "east_pin", "spare_moved", "dense_region", "doubled_netlist", "wide_core"]


def break_files(case, args, settings, masters, out):
    layout, placed, boxes = read_placed(args.placed_def, masters)
    units = layout.units
    halo = float(settings["macro_halo"])
    row = masters["sg13g2_inv_1"]["size"][1]
    core = core_of(settings)
    codebook = {index_of(name): name for name in unit_macros(boxes, settings["codebook_unit"])}
    if sorted(codebook) != [0, 1, 2, 3, 4]:
        raise ValueError(f"found codebook banks {sorted(codebook)}, not 0 to 4")
    bank4 = boxes[codebook[4]]
    height = bank4[3] - bank4[1]
    dbu = lambda value: round(value * units)

    # bank 4 moved toward its neighbour in the column until the channel between them is 30 um
    if case == "bank4_channel":
        others = [boxes[codebook[k]] for k in range(4)]
        above = [box for box in others if box[1] >= bank4[3]]
        below = [box for box in others if box[3] <= bank4[1]]
        if above and (not below or min(b[1] for b in above) - bank4[3] < bank4[1] - max(b[3] for b in below)):
            y = min(b[1] for b in above) - 30.0 - height
        else:
            y = max(b[3] for b in below) + 30.0
        k, found = layout.component(codebook[4])
        layout.place(k, found.group(4), dbu(y))
        layout.write(out / "acx.def")
        return

    # bank 4 moved toward the edge at its end of the column until it stands 30 um from it
    if case == "bank4_standoff":
        lowest = min(boxes[name][1] for name in codebook.values())
        y = core[1] + 30.0 if bank4[1] <= lowest else core[3] - 30.0 - height
        k, found = layout.component(codebook[4])
        layout.place(k, found.group(4), dbu(y))
        layout.write(out / "acx.def")
        return

    # bank 4 turned between MX and R0 on the same footprint, so its pins face away from its lane gap
    if case == "bank4_flipped":
        k, found = layout.component(codebook[4])
        layout.place(k, found.group(4), found.group(5), "N" if found.group(7) == "FS" else "FS")
        layout.write(out / "acx.def")
        return

    # the coefficient memory five rows south of its place
    if case == "coefficient_moved":
        name = unit_macros(boxes, settings["coefficient_unit"])[0]
        k, found = layout.component(name)
        layout.place(k, found.group(4), int(found.group(5)) - dbu(5 * row))
        layout.write(out / "acx.def")
        return

    # the region of lane 4 50 um north of its gap
    if case == "lane_region":
        for k, line in enumerate(layout.lines):
            words = line.split()
            if words[:2] == ["-", "lane_gap_4"]:
                layout.lines[k] = re.sub(r"\( (-?\d+) (-?\d+) \)",
                                         lambda m: f"( {m.group(1)} {int(m.group(2)) + dbu(50.0)} )", line)
                layout.write(out / "acx.def")
                return
        raise ValueError("no region lane_gap_4")

    # every cell of the north middle's units 600 um further south, in the middle under the coefficient memory
    if case == "north_middle_moved":
        patterns = tcl_list(settings["north_middle_cells"])
        moves = [(k, found.group(4), int(found.group(5)) - dbu(600.0)) for k, found in layout.matching(patterns)]
        layout.place_all(moves, "no cell of the north middle's units")
        layout.write(out / "acx.def")
        return

    # the northernmost host pin 20 um above the central band, still last in order
    if case == "host_pin":
        hosts = [(layout.pin_origin(k), k) for name, k, _ in layout.pins() if name.startswith("host_")]
        if not hosts:
            raise ValueError("no host pin")
        (x, _), k = max(hosts, key=lambda pin: pin[0][1])
        layout.move_pin(k, x, dbu(boxes[codebook[2]][1] + 20.0))
        layout.write(out / "acx.def")
        return

    # the first ring pin on the east edge, where the frame-buffer banks stand
    if case == "east_pin":
        ring = sorted((name, k) for name, k, _ in layout.pins() if name.startswith("ring_"))
        if not ring:
            raise ValueError("no ring pin")
        die_east = placed["die"][2]
        layout.move_pin(ring[0][1], dbu(die_east - 0.36), dbu((core[1] + core[3]) / 2))
        layout.write(out / "acx.def")
        return

    # the cells of the first spare group 100 um east of their grid point
    if case == "spare_moved":
        prefix = settings["spare_prefix"] + "0_"
        moves = [(k, int(found.group(4)) + dbu(100.0), found.group(5)) for k, found in layout.components()
                 if found.group(2).startswith(prefix)]
        layout.place_all(moves, f"no cell named {prefix}*")
        layout.write(out / "acx.def")
        return

    # cells of the middle moved into the central band until it holds 75% of its free area
    if case == "dense_region":
        placement = Def(args.global_def)
        parsed = read_def(args.global_def)
        components = parsed["components"]
        global_boxes = macro_boxes(components, masters)
        regions = lanes5_regions(settings, core, global_boxes,
                                 read_def_regions(args.global_def, parsed["units"])[0])
        fill_band(placement, components, masters, regions, global_boxes, halo, units)
        placement.write(out / "global.def")
        return

    # each standard cell of the netlist twice, the copy unconnected and named outside every unit
    if case == "doubled_netlist":
        lines = []
        count = 0
        for line in Path(args.netlist).read_text().splitlines(keepends=True):
            found = re.match(r"^\s*(sg13g2_\w+)\s", line)
            if found:
                count += 1
                lines.append(f"  {found.group(1)} doubled_{count} ( );\n")
            lines.append(line)
        if not count:
            raise ValueError(f"{args.netlist} has no standard cell")
        (out / "acx.v").write_text("".join(lines))
        return

    # the level's settings, the last file given, with a core 5% wider
    if case == "wide_core":
        level = Path(args.settings[-1])
        site = min(row_entry[3] for row_entry in placed["rows"])
        wider = math.ceil(float(settings["core_width"]) * 1.05 / site) * site
        (out / level.name).write_text(level.read_text() + f"set core_width {wider:.2f}\n")
        return
    raise ValueError(f"unknown case {case}")


def main():
    make_case(parse_args(__doc__.splitlines()[0], CASES, netlist=True), break_files)


if __name__ == "__main__":
    main()
