#!/usr/bin/env python3
"""Writes a copy of the compact floorplan's placed DEF, global placement, settings or derived pin table with one
fault in it."""

import math
import re
import sys
from pathlib import Path

sys.path[:0] = [str(Path(__file__).resolve().parents[3] / "scripts"), str(Path(__file__).resolve().parents[1])]
from check_floorplan import density_regions, read_def, tcl_list, unit_macros
from floorplan_bad_edits import Def, core_of, fill_band, make_case, parse_args, read_placed

CASES = ["flipped_macro", "pin_order", "host_pin", "dense_region", "small_core", "doubled_cells",
         "coefficient_moved", "band_moved", "frozen_moved"]


def break_files(case, args, settings, masters, out):
    layout, placed, boxes = read_placed(args.placed_def, masters)
    units = layout.units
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
        fill_band(placement, components, masters, regions, boxes, halo, units)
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
        squeezed_x = lambda found: column_east + halo + 5.0 + (int(found.group(4)) / units - west) * 0.6
        moves = [(k, round(squeezed_x(found) / site) * round(site * units), found.group(5))
                 for k, found in layout.matching(patterns) if masters[found.group(3)]["class"] != "BLOCK"]
        layout.place_all(moves, "no cell of the band units")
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


def main():
    make_case(parse_args(__doc__.splitlines()[0], CASES), break_files)


if __name__ == "__main__":
    main()
