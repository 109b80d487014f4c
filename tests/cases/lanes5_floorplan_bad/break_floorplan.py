#!/usr/bin/env python3
"""Writes a copy of the five-lane floorplan's placed DEF, global placement, netlist or settings with one fault."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_floorplan import (covered_area, index_of, lanes5_regions, macro_boxes, placed_box, read_def,
                             read_def_regions, read_lef, read_settings, tcl_list, unit_macros)

CASES = ["bank4_channel", "bank4_standoff", "bank4_flipped", "coefficient_moved", "lane_region", "north_middle_moved",
         "host_pin", "east_pin", "spare_moved", "dense_region", "doubled_netlist", "wide_core"]
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( )"
                       r"(-?\d+) (-?\d+)( \) (\S+) ;)$")


class Def:
    """The component lines, region lines and pin statements of a DEF, edited in place."""

    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.units = next(float(line.split()[3]) for line in self.lines if line.startswith("UNITS"))

    def components(self):
        for k, line in enumerate(self.lines):
            found = COMPONENT.match(line.rstrip("\n"))
            if found:
                yield k, found

    def component(self, name):
        for k, found in self.components():
            if found.group(2).replace("\\", "") == name:
                return k, found
        raise ValueError(f"no component {name}")

    def place(self, k, x, y, orient=None):
        found = COMPONENT.match(self.lines[k].rstrip("\n"))
        tail = found.group(6) if orient is None else f" ) {orient} ;"
        self.lines[k] = f"{found.group(1)}{x} {y}{tail}\n"

    def pins(self):
        """Signal pin name and the line of its placement."""
        start = next(k for k, line in enumerate(self.lines) if line.startswith("PINS "))
        name, supply = None, False
        for k in range(start + 1, len(self.lines)):
            words = self.lines[k].split()
            if words[:1] == ["END"]:
                return
            if words[:1] == ["-"]:
                name, supply = words[1], bool({"SPECIAL", "POWER", "GROUND"} & set(words))
            elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]) and not supply:
                yield name, k

    def pin_origin(self, k):
        x, y = re.search(r"\( (-?\d+) (-?\d+) \)", self.lines[k]).groups()
        return int(x), int(y)

    def move_pin(self, k, x, y):
        self.lines[k] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", self.lines[k], count=1)

    def write(self, path):
        Path(path).write_text("".join(self.lines))


def break_files(case, args, settings, masters, out):
    layout = Def(args.placed_def)
    units = layout.units
    placed = read_def(args.placed_def)
    boxes = macro_boxes(placed["components"], masters)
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
        moved = 0
        for k, found in layout.components():
            name = found.group(2).replace("\\", "")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                layout.place(k, found.group(4), int(found.group(5)) - dbu(600.0))
                moved += 1
        if not moved:
            raise ValueError("no cell of the north middle's units")
        layout.write(out / "acx.def")
        return

    # the northernmost host pin 20 um above the central band, still last in order
    if case == "host_pin":
        hosts = [(layout.pin_origin(k), k) for name, k in layout.pins() if name.startswith("host_")]
        if not hosts:
            raise ValueError("no host pin")
        (x, _), k = max(hosts, key=lambda pin: pin[0][1])
        layout.move_pin(k, x, dbu(boxes[codebook[2]][1] + 20.0))
        layout.write(out / "acx.def")
        return

    # the first ring pin on the east edge, where the frame-buffer banks stand
    if case == "east_pin":
        ring = sorted((name, k) for name, k in layout.pins() if name.startswith("ring_"))
        if not ring:
            raise ValueError("no ring pin")
        die_east = placed["die"][2]
        layout.move_pin(ring[0][1], dbu(die_east - 0.36), dbu((core[1] + core[3]) / 2))
        layout.write(out / "acx.def")
        return

    # the cells of the first spare group 100 um east of their grid point
    if case == "spare_moved":
        prefix = settings["spare_prefix"] + "0_"
        moved = 0
        for k, found in layout.components():
            if found.group(2).startswith(prefix):
                layout.place(k, int(found.group(4)) + dbu(100.0), found.group(5))
                moved += 1
        if not moved:
            raise ValueError(f"no cell named {prefix}*")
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
        band, middle = regions["central_band"], regions["middle"]
        keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in global_boxes.values()]
        free = (band[2] - band[0]) * (band[3] - band[1]) - covered_area(band, keepouts)
        inside = lambda box, region: region[0] <= (box[0] + box[2]) / 2 < region[2] and \
            region[1] <= (box[1] + box[3]) / 2 < region[3]
        area = lambda box: (box[2] - box[0]) * (box[3] - box[1])
        taken = 0.0
        for c in components.values():
            if c["status"] is not None and masters[c["master"]]["class"] != "BLOCK":
                box = placed_box(c, masters)
                taken += area(box) if inside(box, band) else 0.0
        lx, ly, ux, uy = band[0] + halo, band[1] + halo, band[2] - halo, band[3] - halo
        step = 8.0
        columns = math.floor((ux - lx) / step)
        spot = 0
        for k, found in placement.components():
            if taken > 0.75 * free:
                break
            c = components[found.group(2).replace("\\", "")]
            if masters[c["master"]]["class"] == "BLOCK" or not inside(placed_box(c, masters), middle):
                continue
            x, y = lx + (spot % columns) * step, ly + (spot // columns % math.floor((uy - ly) / step)) * step
            placement.place(k, round(x * units), round(y * units))
            taken += area(placed_box(c, masters))
            spot += 1
        if taken <= 0.75 * free:
            raise ValueError("the middle holds too few cells to fill the central band")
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


def core_of(settings):
    x, y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    return (x, y, x + float(settings["core_width"]), y + float(settings["core_height"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=CASES)
    parser.add_argument("placed_def")
    parser.add_argument("global_def")
    parser.add_argument("netlist")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--settings", action="append", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = read_lef([settings["cell_lef"]] + [f"{settings['sram_dir']}/lef/{name}.lef"
                                                     for name in tcl_list(settings["sram_macros"])])
        args.out_dir.mkdir(parents=True, exist_ok=True)
        break_files(args.case, args, settings, masters, args.out_dir)
    except (OSError, KeyError, ValueError, RuntimeError, StopIteration) as error:
        sys.exit(f"break_floorplan: {args.case}: {error}")


if __name__ == "__main__":
    main()
