#!/usr/bin/env python3
"""Tables of floorplan candidates for the record of the floorplan choice, in reStructuredText."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

from check_floorplan import (ROOT, Netlist, index_of, lanes5_regions, placed_box, read_def, read_def_regions, read_lef,
                             read_settings, tcl_list)

TILE = 200.0
FLOP_MARKS = ("dfr", "sdfr", "dll")
CLOCK_PINS = ("CLK", "A_CLK")
QUADRANTS = ["north-west", "north-east", "south-west", "south-east"]
TARGET_REGISTERS = ("u_vq.target*", "u_vq.g_lane*.u_lane.target*")
BEST_REGISTERS = "u_vq.u_best.*"
LAST_LANE_KEYS = "u_vq.g_lane[[]4[]].u_lane.result_key*"
THROUGH_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+")
LANES5_LINE = (r"^floorplan: lane gaps ([\d.]+), ([\d.]+), ([\d.]+) um, central band ([\d.]+) um, middle ([\d.]+) um, "
               r"narrowest channel ([\d.]+) um$")


class RecordError(Exception):
    pass


def stage_done(build, stage):
    folder = build / stage
    if not any(folder.glob("stamp.*")):
        raise RecordError(f"{folder} has no stamp, so the {stage} stage is not complete")


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")


def last_match(pattern, text, path):
    found = re.findall(pattern, text, flags=re.M)
    if not found:
        raise RecordError(f"{path} has no line matching '{pattern}'")
    return found[-1]


def group(number):
    return f"{number:,.0f}"


# floorplan step

def five_lane(build):
    """Whether the build's floorplan is the five-lane arrangement, by the lane gap line of its log."""
    path = build / "floorplan" / "floorplan.log"
    return re.search(LANES5_LINE, read_text(path), flags=re.M) is not None


def floorplan_figures(build):
    path = build / "floorplan" / "floorplan.log"
    text = read_text(path)
    rows = []
    utilization = last_match(r"^floorplan: core [\d.]+ x [\d.]+ um, \d+ um2, utilization ([\d.]+)%$", text, path)
    rows.append(("utilization", f"{utilization}%"))
    if five_lane(build):
        return rows + lanes5_floorplan_figures(text, path)
    gaps = last_match(r"^floorplan: lane gaps ([\d.]+) and ([\d.]+) um, central band ([\d.]+) um, "
                      r"middle ([\d.]+) um$", text, path)
    rows += [("lane gap 0/1", f"{gaps[0]} um"), ("lane gap 2/3", f"{gaps[1]} um"),
             ("central band", f"{gaps[2]} um"), ("middle", f"{gaps[3]} um")]
    channels = last_match(r"^floorplan: pin channels ([\d.]+) and ([\d.]+) um, back channel ([\d.]+) um, "
                          r"south strip ([\d.]+) um$", text, path)
    rows += [("pin channel 2/3", f"{channels[0]} um"), ("pin channel 0/1", f"{channels[1]} um"),
             ("back channel", f"{channels[2]} um"), ("south strip", f"{channels[3]} um")]
    for region in ("lane_gap_0_1", "lane_gap_2_3", "central_band", "search_shared", "pin_channel_0_1",
                   "pin_channel_2_3"):
        members = last_match(rf"^floorplan: region {region} holds (\d+) cells", text, path)
        rows.append((f"{region} members", members))
    return rows


def lanes5_floorplan_figures(text, path):
    gaps = last_match(LANES5_LINE, text, path)
    rows = [("lane gap 0/1", f"{gaps[0]} um"), ("lane gap 2/3", f"{gaps[1]} um"), ("lane gap 4", f"{gaps[2]} um"),
            ("central band", f"{gaps[3]} um"), ("middle", f"{gaps[4]} um"), ("narrowest channel", f"{gaps[5]} um")]

    # bank 4's end of the column and the coefficient memory's place, from the macro lines
    places = re.findall(r"^floorplan: (\S+u_macro)\s+\S+\s+([\d.]+)\s+([\d.]+)\s+(R0|MX|MY|R180)$", text, flags=re.M)
    places = {name.replace("\\", ""): (float(x), float(y), orient) for name, x, y, orient in places}
    banks = {index_of(name): place for name, place in places.items() if name.startswith("u_vq.g_lane[")}
    coefficient = [place for name, place in places.items() if name.startswith("u_coefmem.")]
    if sorted(banks) != [0, 1, 2, 3, 4] or len(coefficient) != 1:
        raise RecordError(f"{path}: found the places of banks {sorted(banks)} and {len(coefficient)} coefficient "
                          f"memories, not banks 0 to 4 and one")
    heights = sorted(place[1] for place in banks.values())
    end = {heights[0]: "south end", heights[-1]: "north end"}.get(banks[4][1], "inside the column")
    rows.append(("bank 4", f"{end}, {banks[4][2]}"))
    rows.append(("coefficient memory", f"({coefficient[0][0]:.2f}, {coefficient[0][1]:.2f}) um, {coefficient[0][2]}"))
    for region in ("lane_gap_0_1", "lane_gap_2_3", "lane_gap_4", "central_band", "search_shared", "north_middle"):
        members = last_match(rf"^floorplan: region {region} holds (\d+) cells", text, path)
        rows.append((f"{region} members", members))
    return rows


# regions and densities at global placement

def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def covered_area(region, boxes):
    """Area of the region under the union of the boxes."""
    clipped = [(max(b[0], region[0]), max(b[1], region[1]), min(b[2], region[2]), min(b[3], region[3]))
               for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({v for b in clipped for v in (b[0], b[2])})
    ys = sorted({v for b in clipped for v in (b[1], b[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(b[0] <= x1 and x2 <= b[2] and b[1] <= y1 and y2 <= b[3] for b in clipped):
                area += (x2 - x1) * (y2 - y1)
    return area


def core_box(layout, masters, path):
    rows = layout["rows"]
    if not rows:
        raise RecordError(f"{path} has no rows, so the core is unknown")
    height = masters["sg13g2_inv_1"]["size"][1]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] * r[3] for r in rows),
            max(r[1] for r in rows) + height)


def unit_banks(boxes, unit, path):
    banks = {index_of(name): box for name, box in boxes.items()
             if fnmatch.fnmatchcase(name, f"{unit}.*u_macro")}
    if sorted(banks) != [0, 1, 2, 3]:
        raise RecordError(f"{path}: found banks {sorted(banks)} of {unit}, not 0 to 3")
    return banks


def regions(layout, masters, settings, path):
    halo = float(settings["macro_halo"])
    core = core_box(layout, masters, path)
    boxes = {name: placed_box(c, masters) for name, c in layout["components"].items()
             if masters[c["master"]]["class"] == "BLOCK" and c["status"] is not None}
    if len([name for name in boxes if fnmatch.fnmatchcase(name, f"{settings['codebook_unit']}.*u_macro")]) == 5:
        try:
            areas = lanes5_regions(settings, core, boxes, read_def_regions(path, layout["units"])[0])
        except (OSError, ValueError) as error:
            raise RecordError(f"{path}: {error}")
        keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
        return core, boxes, {name: (box, box_area(box) - covered_area(box, keepouts)) for name, box in areas.items()}
    codebook = unit_banks(boxes, settings["codebook_unit"], path)
    frame = unit_banks(boxes, settings["frame_buffer_unit"], path)
    column_lx = min(b[0] for b in codebook.values())
    column_ux = max(b[2] for b in codebook.values())
    frame_lx = min(b[0] for b in frame.values())
    frame_ux = max(b[2] for b in frame.values())
    between = lambda banks, low, high, lx, ux: (lx, banks[low][3], ux, banks[high][1])
    areas = {
        "lane_gap_0_1": between(codebook, 0, 1, column_lx, column_ux),
        "lane_gap_2_3": between(codebook, 2, 3, column_lx, column_ux),
        "central_band": between(codebook, 1, 2, core[0], column_ux),
        "middle": (column_ux + halo, core[1], frame_lx - halo, core[3]),
        "pin_channel_0_1": (frame_lx, frame[1][3], core[2], frame[0][1]),
        "pin_channel_2_3": (frame_lx, frame[3][3], core[2], frame[2][1]),
        "south_strip": (frame_lx, core[1], frame_ux, min(b[1] for b in frame.values())),
    }
    for name, box in areas.items():
        if box[0] >= box[2] or box[1] >= box[3]:
            raise RecordError(f"{path}: region {name} is empty, the banks are not where the plan has them")
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    return core, boxes, {name: (box, box_area(box) - covered_area(box, keepouts)) for name, box in areas.items()}


def placement_figures(build, masters, settings):
    path = build / "place" / "global.def"
    layout = read_layout(path, masters)
    core, boxes, areas = regions(layout, masters, settings, path)
    cells = [c for c in layout["components"].values() if masters[c["master"]]["class"] != "BLOCK"]
    unplaced = [c for c in cells if c["status"] is None]
    if unplaced:
        raise RecordError(f"{path} holds {len(unplaced)} unplaced cells")
    area = lambda c: masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
    macro_area = sum(box_area(box) for box in boxes.values())
    cell_area = sum(area(c) for c in cells)
    rows = [("utilization", f"{100 * (cell_area + macro_area) / box_area(core):.1f}%")]
    centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2, area(c)) for c in cells for b in [placed_box(c, masters)]]
    for name, (box, free) in areas.items():
        used = sum(a for x, y, a in centres if box[0] <= x < box[2] and box[1] <= y < box[3])
        rows.append((name, f"{group(used)} of {group(free)} um2, {100 * used / free:.1f}%"))
    return rows, layout, core


# placement and repair, global route

def place_figures(build):
    path = build / "place" / "place.log"
    text = read_text(path)
    before = last_match(r"^place: setup before repair\n(?:.*\n){0,3}?worst slack max (-?[\d.]+)$", text, path)
    after = last_match(r"^place: setup after placement\n((?:.*\n){0,6})", text, path)
    figures = {}
    for key, pattern in (("worst", r"^worst slack max (-?[\d.]+)$"), ("wns", r"^wns max (-?[\d.]+)$"),
                         ("tns", r"^tns max (-?[\d.]+)$"),
                         ("area", r"^Design area (\d+) um\^2 (\d+)% utilization\.$")):
        found = re.search(pattern, after, flags=re.M)
        if not found:
            raise RecordError(f"{path}: no '{pattern}' after 'place: setup after placement'")
        figures[key] = found.groups()
    rows = [("worst slack before repair", f"{float(before):.2f} ns"),
            ("worst slack after repair", f"{float(figures['worst'][0]):.2f} ns"),
            ("wns after repair", f"{float(figures['wns'][0]):.2f} ns"),
            ("tns after repair", f"{float(figures['tns'][0]):.2f} ns"),
            ("design area", f"{group(int(figures['area'][0]))} um2, {figures['area'][1]}%")]

    # the last global route of the log
    start = text.rfind("Final congestion report")
    if start < 0:
        raise RecordError(f"{path} has no final congestion report")
    route = text[start:]
    total = last_match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", route, path)
    tightest = last_match(r"GRT-9011\] Tightest area (\([\d., ]+\) \([\d., ]+\)) um: (\d+)% of what detailed "
                          r"routing can fill; ([\d.]+)% of the die is above 100%", route, path)
    length = last_match(r"GRT-0018\] Total wirelength: (\d+) um", route, path)
    route_rows = [("total overflow", group(int(total))), ("tightest area", f"{tightest[0]} um, {tightest[1]}%"),
                  ("die above 100%", f"{tightest[2]}%"), ("total wirelength", f"{group(int(length))} um")]
    return rows, route_rows


def overflow_map(build, die):
    path = build / "place" / "congestion.rpt"
    tiles = {}
    marker = None
    markers = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.strip()
        if not words or words.startswith("srcs:"):
            continue
        if words.startswith("violation type:"):
            marker = {}
            markers.append(marker)
            continue
        comment = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:-?\d+", words)
        bbox = re.fullmatch(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\)( on Layer \S*)?", words)
        if marker is None or not (comment or bbox):
            raise RecordError(f"{path} line {number} cannot be read: {words[:80]}")
        if comment:
            marker["over"] = int(comment.group(2)) - int(comment.group(1))
        else:
            x1, y1, x2, y2 = (float(v) for v in bbox.groups()[:4])
            marker["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)
    columns = math.ceil((die[2] - die[0]) / TILE)
    rows = math.ceil((die[3] - die[1]) / TILE)
    for k, marker in enumerate(markers, 1):
        if "over" not in marker or "centre" not in marker:
            raise RecordError(f"{path}: marker {k} lacks its capacity, usage or box")
        x, y = marker["centre"]
        i = min(columns - 1, max(0, int((x - die[0]) // TILE)))
        j = min(rows - 1, max(0, int((y - die[1]) // TILE)))
        tiles[(i, j)] = tiles.get((i, j), 0) + marker["over"]

    width = max([5] + [len(str(v)) + 1 for v in tiles.values()])
    lines = ["y \\ x " + "".join(f"{die[0] + i * TILE:>{width}.0f}" for i in range(columns))]
    for j in reversed(range(rows)):
        cells = "".join(f"{tiles[(i, j)] if tiles.get((i, j)) else '.':>{width}}" for i in range(columns))
        lines.append(f"{die[1] + j * TILE:>5.0f} {cells}")
    lines.append(f"{len(markers)} markers, {sum(tiles.values())} tracks over capacity")
    return lines


# worst setup path

def worst_path(build):
    path = build / "place" / "timing_slow.rpt"
    text = read_text(path)
    paths = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not paths:
        raise RecordError(f"{path} holds no path")
    found = []
    for k, body in enumerate(paths, 1):
        start = re.search(r"^Startpoint: (\S+)(.*)$", body, flags=re.M)
        end = re.search(r"^Endpoint: (\S+)(.*)(?:\n\s+(\(.+\)))?$", body, flags=re.M)
        kind = re.search(r"^Path Group: (.+)$", body, flags=re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", body, flags=re.M)
        if not (start and end and kind and slack):
            raise RecordError(f"{path}: path {k} lacks its startpoint, endpoint, group or slack")
        check = (end.group(2).strip() or end.group(3) or "").strip("()")
        found.append((float(slack.group(1)), start.group(1), start.group(2).strip(), end.group(1), check,
                      kind.group(1)))
    slack, start, origin, end, check, kind = min(found, key=lambda p: p[0])
    return [("startpoint", f"``{start}`` {origin}".rstrip()), ("endpoint", f"``{end}``"),
            ("path group", kind + (f", {check}" if check else "")), ("slack", f"{slack:.2f} ns")]


# clock trunk

def pin_centre(component, masters, pin):
    width, height = masters[component["master"]]["size"]
    rects = masters[component["master"]]["pins"][pin]["rects"]
    x = (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2
    y = (min(r[2] for r in rects) + max(r[4] for r in rects)) / 2
    orient = component["orient"]
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    if orient not in ("N", "S", "FN", "FS"):
        raise RecordError(f"orientation {orient} is not handled")
    return component["x"] + x, component["y"] + y


def clock_figures(build, masters, core):
    path = build / "place" / "acx.def"
    layout = read_layout(path, masters)
    components = layout["components"]
    pin = layout["pins"].get("core_clk")
    if pin is None or pin["x"] is None:
        raise RecordError(f"{path} has no placed core_clk pin")
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    manhattan = lambda a, b: abs(a[0] - b[0]) + abs(a[1] - b[1])

    is_macro = lambda c: masters[c["master"]]["class"] == "BLOCK"
    is_sink = lambda c: is_macro(c) or any(mark in c["master"] for mark in FLOP_MARKS)
    netlist = Netlist(layout, masters)
    stop = lambda inst: is_sink(components[inst])
    sinks = {name: [] for name in QUADRANTS}
    elsewhere = {}
    for name, c in components.items():
        if not is_sink(c):
            continue
        clock = next((p for p in CLOCK_PINS if p in masters[c["master"]]["pins"]), None)
        net = netlist.pin_net.get((name, clock)) if clock else None
        source = netlist.source(net, stop) if net else None
        if source is None:
            raise RecordError(f"{path}: the clock of {name} cannot be traced to a pin")
        if source != ("PIN", "core_clk"):
            label = source[1] if source[0] == "PIN" else components[source[0]]["master"]
            elsewhere[label] = elsewhere.get(label, 0) + 1
            continue
        x, y = pin_centre(c, masters, clock)
        side = ("north" if y >= centre[1] else "south") + "-" + ("east" if x >= centre[0] else "west")
        sinks[side].append((x, y))

    rows = [("core_clk pin to core centre", f"{manhattan((pin['x'], pin['y']), centre):.0f} um")]
    for quadrant in QUADRANTS:
        points = sinks[quadrant]
        if not points:
            raise RecordError(f"{path}: no core_clk sink in the {quadrant} quadrant")
        centroid = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        rows.append((f"{quadrant} sinks", str(len(points))))
        rows.append((f"{quadrant} centroid", f"{manhattan(centroid, centre):.0f} um"))
    return rows, elsewhere, layout


# search distances of the five-lane level

def is_register(component, masters):
    master = component["master"]
    return "Q" in masters[master]["pins"] and any(mark in master for mark in FLOP_MARKS)


def trunk_reach(layout, masters, settings, path):
    """Largest Manhattan distance from an output pin of a target register to an input pin of a lane cell that it
    drives through buffers and inverters alone, with the lane of that cell; scan inputs are left out."""
    components = layout["components"]
    netlist = Netlist(layout, masters)
    lane_cells = settings["lane_cells"]
    outputs = lambda inst: [pin for pin, info in masters[components[inst]["master"]]["pins"].items()
                            if info["direction"] == "OUTPUT"]
    targets = [name for name, c in components.items() if is_register(c, masters)
               and any(fnmatch.fnmatchcase(name, pattern) for pattern in TARGET_REGISTERS)]
    if not targets:
        raise RecordError(f"{path}: no register matches {' or '.join(TARGET_REGISTERS)}")
    reach = (-1.0, None)
    for target in targets:
        for pin in outputs(target):
            start = pin_centre(components[target], masters, pin)
            nets = [netlist.pin_net.get((target, pin))]
            seen = set()
            while nets:
                net = nets.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for inst, load in netlist.loads.get(net, []):
                    if inst == "PIN" or load in ("SCD", "SCE"):
                        continue
                    if THROUGH_CELLS.fullmatch(components[inst]["master"]):
                        nets += [netlist.pin_net.get((inst, out)) for out in outputs(inst)]
                    elif fnmatch.fnmatchcase(inst, lane_cells) and index_of(inst) >= 0:
                        end = pin_centre(components[inst], masters, load)
                        distance = abs(start[0] - end[0]) + abs(start[1] - end[1])
                        reach = max(reach, (distance, index_of(inst)))
    if reach[1] is None:
        raise RecordError(f"{path}: no target register drives a lane cell")
    return reach


def centroid(layout, masters, match, label, path):
    points = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for name, c in layout["components"].items()
              if is_register(c, masters) and match(name) and c["status"] is not None for b in [placed_box(c, masters)]]
    if not points:
        raise RecordError(f"{path}: no placed register of {label}")
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def search_figures(stages, masters, settings):
    """Trunk reach of the search targets and lane 4's distance to the running best, for each stage's layout."""
    rows = []
    for stage, (layout, path) in stages.items():
        distance, lane = trunk_reach(layout, masters, settings, path)
        rows.append((f"target trunk reach, {stage}", f"{distance:.0f} um, lane {lane}"))
    for stage, (layout, path) in stages.items():
        keys = centroid(layout, masters, lambda name: fnmatch.fnmatchcase(name, LAST_LANE_KEYS), "lane 4's result "
                        "keys", path)
        best = centroid(layout, masters, lambda name: fnmatch.fnmatchcase(name, BEST_REGISTERS), "the running best",
                        path)
        rows.append((f"lane 4 to running best, {stage}", f"{abs(keys[0] - best[0]) + abs(keys[1] - best[1]):.0f} um"))
    return rows


# output

def read_layout(path, masters):
    if not path.is_file():
        raise RecordError(f"{path} not found")
    try:
        layout = read_def(path)
    except (KeyError, IndexError, ValueError) as error:
        raise RecordError(f"{path} cannot be read: {error}")
    missing = sorted({c["master"] for c in layout["components"].values()} - set(masters))
    if missing:
        raise RecordError(f"{path}: no LEF for {', '.join(missing)}")
    return layout


def table(title, names, columns):
    """Simple table with one column per candidate; the rows' labels come from the first candidate."""
    labels = [label for label, _ in columns[0]]
    for name, rows in zip(names, columns):
        if [label for label, _ in rows] != labels:
            raise RecordError(f"the rows of {name} differ from those of {names[0]}")
    body = [["Figure"] + names] + [[label] + [rows[k][1] for rows in columns] for k, label in enumerate(labels)]
    widths = [max(len(row[i]) for row in body) for i in range(len(body[0]))]
    rule = "   " + "  ".join("=" * w for w in widths)
    line = lambda row: ("   " + "  ".join(cell.ljust(w) for cell, w in zip(row, widths))).rstrip()
    lines = [f".. table:: {title}", "", rule, line(body[0]), rule] + [line(row) for row in body[1:]] + [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("builds", nargs="+", type=Path, help="build folders of the candidates")
    parser.add_argument("--names", nargs="+", required=True, help="candidate names, one a build")
    args = parser.parse_args()
    if len(args.names) != len(args.builds):
        parser.error(f"{len(args.builds)} builds but {len(args.names)} names")

    results = {key: [] for key in ("floorplan", "global", "place", "route", "path", "clock", "search")}
    maps = []
    others = []
    try:
        settings = read_settings([ROOT / "flow" / "settings.tcl"])
        masters = read_lef([settings["cell_lef"]] + [f"{settings['sram_dir']}/lef/{name}.lef"
                                                      for name in tcl_list(settings["sram_macros"])])
        lanes5 = set()
        for build in args.builds:
            stage_done(build, "floorplan")
            stage_done(build, "place")
            lanes5.add(five_lane(build))
            if len(lanes5) > 1:
                raise RecordError(f"{build} is not of the same arrangement as {args.builds[0]}")
            results["floorplan"].append(floorplan_figures(build))
            rows, layout, core = placement_figures(build, masters, settings)
            results["global"].append(rows)
            place_rows, route_rows = place_figures(build)
            results["place"].append(place_rows)
            results["route"].append(route_rows)
            maps.append(overflow_map(build, layout["die"]))
            results["path"].append(worst_path(build))
            rows, elsewhere, placed = clock_figures(build, masters, core)
            results["clock"].append(rows)
            others.append(elsewhere)
            if five_lane(build):
                stages = {"global placement": (layout, build / "place" / "global.def"),
                          "after repair": (placed, build / "place" / "acx.def")}
                results["search"].append(search_figures(stages, masters, settings))

        output = [
            table("Floorplan step", args.names, results["floorplan"]),
            table("Global placement, before repair (cell area over free area)", args.names, results["global"]),
            table("Placement and repair, slow corner", args.names, results["place"]),
            table("Global route of the placement", args.names, results["route"]),
        ]
        for name, lines in zip(args.names, maps):
            output.append(f"Overflow of the global route of {name}, usage over capacity summed per "
                          f"{TILE:.0f} um tile, north up::\n")
            output.append("\n".join("   " + line for line in lines) + "\n")
        output.append(table("Worst path of the slow-corner setup report", args.names, results["path"]))
        output.append(table("Clock trunk reach, Manhattan from the core centre", args.names, results["clock"]))
        search = table("Search distances, Manhattan", args.names, results["search"]) if results["search"] else None
    except (RecordError, RuntimeError, OSError, KeyError) as error:
        print(f"floorplan_record: {error}", file=sys.stderr)
        return 1

    left = "; ".join(f"{name} " + ", ".join(f"{count} on {label}" for label, count in sorted(other.items()))
                     for name, other in zip(args.names, others) if other)
    output.append("A geometric figure of the placed layout, not of a clock tree. The sinks are the flip-flops and "
                  "macros whose clock pin traces to core_clk, split at the core centre, and each centroid row "
                  "gives the distance to their centroid" + (f" (left out: {left})." if left else "."))
    if search:
        output.append("\n" + search)
        output.append("The trunk reach is the longest distance from an output pin of a target register "
                      f"({' or '.join(TARGET_REGISTERS)}) to an input pin of a lane cell that it drives through "
                      "buffers and inverters alone, scan inputs left out, with the lane of that cell. The distance to "
                      "the running best is between the centroids of lane 4's result key registers and of the "
                      f"registers of {BEST_REGISTERS}.")
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
