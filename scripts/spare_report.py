#!/usr/bin/env python3
"""Writes the spare-cell report of a placed DEF: cells by master, and groups by grid point and region."""

import argparse
import hashlib
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (ROOT, TIE_CELLS, group_places, macro_boxes, placed_box, read_def,
                             read_lef, read_settings, spare_grid, spare_groups, tcl_list)

REGIONS = {"base": "base grid", "centre_channel": "centre channel", "central_band": "central band"}


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x1 and box[2] >= x2)
        covered, top = 0.0, None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (x2 - x1)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed DEF")
    parser.add_argument("report", type=Path)
    parser.add_argument("--settings", action="append", help="flow settings, later files override; "
                        "default flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings or [ROOT / "flow" / "settings.tcl"])
    lef_files = [settings["cell_lef"]] + [f"{settings['sram_dir']}/lef/{name}.lef"
                                           for name in tcl_list(settings["sram_macros"])]
    masters = read_lef(lef_files)
    layout = read_def(args.def_file)
    components = layout["components"]
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core = (margin_x, margin_y, margin_x + float(settings["core_width"]), margin_y + float(settings["core_height"]))
    pitch = float(settings["spare_pitch"])
    halo = float(settings["macro_halo"])

    groups = spare_groups(components, settings)
    if not groups:
        sys.exit(f"spare_report: {args.def_file} has no instance named {settings['spare_prefix']}*")
    boxes = macro_boxes(components, masters)
    dense, points = spare_grid(settings, core, boxes, layout["blockages"])
    places = group_places(groups, components, masters, points, pitch)

    # region areas, the macros and their halos left out
    keepouts = [clip((b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo), core) for b in boxes.values()]
    keepouts += [clip(box, core) for box in layout["blockages"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = {region: (box[2] - box[0]) * (box[3] - box[1]) for region, box in dense.items()}
    areas["base"] = core_area - union_area(list(dense.values()) + keepouts)

    # cells by master
    group_list = tcl_list(settings["spare_group"])
    members = dict(zip(group_list[0::2], group_list[1::2]))
    by_master = {}
    for cells in groups.values():
        for member, name in cells.items():
            entry = by_master.setdefault(components[name]["master"], {"members": set(), "count": 0})
            entry["members"].add(member)
            entry["count"] += 1
    order = list(dict.fromkeys(list(members.values()) + [cell for cell, _ in TIE_CELLS.values()]))
    natural = lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
    master_rows = [(f"``{master}``", ", ".join(sorted(by_master[master]["members"], key=natural)),
                    by_master[master]["count"]) for master in order if master in by_master]
    master_rows += [(f"``{master}``", ", ".join(sorted(entry["members"], key=natural)), entry["count"])
                    for master, entry in sorted(by_master.items()) if master not in order]
    cell_count = sum(entry["count"] for entry in by_master.values())
    master_rows.append(("Total", "", cell_count))

    # groups by region
    region_of = {}
    for group, (_, point) in places.items():
        region_of[group] = points[point][2] if point is not None else None
    region_rows = []
    for region, label in REGIONS.items():
        if region != "base" and region not in dense:
            continue
        found = sum(1 for value in region_of.values() if value == region)
        planned = sum(1 for point in points if point[2] == region)
        area = areas[region] / 1e6
        box = dense.get(region, core)
        extent = f"{box[0]:.2f}, {box[1]:.2f} to {box[2]:.2f}, {box[3]:.2f}"
        plan = (1 if region == "base" else 2) / (pitch / 1000) ** 2
        region_rows.append((label.capitalize(), extent, f"{area:.3f}", planned, found, f"{found / area:.1f}",
                            f"{plan:.1f}"))
    off_grid = sorted(group for group, region in region_of.items() if region is None)

    # groups by grid point
    group_rows = []
    for group in sorted(groups, key=natural):
        point = places[group][1]
        cells = [placed_box(components[name], masters) for name in groups[group].values()
                 if components[name]["status"] is not None]
        origin = (min(b[0] for b in cells), min(b[1] for b in cells)) if cells else None
        grid = f"{points[point][0]:.2f}, {points[point][1]:.2f}" if point is not None else "none"
        where = f"{origin[0]:.2f}, {origin[1]:.2f}" if origin else "unplaced"
        region = REGIONS[points[point][2]] if point is not None else "none"
        group_rows.append((f"``{group}``", grid, where, region))

    stamps = sorted(path.name for path in args.def_file.parent.glob("stamp.*"))
    digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()[:16]
    stage = f"stage stamp ``{stamps[0][len('stamp.'):]}``, " if stamps else ""
    flops = sum(1 for cells in groups.values() for name in cells.values()
                if "Q" in masters[components[name]["master"]]["pins"])
    dense_pitch = pitch / 2 ** 0.5
    paragraph = lambda text: textwrap.wrap(text, 100, break_on_hyphens=False) + [""]
    lines = [
        "Spare cells of release 1.2",
        "==========================",
        "",
        *paragraph(f"This page is generated by ``scripts/spare_report.py`` from the placed layout "
                   f"``{args.def_file}`` ({stage}DEF SHA-256 ``{digest}``) and is not edited by hand. It is "
                   f"written again with::"),
        f"    python3 scripts/spare_report.py {args.def_file} {args.report}"
        + "".join(f" --settings {path}" for path in args.settings or []),
        "",
        *paragraph(f"The layout holds {len(groups)} spare groups of {len(members)} cells each, with the tie "
                   f"cells that hold their inputs, {cell_count} cells in all, of which {flops} are flops. A "
                   f"group stands near a grid point of {pitch:.0f} um pitch over the rows. The centre channel "
                   f"and the central band take a grid of their own at {dense_pitch:.0f} um, spread evenly over "
                   f"each region, for twice the density. Grid points on a macro or its {halo:.0f} um halo are "
                   f"left out. The spare rule of the floorplan check holds the flops' clock pins on ``core_clk``, "
                   f"every other input of a spare cell on a tie cell and every output open."),
        "By master",
        "---------",
        "",
        *table(["Master", "Members", "Cells"], master_rows),
        "By region",
        "---------",
        "",
        *paragraph("The base grid covers the core outside the two dense regions. Each region's area leaves "
                   "out the macros and their halos, and the density is in groups per mm2 of that area. The "
                   "planned density is one group per square of the pitch, and two over the dense regions. "
                   "The measured and planned densities differ because whole grid points fall in or out of "
                   "each region's box."),
        *table(["Region", "Box (um)", "Area (mm2)", "Grid points", "Groups", "Groups per mm2", "Planned per mm2"],
               region_rows),
    ]
    if off_grid:
        lines += paragraph(f"Groups on no grid point: {', '.join(off_grid)}.")
    lines += [
        "By group",
        "--------",
        "",
        *paragraph("The grid point is the one nearest to the centre of the group's cells. The group "
                   "position is the south-west corner of its cells."),
        *table(["Group", "Grid point (um)", "Group position (um)", "Region"], group_rows),
    ]
    args.report.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"spare_report: {len(groups)} groups, {cell_count} cells written to {args.report}")


if __name__ == "__main__":
    main()
