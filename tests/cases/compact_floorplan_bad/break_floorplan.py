#!/usr/bin/env python3
"""Writes a copy of the compact floorplan's placed DEF, global placement, settings or derived pin table with one
fault in it."""

import argparse
import fnmatch
import math
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_floorplan import (covered_area, density_regions, macro_boxes, placed_box, read_def, read_lef,
                             read_settings, tcl_list, unit_macros)

CASES = ["flipped_macro", "pin_order", "host_pin", "dense_region", "small_core", "doubled_cells",
         "coefficient_moved", "band_moved", "frozen_moved"]
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( )"
                       r"(-?\d+) (-?\d+)( \) (\S+) ;)$")


class Def:
    """The component lines and pin statements of a DEF, edited in place."""

    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.units = next(float(line.split()[3]) for line in self.lines if line.startswith("UNITS"))

    def components(self):
        for k, line in enumerate(self.lines):
            found = COMPONENT.match(line.rstrip("\n"))
            if found:
                yield k, found

    def place(self, k, x, y, orient=None):
        found = COMPONENT.match(self.lines[k].rstrip("\n"))
        tail = found.group(6) if orient is None else f" ) {orient} ;"
        self.lines[k] = f"{found.group(1)}{x} {y}{tail}\n"

    def pins(self):
        """Signal pin name, the line of its placement and its port text."""
        start = next(k for k, line in enumerate(self.lines) if line.startswith("PINS "))
        name, port, supply = None, "", False
        for k in range(start + 1, len(self.lines)):
            words = self.lines[k].split()
            if words[:1] == ["END"]:
                return
            if words[:1] == ["-"]:
                name, port, supply = words[1], "", bool({"SPECIAL", "POWER", "GROUND"} & set(words))
            elif "LAYER" in words:
                port += self.lines[k].strip()
            elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]) and not supply:
                yield name, k, port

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
    site = min(row[3] for row in placed["rows"])

    # a frame-buffer bank turned from MX to R0, on the same footprint
    if case == "flipped_macro":
        for k, found in layout.components():
            if found.group(2).startswith(settings["frame_buffer_unit"] + ".") and found.group(7) == "FS" and \
                    found.group(3) in masters and masters[found.group(3)]["class"] == "BLOCK":
                layout.place(k, found.group(4), found.group(5), "N")
                layout.write(out / "acx.def")
                return
        raise ValueError("no frame-buffer macro placed FS")

    # the first two neighbouring south pins of one layer and shape trade places
    if case == "pin_order":
        pins = [(layout.pin_origin(k), k, port) for name, k, port in layout.pins()]
        south = min(origin[1] for origin, _, _ in pins)
        row = sorted((origin[0], k, port) for origin, k, port in pins if origin[1] == south)
        for (x1, k1, port1), (x2, k2, port2) in zip(row, row[1:]):
            if port1 == port2 and x1 != x2:
                layout.move_pin(k1, x2, south)
                layout.move_pin(k2, x1, south)
                layout.write(out / "acx.def")
                return
        raise ValueError("no two neighbouring south pins of one shape")

    # the northernmost host pin 20 um above the central band, still last in order
    if case == "host_pin":
        hosts = [(layout.pin_origin(k), k) for name, k, _ in layout.pins() if name.startswith("host_")]
        if not hosts:
            raise ValueError("no host pin")
        (x, _), k = max(hosts, key=lambda pin: pin[0][1])
        codebook = sorted(unit_macros(boxes, settings["codebook_unit"]), key=lambda name: boxes[name][1])
        layout.move_pin(k, x, round((boxes[codebook[2]][1] + 20.0) * units))
        layout.write(out / "acx.def")
        return

    # cells of the middle moved into the central band until it holds 75% of its free area
    if case == "dense_region":
        placement = Def(args.global_def)
        components = read_def(args.global_def)["components"]
        regions = density_regions(settings, core_of(settings), boxes)
        band, middle = regions["central_band"], regions["middle"]
        keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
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

    # the level's settings, the last file given, with a core 5% wider
    if case == "small_core":
        level = Path(args.settings[-1])
        text = level.read_text()
        wider = math.ceil(float(settings["core_width"]) * 1.05 / site) * site
        changed = re.sub(r"(?m)^set core_width \S+$", f"set core_width {wider:.2f}", text)
        if changed == text:
            raise ValueError(f"{level} sets no core_width")
        (out / level.name).write_text(changed)
        return

    # each standard cell of the global placement twice
    if case == "doubled_cells":
        placement = Def(args.global_def)
        added = []
        for k, found in placement.components():
            if found.group(3) in masters and masters[found.group(3)]["class"] != "BLOCK":
                added.append(found.group(0).replace(f"- {found.group(2)} ", f"- {found.group(2)}_doubled ", 1) + "\n")
        cells = [c for c in read_def(args.global_def)["components"].values()
                 if masters[c["master"]]["class"] != "BLOCK"]
        if len(added) != len(cells):
            raise ValueError(f"{len(added)} of {len(cells)} cells could be read for a copy")
        end = next(k for k, line in enumerate(placement.lines) if line.startswith("END COMPONENTS"))
        start = next(k for k, line in enumerate(placement.lines) if line.startswith("COMPONENTS "))
        count = int(placement.lines[start].split()[1])
        placement.lines[start] = f"COMPONENTS {count + len(added)} ;\n"
        placement.lines[end:end] = added
        placement.write(out / "global.def")
        return

    # the coefficient memory five rows south of its place
    if case == "coefficient_moved":
        for k, found in layout.components():
            if found.group(2).startswith(settings["coefficient_unit"] + ".") and \
                    masters.get(found.group(3), {}).get("class") == "BLOCK":
                row = masters["sg13g2_inv_1"]["size"][1]
                layout.place(k, found.group(4), int(found.group(5)) - round(5 * row * units))
                layout.write(out / "acx.def")
                return
        raise ValueError("no coefficient memory")

    # every cell of the band units squeezed into the middle, at the band's height
    if case == "band_moved":
        patterns = tcl_list(settings["band_cells"])
        west = float(settings["core_margin_x"])
        column_east = max(boxes[name][2] for name in unit_macros(boxes, settings["codebook_unit"]))
        moved = 0
        for k, found in layout.components():
            name = found.group(2).replace("\\", "")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) and \
                    masters[found.group(3)]["class"] != "BLOCK":
                x = column_east + halo + 5.0 + (int(found.group(4)) / units - west) * 0.6
                layout.place(k, round(x / site) * round(site * units), found.group(5))
                moved += 1
        if not moved:
            raise ValueError("no cell of the band units")
        layout.write(out / "acx.def")
        return

    # the level's frozen pin table with core_clk one track east, named by a copy of the level's settings
    if case == "frozen_moved":
        level = Path(args.settings[-1])
        if not settings["pin_table"]:
            raise ValueError(f"{level} names no frozen pin table")
        lines = Path(settings["pin_table"]).read_text().splitlines(keepends=True)
        for k, line in enumerate(lines):
            words = line.split()
            if words[:2] == ["pin", "core_clk"]:
                words[4], words[6] = f"{float(words[4]) + 0.48:.3f}", f"{float(words[6]) + 0.48:.3f}"
                lines[k] = " ".join(words) + "\n"
                break
        else:
            raise ValueError(f"{settings['pin_table']} has no core_clk")
        (out / "pins.tsv").write_text("".join(lines))
        text = level.read_text()
        changed = re.sub(r"(?m)^set pin_table \S+$", f"set pin_table {out / 'pins.tsv'}", text)
        if changed == text:
            raise ValueError(f"{level} sets no pin_table")
        (out / level.name).write_text(changed)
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
