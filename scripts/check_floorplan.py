#!/usr/bin/env python3
"""Holds a placed layout to the floorplan and scan targets of the flow settings."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = [
    ("west", ["host_req_*", "host_rsp_*"]),
    ("south", ["s_axis_*", "m_axis_*", "core_clk", "core_rst_n"]),
    ("north", ["ring_*", "bist_*", "scan_en", "test_mode", "scan_in*", "scan_out*"]),
]
TEST_PINS = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
THROUGH_PINS = ["CLK", "A"]
TIE_CELLS = {"lo": ("sg13g2_tielo", "L_LO"), "hi": ("sg13g2_tiehi", "L_HI")}

# five-lane column for each last_bank_end, with the banks from south to north, each bank's orientation and the
# banks south and north of each lane gap
LANES5_COLUMNS = {
    "north": {"order": [0, 1, 2, 3, 4], "orients": ["FS", "N", "FS", "N", "N"],
              "gaps": {"0_1": (0, 1), "2_3": (2, 3), "4": (3, 4)}},
    "south": {"order": [4, 0, 1, 2, 3], "orients": ["FS", "N", "FS", "N", "FS"],
              "gaps": {"0_1": (0, 1), "2_3": (2, 3), "4": (4, 0)}},
}
LANES5_REGIONS = ["lane_gap_0_1", "lane_gap_2_3", "lane_gap_4", "central_band", "search_shared", "north_middle"]
ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


class Results:
    def __init__(self):
        self.failed = []

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def read_settings(files):
    script = "".join(f"source {{{Path(f).resolve()}}}\n" for f in files)
    script += f"source {{{ROOT / 'flow' / 'kit.tcl'}}}\n"
    script += "foreach name [lsort [info globals]] {\n"
    script += "  if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive}} continue\n"
    script += "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
    script += "}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"settings could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", text)]


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_netlist(path, masters):
    """Instances of a flat netlist by name, with their masters."""
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    instances = {}
    for statement in text.split(";"):
        statement = re.sub(r"^\s*(endmodule\b\s*)*", "", statement)
        words = statement.split()
        if not words or words[0] in keywords:
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\(", statement)
        if not match or match.group(1) not in masters:
            raise ValueError(f"{path}: cannot read the statement '{' '.join(words[:3])} ...'")
        instances[unescape(match.group(2))] = match.group(1)
    return instances


def statements(tokens, start, end_word):
    """Yields the statements of a DEF section as token lists, up to END end_word."""
    i = start
    current = []
    while i < len(tokens):
        token = tokens[i]
        if token == "END" and i + 1 < len(tokens) and tokens[i + 1] == end_word and not current:
            return
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
        i += 1
    raise ValueError(f"DEF section {end_word} has no end")


def read_def(path):
    tokens = Path(path).read_text().split()
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "signal_layers": set(), "rows": [],
              "blockages": []}
    index = {}
    for i, token in enumerate(tokens):
        if token == "ROW" and tokens[i + 6] == "DO":
            layout["rows"].append(tuple(float(tokens[i + k]) for k in (3, 4, 7, 11)))
        if token == "PLACEMENT" and tokens[i - 1] == "-":
            if tokens[i + 1:i + 3] != ["RECT", "("] or tokens[i + 10] != ";":
                raise ValueError(f"unparsed placement blockage: {' '.join(tokens[i - 1:i + 11])}")
            layout["blockages"].append(tuple(float(tokens[i + k]) for k in (3, 4, 7, 8)))
        if token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[i - 1] != "END" and token not in index:
            index[token] = i + 3
        if token == "UNITS" and "units" not in layout:
            layout["units"] = float(tokens[i + 3])
        if token == "DIEAREA" and "die" not in layout:
            layout["die"] = tuple(float(tokens[i + k]) for k in (2, 3, 6, 7))
    units = layout["units"]
    layout["die"] = tuple(value / units for value in layout["die"])
    layout["rows"] = [(x / units, y / units, count, step / units) for x, y, count, step in layout["rows"]]
    layout["blockages"] = [tuple(value / units for value in box) for box in layout["blockages"]]

    for statement in statements(tokens, index["COMPONENTS"], "COMPONENTS"):
        name, master = statement[1], statement[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        for k, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry.update(status=word, x=float(statement[k + 2]) / units, y=float(statement[k + 3]) / units,
                             orient=statement[k + 5])
        layout["components"][unescape(name)] = entry

    for statement in statements(tokens, index["PINS"], "PINS"):
        name = statement[1]
        use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
        entry = {"layers": [], "x": None, "y": None, "direction": "", "shapes": [], "orients": set(),
                 "supply": "SPECIAL" in statement or use in ("POWER", "GROUND")}
        port_shapes = []
        for k, word in enumerate(statement):
            if word == "LAYER":
                entry["layers"].append(statement[k + 1])
                start = statement.index("(", k)
                corners = [float(statement[start + j]) for j in (1, 2, 5, 6)]
                port_shapes.append((statement[k + 1], *corners))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = float(statement[k + 2]), float(statement[k + 3])
                entry["x"], entry["y"] = x / units, y / units
                entry["orients"].add(statement[k + 5])
                for layer, x1, y1, x2, y2 in port_shapes:
                    entry["shapes"].append((layer, (x + x1) / units, (y + y1) / units, (x + x2) / units,
                                            (y + y2) / units))
                port_shapes = []
            elif word == "DIRECTION":
                entry["direction"] = statement[k + 1]
        if not entry["supply"]:
            layout["pins"][name] = entry

    for statement in statements(tokens, index["NETS"], "NETS"):
        name = unescape(statement[1])
        connections = []
        k = 2
        while k < len(statement) and statement[k] == "(":
            connections.append((unescape(statement[k + 1]), statement[k + 2]))
            k += 4
        for j in range(k, len(statement)):
            if statement[j] in ("ROUTED", "FIXED", "COVER", "NEW") and j + 1 < len(statement):
                layout["signal_layers"].add(statement[j + 1])
        layout["nets"][name] = connections

    if "SPECIALNETS" in index:
        for statement in statements(tokens, index["SPECIALNETS"], "SPECIALNETS"):
            for j, word in enumerate(statement):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and j + 1 < len(statement):
                    layout["special_layers"].add(statement[j + 1])
    return layout


def read_pin_table(path):
    """Outline and signal pin shapes of the frozen pin table, without the supply pins (INOUT)."""
    outline = None
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "outline" and len(words) == 5:
                outline = tuple(float(value) for value in words[1:])
                continue
            if words[0] == "pin" and len(words) == 8:
                name, direction, layer = words[1:4]
                shape = (layer, *(float(value) for value in words[4:]))
                if direction != "INOUT":
                    pins.setdefault(name, {"direction": direction, "shapes": []})["shapes"].append(shape)
                continue
        except ValueError:
            pass
        raise ValueError(f"{path} line {number} cannot be read: {line}")
    if outline is None or not pins:
        raise ValueError(f"{path} has no outline or no signal pin")
    return outline, pins


def compare_pins(layout, die, outline, frozen):
    rounded = lambda shapes: sorted((shape[0], *(round(value, 3) for value in shape[1:])) for shape in shapes)
    text = lambda shapes: ", ".join(f"{layer} ({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f})"
                                    for layer, x1, y1, x2, y2 in rounded(shapes))
    differences = []
    if any(abs(a - b) > 5e-4 for a, b in zip(die, outline)):
        differences.append(f"die {' '.join(f'{v:.3f}' for v in die)}, frozen {' '.join(f'{v:.3f}' for v in outline)}")
    pins = {unescape(name): pin for name, pin in layout["pins"].items()}
    for name in sorted(set(pins) | set(frozen)):
        if name not in frozen:
            differences.append(f"{name} is not in the table")
        elif name not in pins:
            differences.append(f"{name} is missing")
        elif pins[name]["orients"] - {"N"}:
            differences.append(f"{name} is placed with orientation {', '.join(sorted(pins[name]['orients']))}, "
                               f"not N")
        elif rounded(pins[name]["shapes"]) != rounded(frozen[name]["shapes"]):
            differences.append(f"{name} at {text(pins[name]['shapes'])}, frozen at {text(frozen[name]['shapes'])}")
        elif pins[name]["direction"] != frozen[name]["direction"]:
            differences.append(f"{name} is {pins[name]['direction']}, frozen as {frozen[name]['direction']}")
    return differences


def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, masters):
    """Edge of a placed macro on which its signal pins lie, or None when they spread over several."""
    master = masters[component["master"]]
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            distances = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
            edges.add(min(distances, key=distances.get))
    if len(edges) != 1:
        return None
    edge = edges.pop()
    flips = {
        "N": {}, "FS": {"south": "north", "north": "south"}, "FN": {"west": "east", "east": "west"},
        "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    }
    if component["orient"] not in flips:
        return None
    return flips[component["orient"]].get(edge, edge)


def separation(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy)


def index_of(name):
    numbers = re.findall(r"\[(\d+)\]", name)
    return int(numbers[0]) if numbers else -1


class Netlist:
    """Drivers and loads of the placed netlist, by the LEF pin directions."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    direction = layout["pins"].get(pin, {}).get("direction", "")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                master = masters.get(layout["components"].get(inst, {}).get("master"))
                direction = master["pins"].get(pin, {}).get("direction") if master else None
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((inst, pin))

    def source(self, net, stop):
        """Driver of a net seen through buffers, inverters and clock gates; stop() ends the walk at a cell."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or stop(driver[0]):
                return driver
            for pin in THROUGH_PINS:
                if (driver[0], pin) in self.pin_net:
                    net = self.pin_net[(driver[0], pin)]
                    break
            else:
                return driver
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization and the lane area; "
                        "default synth/acx.v beside the placed stage")
    parser.add_argument("--chains", help="chain order; default chains.txt beside the placed DEF")
    parser.add_argument("--settings", action="append", help="flow settings, later files override; "
                        "default flow/settings.tcl")
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout: the placed utilization and the unit regions, which fill cells and "
                        "repair buffers change, are left to the check of the placed DEF")
    parser.add_argument("--used-spares", help="file of the spare instances that an ECO has used, one a line")
    parser.add_argument("--global", dest="global_def", help="global placement before repair, for the whole-core "
                        "utilization and the region densities of the compact floorplan and the region densities of "
                        "the five-lane floorplan; default global.def beside the placed DEF")
    parser.add_argument("--pin-table", help="pin table to hold the pins to while the settings name no frozen one; "
                        "default pins/pins.tsv in the floorplan stage beside the placed stage")
    args = parser.parse_args()

    results = Results()
    settings = read_settings(args.settings or [ROOT / "flow" / "settings.tcl"])
    number = lambda name: float(settings[name])
    lef_files = [settings["cell_lef"]] + [f"{settings['sram_dir']}/lef/{name}.lef"
                                           for name in tcl_list(settings["sram_macros"])]
    masters = read_lef(lef_files)
    layout = read_def(args.def_file)
    components = layout["components"]
    missing = sorted({c["master"] for c in components.values()} - set(masters))
    if missing:
        results.rule("masters", False, f"no LEF for {', '.join(missing)}")
        return 1

    netlist_file = args.netlist or Path(args.def_file).resolve().parent.parent / "synth" / "acx.v"
    try:
        netlist = read_netlist(netlist_file, masters)
    except (OSError, ValueError) as error:
        results.rule("netlist", False, str(error))
        return 1

    margin_x, margin_y = number("core_margin_x"), number("core_margin_y")
    core_width, core_height = number("core_width"), number("core_height")
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    core_area = core_width * core_height
    is_macro = lambda c: masters[c["master"]]["class"] == "BLOCK"
    macros = {name: c for name, c in components.items() if is_macro(c)}
    cells = {name: c for name, c in components.items() if not is_macro(c)}
    master_area = lambda master: masters[master]["size"][0] * masters[master]["size"][1]
    compact = settings.get("floorplan_arrangement") == "floorplan_compact.tcl"
    lanes5 = settings.get("floorplan_arrangement") == "floorplan_lanes5.tcl"

    # outline
    die = layout["die"]
    row_height = masters["sg13g2_inv_1"]["size"][1]
    rows = layout["rows"]
    row_box = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] * r[3] for r in rows),
               max(r[1] for r in rows) + row_height) if rows else (0.0, 0.0, 0.0, 0.0)
    die_wanted = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)
    same = lambda a, b: all(abs(x - y) < 1e-3 for x, y in zip(a, b))
    ok = same(die, die_wanted) and same(row_box, core)
    found = (f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, rows {row_box[2] - row_box[0]:.2f} x "
             f"{row_box[3] - row_box[1]:.2f} um at ({row_box[0]:.2f}, {row_box[1]:.2f})")
    outline_area = number("outline_cell_area") + number("outline_macro_area")
    aspect = number("outline_aspect")
    site_width = min((r[3] for r in rows), default=row_height)
    row_count = math.ceil(math.sqrt(outline_area / number("outline_utilization") / aspect) / row_height - 1e-6)
    site_count = math.ceil(aspect * row_count * row_height / site_width - 1e-6)
    derived = (site_count * site_width, row_count * row_height)
    derived_ok = same(derived, (core_width, core_height))
    if not derived_ok:
        results.rule("outline", False, f"the settings' core of {core_width:.2f} x {core_height:.2f} um is not the "
                     f"derived {derived[0]:.2f} x {derived[1]:.2f} um ({site_count} sites by {row_count} rows)")
    else:
        results.rule("outline", ok, f"{found}, as in the settings and their derivation" if ok else
                     f"{found}, not die {die_wanted[2]:.2f} x {die_wanted[3]:.2f} um and core {core_width:.2f} x "
                     f"{core_height:.2f} um at ({margin_x:.2f}, {margin_y:.2f})")

    # utilization
    twins = dict(zip(tcl_list(settings["scan_twins"])[0::2], tcl_list(settings["scan_twins"])[1::2]))
    start_macro_area = sum(master_area(master) for master in netlist.values() if masters[master]["class"] == "BLOCK")
    start_cell_area = sum(master_area(twins.get(master, master)) for master in netlist.values()
                          if masters[master]["class"] != "BLOCK")
    start_util = (start_cell_area + start_macro_area) / core_area
    low, high = number("utilization_min"), number("utilization_max")
    start_found = (f"{100 * start_util:.1f}% of the core, {start_cell_area:.0f} um2 of cells after scan replacement "
                   f"and {start_macro_area:.0f} um2 of macros")
    if compact or lanes5:
        # the compact and five-lane outlines were sized for this netlist, so a smaller one is a fault and not a note
        results.rule("utilization_start", low <= start_util <= high,
                     f"{start_found}, between {100 * low:.0f}% and {100 * high:.0f}%")
    else:
        results.rule("utilization_start", start_util <= high, f"{start_found}, at most {100 * high:.0f}%")
    if start_util < low and not (compact or lanes5):
        print(f"note: the netlist is smaller than the one the outline was derived from, {100 * start_util:.1f}% "
              f"of the core against {100 * outline_area / core_area:.1f}%")
    macro_area = sum(master_area(c["master"]) for c in macros.values())
    cell_area = sum(master_area(c["master"]) for c in cells.values())
    placed_util = (cell_area + macro_area) / core_area
    global_file = Path(args.global_def) if args.global_def else Path(args.def_file).resolve().parent / "global.def"
    if args.routed and compact:
        print("SKIP utilization_global, region_density: rules of the global placement")
    elif args.routed and lanes5:
        print("SKIP utilization_placed, region_density: rules of the placed DEF and its global placement, and a "
              "routed layout holds fill cells")
    elif args.routed:
        print("SKIP utilization_placed: a rule of the placed DEF, and a routed layout holds fill cells")
    elif compact:
        check_global(results, global_file, masters, settings, core)
    else:
        results.rule("utilization_placed", placed_util <= number("placed_utilization_max"),
                     f"{100 * placed_util:.1f}% placed, at most {100 * number('placed_utilization_max'):.0f}%")
        if lanes5:
            check_global(results, global_file, masters, settings, core, five_lane=True)

    # macros
    boxes = {}
    problems = []
    for name, c in sorted(macros.items()):
        if c["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"{name} unplaced")
            continue
        box = placed_box(c, masters)
        boxes[name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} outside the core")
        if any(abs(v * 200 - round(v * 200)) > 1e-6 for v in box[:2]):
            problems.append(f"{name} off the manufacturing grid")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ba, bb = boxes[a], boxes[b]
            if ba[0] < bb[2] and bb[0] < ba[2] and ba[1] < bb[3] and bb[1] < ba[3]:
                problems.append(f"{a} overlaps {b}")
    results.rule("macros_legal", not problems and len(boxes) > 0,
                 "; ".join(problems) if problems else f"{len(boxes)} macros inside the core, none overlapping")

    # channels between macros and standoff from pin edges
    channel = number("macro_channel")
    narrow = []
    nearest = (math.inf, "", "")
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            gap = separation(boxes[a], boxes[b])
            nearest = min(nearest, (gap, a, b))
            if gap < channel - 1e-6:
                narrow.append(f"{a} to {b} {gap:.2f} um")
    if lanes5 and not narrow and len(names) > 1:
        results.rule("channels", True, f"every macro channel at least {channel} um, the narrowest {nearest[0]:.2f} um "
                     f"from {nearest[1]} to {nearest[2]}")
    else:
        results.rule("channels", not narrow, "; ".join(narrow) if narrow else
                     f"every macro channel at least {channel} um")

    pin_edges = set()
    for pin in layout["pins"].values():
        if pin["x"] is None:
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                     "north": die[3] - pin["y"]}
        pin_edges.add(min(distances, key=distances.get))
    standoff = number("edge_standoff")
    if lanes5:
        # The east frame-buffer banks stand on the east edge, so that edge must stay free of pins. The other three
        # take a macro channel whether or not they carry pins.
        pin_edges |= {"west", "south", "north"}
        standoff = channel
    close = []
    nearest = (math.inf, "", "")
    for name, box in boxes.items():
        distances = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1],
                     "north": core[3] - box[3]}
        for edge in pin_edges:
            nearest = min(nearest, (distances[edge], name, edge))
            if distances[edge] < standoff - 1e-6:
                close.append(f"{name} {distances[edge]:.2f} um from the {edge} edge")
    if lanes5 and not close and boxes:
        results.rule("standoff", True, f"macros at least {standoff} um from the {', '.join(sorted(pin_edges))} edges, "
                     f"the nearest {nearest[1]} {nearest[0]:.2f} um from the {nearest[2]} edge")
    else:
        results.rule("standoff", not close, "; ".join(close) if close else
                     f"macros at least {standoff} um from the {', '.join(sorted(pin_edges))} edges")

    # keep-outs
    halo = number("macro_halo")
    intruders = []
    for name, c in cells.items():
        if c["status"] is None:
            intruders.append(f"{name} unplaced")
            continue
        box = placed_box(c, masters)
        for macro, mbox in boxes.items():
            if (box[0] < mbox[2] + halo and mbox[0] - halo < box[2] and box[1] < mbox[3] + halo
                    and mbox[1] - halo < box[3]):
                intruders.append(f"{name} in the keep-out of {macro}")
    results.rule("keepouts", not intruders, f"{len(intruders)} cells, such as {intruders[0]}" if intruders else
                 f"no cell within {halo} um of a macro")

    # macro roles, orientation and gaps
    codebook = unit_macros(boxes, settings["codebook_unit"])
    frame = unit_macros(boxes, settings["frame_buffer_unit"])
    coefficient = unit_macros(boxes, settings["coefficient_unit"])
    if lanes5:
        check_lanes5_macros(results, args, layout, masters, settings, boxes, cells, netlist, core,
                            (row_height, site_width))
    elif len(codebook) != 4 or len(frame) != 4 or len(coefficient) != 1:
        results.rule("macro_roles", False, f"found {len(codebook)} codebook, {len(frame)} frame-buffer and "
                     f"{len(coefficient)} coefficient macros, not 4, 4 and 1")
    else:
        column = sorted(codebook, key=lambda name: boxes[name][1])
        stack = sorted(frame, key=lambda name: boxes[name][1])
        wanted = {column[0]: "north", column[1]: "south", column[2]: "north", column[3]: "south",
                  coefficient[0]: "south"}
        if compact:
            wanted.update({stack[0]: "north", stack[1]: "south", stack[2]: "north", stack[3]: "south"})
        else:
            wanted.update({name: "south" for name in stack[2:]})
            wanted.update({name: "north" for name in stack[:2]})
        wrong = [f"{name} pins {pin_edge(macros[name], masters)}, not {edge}" for name, edge in wanted.items()
                 if pin_edge(macros[name], masters) != edge]
        if compact:
            wrong += [f"{name} placed {macros[name]['orient']}, not N (R0) or FS (MX)" for name in names
                      if macros[name]["orient"] not in ("N", "FS")]
            results.rule("orientation", not wrong, "; ".join(wrong) if wrong else
                         "every macro N (R0) or FS (MX), codebook pairs face their lane gaps, frame-buffer pairs "
                         "face their pin channels, coefficient memory faces south")
        else:
            results.rule("orientation", not wrong, "; ".join(wrong) if wrong else
                         "codebook pairs face their lane gaps, frame-buffer banks face the datapath, "
                         "coefficient memory faces south")

        lane_pattern = settings["lane_cells"]
        lane_area = {}
        for name, master in netlist.items():
            if fnmatch.fnmatchcase(name, lane_pattern) and masters[master]["class"] != "BLOCK":
                lane_area[index_of(name)] = lane_area.get(index_of(name), 0.0) + master_area(twins.get(master, master))
        if not lane_area:
            results.rule("lane_gaps", False, f"no cell matches {lane_pattern}, so the lane area is unknown")
        else:
            density = number("lane_density")
            messages = []
            ok = True
            for low, high in ((column[0], column[1]), (column[2], column[3])):
                gap = boxes[high][1] - boxes[low][3]
                length = boxes[low][2] - boxes[low][0]
                area = lane_area.get(index_of(low), 0.0) + lane_area.get(index_of(high), 0.0)
                needed = max(area / (length * density) + 2 * halo, number("lane_gap_min"))
                ok &= gap >= needed - 1e-6
                messages.append(f"{gap:.2f} um for {area:.0f} um2 of lanes (needs {needed:.2f})")
            results.rule("lane_gaps", ok, f"{'; '.join(messages)}, at {100 * density:.0f}% density and at least "
                         f"{number('lane_gap_min')} um")

        column_east = max(boxes[name][2] for name in codebook)
        cbox = boxes[coefficient[0]]
        if compact:
            # the floorplan rounds the memory down to a row and a site, so it may sit up to one of each off
            frame_west = min(boxes[name][0] for name in frame)
            north_gap = core[3] - cbox[3]
            offset = (cbox[0] + cbox[2]) / 2 - (column_east + frame_west) / 2
            misplaced = []
            if not column_east < cbox[0] < cbox[2] < frame_west:
                misplaced.append(f"spans x {cbox[0]:.2f} to {cbox[2]:.2f} um, not between the columns at "
                                 f"{column_east:.2f} and {frame_west:.2f} um")
            if not standoff - 1e-6 <= north_gap <= standoff + row_height + 1e-6:
                misplaced.append(f"{north_gap:.2f} um from the north edge, not within a row of the {standoff} um "
                                 f"standoff")
            if abs(offset) > site_width + 1e-6:
                misplaced.append(f"centre {offset:+.2f} um from the middle between the columns")
            results.rule("coefficient_place", not misplaced, "coefficient memory " + "; ".join(misplaced)
                         if misplaced else f"coefficient memory {north_gap:.2f} um from the north edge and "
                         f"{offset:+.2f} um from the middle between the columns")
        else:
            above = cbox[0] < column_east < cbox[2] and cbox[1] > max(boxes[name][3] for name in codebook)
            results.rule("coefficient_place", above, "coefficient memory " + ("is" if above else "is not") +
                         " above the east end of the codebook column")

        band = (core[0], boxes[column[1]][3] + halo, column_east, boxes[column[2]][1] - halo)
        if args.routed:
            print("SKIP central_band, search_shared: rules of the placed DEF, and repair buffers after placement "
                  "take their unit's name")
        elif compact:
            # a suggested region, so other units may use the band, but the band units must stay in it
            band_patterns = tcl_list(settings["band_cells"])
            members = [c for name, c in cells.items() if matches(name, band_patterns)]
            inside = [c for c in members if c["x"] is not None and in_box(c, band)]
            results.rule("central_band", members and len(inside) >= 0.99 * len(members),
                         f"{len(inside)} of {len(members)} cells of the band units in the band, at least 99%")
        else:
            check_band(results, cells, settings, band, column_east, lane_pattern)

    # pin sides
    side_of = {}
    unplaced = []
    for name, pin in layout["pins"].items():
        if pin["x"] is None:
            unplaced.append(name)
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                     "north": die[3] - pin["y"]}
        side_of[name] = min(distances, key=distances.get)
    wrong = list(unplaced)
    for name, side in side_of.items():
        expected = [edge for edge, patterns in PIN_SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not expected:
            wrong.append(f"{name} has no side in the plan")
        elif side != expected[0]:
            wrong.append(f"{name} on the {side} edge, not {expected[0]}")
    bist_x = [p["x"] for n, p in layout["pins"].items() if fnmatch.fnmatchcase(n, "bist_*") and p["x"] is not None]
    test_x = [p["x"] for n, p in layout["pins"].items()
              if any(fnmatch.fnmatchcase(n, t) for t in TEST_PINS) and p["x"] is not None]
    if not bist_x or not test_x or min(test_x) < max(bist_x):
        wrong.append("test pins are not east of the BIST pins")
    results.rule("pin_sides", not wrong, f"{len(wrong)} faults, such as {'; '.join(wrong[:5])}" if wrong else
                 f"{len(side_of)} pins on their planned edges")

    if compact or lanes5:
        check_pin_order(results, layout, die, settings)
        check_host_pins(results, layout, die, boxes, settings, five_lane=lanes5)

    # frozen pins
    if settings["pin_table"]:
        table_file = ROOT / settings["pin_table"]
        table_name = settings["pin_table"]
        if args.pin_table:
            print(f"note: --pin-table is not read, since the settings name the frozen table {table_name}")
    else:
        table_file = Path(args.pin_table) if args.pin_table else \
            Path(args.def_file).resolve().parent.parent / "floorplan" / "pins" / "pins.tsv"
        table_name = f"the derived table {table_file}, as no table is frozen yet"
    try:
        outline, frozen = read_pin_table(table_file)
    except (OSError, ValueError) as error:
        results.rule("frozen_pins", False, str(error))
    else:
        moved = compare_pins(layout, die, outline, frozen)
        found = f"{len(moved)} difference{'s' if len(moved) > 1 else ''} from {table_name}: " \
                f"{'; '.join(moved[:5])}"
        results.rule("frozen_pins", not moved, found if moved else
                     f"die and {len(layout['pins'])} signal pins as in {table_name}")

    # routing layers
    bad_layers = set()
    for pin in layout["pins"].values():
        bad_layers |= set(pin["layers"]) - set(SIGNAL_LAYERS)
    bad_layers |= layout["signal_layers"] - set(SIGNAL_LAYERS)
    low, _, high = settings["route_layers"].partition("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        bad_layers.add(settings["route_layers"])
    supply_top = "TopMetal2" in layout["special_layers"]
    results.rule("layers", not bad_layers and not supply_top,
                 f"signals on {', '.join(sorted(bad_layers))}" if bad_layers else
                 "supply wires on TopMetal2" if supply_top else
                 f"signals on {settings['route_layers']}, nothing on TopMetal2")

    # scan chains
    wiring = Netlist(layout, masters)
    chains_file = Path(args.chains) if args.chains else Path(args.def_file).resolve().parent / "chains.txt"
    if not chains_file.is_file():
        results.rule("scan_chains", False, f"chain order {chains_file} not found")
    else:
        check_chains(results, chains_file, layout, masters, settings, wiring)

    # spare cells
    used = set()
    if args.used_spares:
        used = {line.split()[0] for line in Path(args.used_spares).read_text().splitlines() if line.strip()}
        unknown = sorted(name for name in used if name not in layout["components"])
        if unknown:
            results.rule("spares", False, f"used spares not in the layout: {', '.join(unknown[:5])}")
    check_spares(results, layout, masters, settings, wiring, core, boxes, used)

    print(f"{len(results.failed)} rules failed" if results.failed else "all floorplan rules pass")
    return 1 if results.failed else 0


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def in_box(cell, box):
    return box[0] <= cell["x"] < box[2] and box[1] <= cell["y"] < box[3]


def check_band(results, cells, settings, band, column_east, lane_pattern):
    """The central band holds almost only its own units' cells, and the shared search cells stay east of the
    codebook column."""
    band_patterns = tcl_list(settings["band_cells"])
    shared_patterns = tcl_list(settings["search_shared_cells"])
    band_cells = [name for name, c in cells.items() if c["x"] is not None and in_box(c, band)]
    strangers = sorted(name for name in band_cells if "." in name and not matches(name, band_patterns))
    shared = [c for name, c in cells.items() if c["x"] is not None and matches(name, shared_patterns)
              and not matches(name, band_patterns) and not fnmatch.fnmatchcase(name, lane_pattern)]
    west = [c for c in shared if c["x"] < column_east]
    results.rule("central_band", len(strangers) <= 0.01 * len(band_cells),
                 f"{len(strangers)} of {len(band_cells)} cells in the band belong to other units, at most 1%"
                 + (f", first {strangers[0]}" if strangers else ""))
    results.rule("search_shared", shared and len(west) <= 0.02 * len(shared),
                 f"{len(west)} of {len(shared)} shared search cells west of the column's east end, at most 2%")


def covered_area(box, rects):
    """Area of the box that the union of the rectangles covers."""
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        top = -math.inf
        for low, high in sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right):
            if high > top:
                area += (high - max(low, top)) * (right - left)
                top = high
    return area


def density_regions(settings, core, boxes):
    """Regions of the compact floorplan, from its macros: box by name."""
    halo = float(settings["macro_halo"])
    by_height = lambda names: sorted(names, key=lambda name: boxes[name][1])
    codebook = by_height(unit_macros(boxes, settings["codebook_unit"]))
    frame = by_height(unit_macros(boxes, settings["frame_buffer_unit"]))
    if len(codebook) != 4 or len(frame) != 4:
        raise ValueError(f"found {len(codebook)} codebook and {len(frame)} frame-buffer macros, not 4 and 4")
    pair_name = lambda prefix, low, high: f"{prefix}_{'_'.join(sorted(str(index_of(n)) for n in (low, high)))}"
    column_west = min(boxes[name][0] for name in codebook)
    column_east = max(boxes[name][2] for name in codebook)
    frame_west = min(boxes[name][0] for name in frame)
    frame_east = max(boxes[name][2] for name in frame)
    regions = {}
    for low, high in ((codebook[0], codebook[1]), (codebook[2], codebook[3])):
        regions[pair_name("lane_gap", low, high)] = (column_west, boxes[low][3], column_east, boxes[high][1])
    regions["central_band"] = (core[0], boxes[codebook[1]][3], column_east, boxes[codebook[2]][1])
    regions["middle"] = (column_east + halo, core[1], frame_west - halo, core[3])
    for low, high in ((frame[0], frame[1]), (frame[2], frame[3])):
        regions[pair_name("pin_channel", low, high)] = (frame_west, boxes[low][3], core[2], boxes[high][1])
    regions["south_strip"] = (frame_west, core[1], frame_east, boxes[frame[0]][1])
    return regions


def check_global(results, path, masters, settings, core, five_lane=False):
    """Whole-core utilization and the density of each region at global placement, before any repair; the five-lane
    floorplan takes only the region densities, since its placed DEF holds the utilization rule."""
    try:
        layout = read_def(path)
        components = layout["components"]
        unknown = sorted({c["master"] for c in components.values()} - set(masters))
        if unknown:
            raise ValueError(f"no LEF for {', '.join(unknown[:5])}")
        is_macro = lambda c: masters[c["master"]]["class"] == "BLOCK"
        boxes = macro_boxes(components, masters)
        if five_lane:
            regions = lanes5_regions(settings, core, boxes, read_def_regions(path, layout["units"])[0])
        else:
            regions = density_regions(settings, core, boxes)
    except (OSError, KeyError, IndexError, ValueError) as error:
        if five_lane:
            results.rule("region_density", False, f"global placement {path} cannot be read: {error}")
            return
        results.rule("utilization_global", False, f"global placement {path} cannot be read: {error}")
        results.rule("region_density", False, "no global placement")
        return
    area = lambda c: masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
    cells = [c for c in components.values() if not is_macro(c)]
    if not five_lane:
        used = sum(area(c) for c in components.values())
        limit = float(settings["placed_utilization_max"])
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        results.rule("utilization_global", used / core_area <= limit,
                     f"{100 * used / core_area:.1f}% at global placement in {path}, {len(cells)} cells and "
                     f"{len(boxes)} macros, at most {100 * limit:.0f}%")

    # cells by their centre, over the free area of each region
    halo = float(settings["macro_halo"])
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    centres = []
    for c in cells:
        if c["status"] is None:
            continue
        box = placed_box(c, masters)
        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, area(c)))
    limit = float(settings["region_density_max"])
    dense = []
    for name, box in regions.items():
        free = (box[2] - box[0]) * (box[3] - box[1]) - covered_area(box, keepouts)
        taken = sum(a for x, y, a in centres if box[0] <= x < box[2] and box[1] <= y < box[3])
        density = taken / free if free > 0 else math.inf
        print(f"region {name}: {taken:.0f} um2 of cells in {free:.0f} um2 free, {100 * density:.1f}%")
        if density > limit:
            dense.append(f"{name} {100 * density:.1f}%")
    results.rule("region_density", not dense, f"{', '.join(dense)} at global placement, over {100 * limit:.0f}%"
                 if dense else f"{len(regions)} regions at most {100 * limit:.0f}% at global placement")


def read_def_regions(path, units):
    """Regions of a DEF by name, each with its type and boxes in um, and the region of each group by name."""
    text = Path(path).read_text()
    sections = {}
    for section in ("REGIONS", "GROUPS"):
        found = re.search(rf"^{section} \d+ ;\s*$(.*?)^END {section}\s*$", text, flags=re.M | re.S)
        sections[section] = found.group(1) if found else ""
    regions = {}
    for statement in sections["REGIONS"].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"{path}: unparsed region '{' '.join(words[:6])}'")
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        kind = re.search(r"\+\s*TYPE\s+(\S+)", statement)
        if not points or len(points) % 2:
            raise ValueError(f"{path}: region {words[1]} has no whole boxes")
        boxes = []
        for (x1, y1), (x2, y2) in zip(points[0::2], points[1::2]):
            boxes.append(tuple(int(value) / units for value in (x1, y1, x2, y2)))
        regions[words[1]] = {"type": kind.group(1) if kind else "", "boxes": boxes}
    groups = {}
    for statement in sections["GROUPS"].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"{path}: unparsed group '{' '.join(words[:6])}'")
        members = []
        region = None
        k = 2
        while k < len(words):
            if words[k] == "+" and k + 2 < len(words) and words[k + 1] == "REGION":
                region = words[k + 2]
                k += 3
            elif words[k] == "+":
                raise ValueError(f"{path}: group {words[1]} has '{' '.join(words[k:k + 3])}'")
            else:
                members.append(unescape(words[k]))
                k += 1
        groups[words[1]] = {"members": members, "region": region}
    return regions, groups


def band_banks(boxes, settings):
    """South and north ends of the central band of the five-lane column: the backs of banks 1 and 2."""
    bank = {index_of(name): name for name in unit_macros(boxes, settings["codebook_unit"])}
    if sorted(bank) != [0, 1, 2, 3, 4]:
        raise ValueError(f"found codebook banks {sorted(bank)}, not 0 to 4")
    return boxes[bank[1]][3], boxes[bank[2]][1]


def lanes5_regions(settings, core, boxes, def_regions):
    """Regions of the five-lane floorplan: its own regions as the DEF holds them, the middle between the codebook
    column and the frame-buffer banks, and the south strip under the south frame-buffer row."""
    missing = [name for name in LANES5_REGIONS if name not in def_regions]
    if missing:
        raise ValueError(f"no region {', '.join(missing)}")
    several = [name for name in LANES5_REGIONS if len(def_regions[name]["boxes"]) != 1]
    if several:
        raise ValueError(f"region {', '.join(several)} has more than one box")
    halo = float(settings["macro_halo"])
    codebook = unit_macros(boxes, settings["codebook_unit"])
    frame = unit_macros(boxes, settings["frame_buffer_unit"])
    if len(codebook) != 5 or len(frame) != 4:
        raise ValueError(f"found {len(codebook)} codebook and {len(frame)} frame-buffer macros, not 5 and 4")
    column_east = max(boxes[name][2] for name in codebook)
    frame_west = min(boxes[name][0] for name in frame)
    regions = {name: def_regions[name]["boxes"][0] for name in LANES5_REGIONS}
    regions["middle"] = (column_east + halo, core[1], frame_west - halo, core[3])
    regions["south_strip"] = (frame_west, core[1], core[2], min(boxes[name][1] for name in frame))
    return regions


def check_lanes5_macros(results, args, layout, masters, settings, boxes, cells, instances, core, grid):
    """Macro roles, the codebook column, orientations, lane gaps, the coefficient memory and the band and shared
    search cells of the five-lane floorplan."""
    number = lambda name: float(settings[name])
    row_height, site_width = grid
    halo, channel, standoff = number("macro_halo"), number("macro_channel"), number("edge_standoff")
    components = layout["components"]
    codebook = unit_macros(boxes, settings["codebook_unit"])
    frame = sorted(unit_macros(boxes, settings["frame_buffer_unit"]), key=lambda name: boxes[name][1])
    coefficient = unit_macros(boxes, settings["coefficient_unit"])
    bank = {index_of(name): name for name in codebook}
    if sorted(bank) != [0, 1, 2, 3, 4] or len(frame) != 4 or len(coefficient) != 1:
        results.rule("macro_roles", False, f"found codebook banks {sorted(bank)}, {len(frame)} frame-buffer and "
                     f"{len(coefficient)} coefficient macros, not banks 0 to 4, 4 and 1")
        return
    end = settings.get("last_bank_end", "")
    if end not in LANES5_COLUMNS:
        results.rule("codebook_column", False, f"last_bank_end is '{end}', not north or south")
        return
    plan = LANES5_COLUMNS[end]
    column_west = min(boxes[name][0] for name in codebook)
    column_east = max(boxes[name][2] for name in codebook)
    frame_west = min(boxes[name][0] for name in frame)

    # codebook column
    # Each end is rounded to whole rows from its standoff and then by the bank height, so it may sit up to two
    # rows inside the standoff.
    faults = []
    if len({round(boxes[name][0], 3) for name in codebook}) != 1:
        faults.append("banks at x " + ", ".join(f"{boxes[bank[k]][0]:.2f}" for k in range(5)) + " um")
    if not standoff - 1e-6 <= column_west - core[0] <= standoff + site_width + 1e-6:
        faults.append(f"column {column_west - core[0]:.2f} um from the west edge, not within a site of "
                      f"{standoff} um")
    order = [index_of(name) for name in sorted(codebook, key=lambda name: boxes[name][1])]
    if order != plan["order"]:
        faults.append(f"banks {', '.join(map(str, order))} from south to north, not "
                      f"{', '.join(map(str, plan['order']))}")
    south_gap = boxes[bank[order[0]]][1] - core[1]
    north_gap = core[3] - boxes[bank[order[-1]]][3]
    for edge, gap in (("south", south_gap), ("north", north_gap)):
        if not standoff - 1e-6 <= gap <= standoff + 2 * row_height + 1e-6:
            faults.append(f"column's {edge} end {gap:.2f} um from the {edge} edge, not within two rows of "
                          f"{standoff} um")
    results.rule("codebook_column", not faults, "; ".join(faults) if faults else
                 f"banks {', '.join(map(str, order))} from south to north at x {column_west:.2f} um, bank 4 at the "
                 f"{end} end, the column {south_gap:.2f} um from the south edge and {north_gap:.2f} um from the "
                 f"north edge")

    # orientation and pin edges
    wanted = {}
    for lanes, (low, high) in plan["gaps"].items():
        for lane in map(int, lanes.split("_")):
            wanted[bank[lane]] = (plan["orients"][lane], "north" if lane == low else "south")
    wanted.update({name: ("FS", "north") for name in frame[:2]})
    wanted.update({name: ("N", "south") for name in frame[2:]})
    wanted[coefficient[0]] = ("N", "south")
    wrong = []
    for name, (orient, edge) in wanted.items():
        found = components[name]["orient"]
        if found != orient:
            wrong.append(f"{name} placed {found} ({ORIENT_NAMES.get(found, found)}), not {orient} "
                         f"({ORIENT_NAMES[orient]})")
        elif pin_edge(components[name], masters) != edge:
            wrong.append(f"{name} pins {pin_edge(components[name], masters)}, not {edge}")
    results.rule("orientation", not wrong, "; ".join(wrong) if wrong else
                 f"codebook banks 0 to 4 {' '.join(ORIENT_NAMES[o] for o in plan['orients'])} for bank 4 at the "
                 f"{end} end, each with its pins toward its lane gap, frame-buffer banks face the datapath, "
                 f"coefficient memory R0 with its pins south")

    # lane gaps and their regions
    # The clock tree stage lifts every region, so a routed layout is held to the gaps and the banks' pins alone.
    lane_pattern = settings["lane_cells"]
    twins = dict(zip(tcl_list(settings["scan_twins"])[0::2], tcl_list(settings["scan_twins"])[1::2]))
    master_area = lambda master: masters[master]["size"][0] * masters[master]["size"][1]
    lane_area = {}
    for name, master in instances.items():
        if fnmatch.fnmatchcase(name, lane_pattern) and masters[master]["class"] != "BLOCK":
            lane_area[index_of(name)] = lane_area.get(index_of(name), 0.0) + master_area(twins.get(master, master))
    try:
        regions, groups = read_def_regions(args.def_file, layout["units"]) if not args.routed else ({}, {})
    except (OSError, ValueError) as error:
        regions, groups = {}, {}
        results.rule("lane_gaps", False, f"regions cannot be read: {error}")
    else:
        density = number("lane_density")
        faults = []
        messages = []
        for lanes, (low, high) in plan["gaps"].items():
            region = f"lane_gap_{lanes}"
            members = [int(lane) for lane in lanes.split("_")]
            low_box, high_box = boxes[bank[low]], boxes[bank[high]]
            gap = high_box[1] - low_box[3]
            area = sum(lane_area.get(lane, 0.0) for lane in members)
            needed = max(area / ((low_box[2] - low_box[0]) * density) + 2 * halo, number("lane_gap_min"))
            messages.append(f"{region} {gap:.2f} um between banks {low} and {high} for {area:.0f} um2 of lanes "
                            f"(needs {needed:.2f})")
            if not area:
                faults.append(f"no cell of lanes {', '.join(map(str, members))} matches {lane_pattern}")
            if gap < needed - 1e-6:
                faults.append(f"{region} is {gap:.2f} um, under the {needed:.2f} um its lanes need")
            for lane in members:
                edge = pin_edge(components[bank[lane]], masters)
                if edge != ("north" if lane == low else "south"):
                    faults.append(f"bank {lane} has its pins {edge}, away from {region}")
            if args.routed:
                continue
            box = (low_box[0], low_box[3] + halo, low_box[2], high_box[1] - halo)
            found = regions.get(region, {}).get("boxes", [])
            if len(found) != 1 or any(abs(a - b) > 1e-3 for a, b in zip(found[0], box)):
                faults.append(f"region {region} is " + (" and ".join(
                    f"({b[0]:.2f}, {b[1]:.2f}) ({b[2]:.2f}, {b[3]:.2f})" for b in found) or "missing") +
                    f", not the gap between banks {low} and {high} inside their halos")
            held = [lane for name, group in groups.items() if group["region"] == region
                    for lane in (index_of(member) for member in group["members"]
                                 if fnmatch.fnmatchcase(member, lane_pattern))]
            if set(held) != set(members):
                faults.append(f"the groups of region {region} hold cells of lanes {sorted(set(held))}, not "
                              f"{members}")
        kind = "gap" if args.routed else "region of its lanes"
        results.rule("lane_gaps", not faults, "; ".join(faults) if faults else
                     f"{'; '.join(messages)}, each a {kind} faced by the pins of their banks, at "
                     f"{100 * density:.0f}% density and at least {number('lane_gap_min')} um")

    # coefficient memory
    # In the middle it stands under the north frame-buffer row, rounded up to a site from the column and down to a
    # row from the frame-buffer row. On the east edge it stands between the frame-buffer rows, its middle rounded
    # down to a row from theirs.
    name = coefficient[0]
    cbox = boxes[name]
    north_row = min(boxes[bank_name][1] for bank_name in frame[2:])
    south_row = max(boxes[bank_name][3] for bank_name in frame[:2])
    north_channel = north_row - cbox[3]
    place = settings.get("coefficient_place", "middle")
    misplaced = []
    if components[name]["orient"] != "N":
        misplaced.append(f"placed {components[name]['orient']}, not N (R0)")
    if north_channel < channel - 1e-6:
        misplaced.append(f"{north_channel:.2f} um under the north frame-buffer row, under {channel} um")
    if place == "middle":
        west_channel = cbox[0] - column_east
        west_wanted, north_wanted = number("coefficient_west_channel"), number("coefficient_north_channel")
        if not column_east < cbox[0] < frame_west:
            misplaced.append(f"starts at x {cbox[0]:.2f} um, not in the middle between {column_east:.2f} and "
                             f"{frame_west:.2f} um")
        elif not west_wanted - 1e-6 <= west_channel <= west_wanted + site_width + 1e-6:
            misplaced.append(f"{west_channel:.2f} um east of the column, not within a site of {west_wanted} um")
        if channel - 1e-6 <= north_channel and not \
                north_wanted - 1e-6 <= north_channel <= north_wanted + row_height + 1e-6:
            misplaced.append(f"{north_channel:.2f} um under the north frame-buffer row, not within a row of "
                             f"{north_wanted} um")
        found = (f"coefficient memory R0 in the middle, {west_channel:.2f} um east of the column and "
                 f"{north_channel:.2f} um under the north frame-buffer row")
        middle_south = cbox[3]
    elif place == "east":
        south_channel = cbox[1] - south_row
        offset = (cbox[1] + cbox[3]) / 2 - (south_row + north_row) / 2
        if not -site_width - 1e-6 < core[2] - cbox[2] < site_width + 1e-6:
            misplaced.append(f"{core[2] - cbox[2]:.2f} um from the east edge, not on it")
        if south_channel < channel - 1e-6:
            misplaced.append(f"{south_channel:.2f} um above the south frame-buffer row, under {channel} um")
        if not -row_height - 1e-6 < offset <= 1e-6:
            misplaced.append(f"centre {offset:+.2f} um from the middle between the frame-buffer rows")
        found = (f"coefficient memory R0 on the east edge between the frame-buffer rows, {south_channel:.2f} um "
                 f"above the south row and {north_channel:.2f} um under the north row, centre {offset:+.2f} um from "
                 f"the middle between them")
        middle_south = north_row
    else:
        misplaced.append(f"coefficient_place is '{place}', not middle or east")
        middle_south = cbox[3]
    results.rule("coefficient_place", not misplaced, "coefficient memory " + "; ".join(misplaced) if misplaced else
                 found)

    # central band and shared search cells, as in the released block
    band = (core[0], boxes[bank[1]][3] + halo, column_east, boxes[bank[2]][1] - halo)
    if args.routed:
        print("SKIP central_band, search_shared, north_middle: rules of the placed DEF, and repair buffers after "
              "placement take their unit's name")
        return
    check_band(results, cells, settings, band, column_east, lane_pattern)

    # ring node, core registers and BIST controller along the north edge of the middle, under their pins
    box = (column_east + halo, middle_south + halo, frame_west - halo, core[3])
    found = regions.get("north_middle", {}).get("boxes", [])
    patterns = tcl_list(settings["north_middle_cells"])
    members = [c for name, c in cells.items() if c["x"] is not None and matches(name, patterns)]
    inside = [c for c in members if box[0] <= c["x"] < box[2] and box[1] <= c["y"] < box[3]]
    faults = []
    if len(found) != 1 or any(abs(a - b) > 1e-3 for a, b in zip(found[0], box)):
        faults.append("region north_middle is " + (" and ".join(
            f"({b[0]:.2f}, {b[1]:.2f}) ({b[2]:.2f}, {b[3]:.2f})" for b in found) or "missing") +
            f", not the middle from {middle_south + halo:.2f} um to the north edge inside the halos")
    if not members or len(inside) < 0.99 * len(members):
        faults.append(f"{len(inside)} of {len(members)} cells of {' '.join(patterns)} in it, under 99%")
    results.rule("north_middle", not faults, "; ".join(faults) if faults else
                 f"{len(inside)} of {len(members)} cells of {' '.join(patterns)} in the region from "
                 f"{middle_south + halo:.2f} um to the north edge of the middle, at least 99%")


def pin_boxes(shapes):
    return (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes),
            max(s[4] for s in shapes))


def edge_of(box, outline):
    """Edge of the outline that a pin's box touches, or None."""
    if box[0] <= outline[0] + 1e-6:
        return "west"
    if box[2] >= outline[2] - 1e-6:
        return "east"
    if box[1] <= outline[1] + 1e-6:
        return "south"
    if box[3] >= outline[3] - 1e-6:
        return "north"
    return None


def check_pin_order(results, layout, die, settings):
    """Each signal pin on its edge of the template table, and the pins of each edge in the template's order."""
    template_file = settings.get("pin_template", "")
    try:
        if not template_file:
            raise ValueError("the settings name no pin_template")
        outline, template = read_pin_table(ROOT / template_file)
    except (OSError, ValueError) as error:
        results.rule("pin_order", False, str(error))
        return
    along = lambda edge, box: (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
    wanted = {}
    for name, pin in template.items():
        box = pin_boxes(pin["shapes"])
        wanted[name] = (edge_of(box, outline), along(edge_of(box, outline), box))
    found = {}
    for name, pin in layout["pins"].items():
        if pin["shapes"]:
            box = pin_boxes(pin["shapes"])
            found[unescape(name)] = (edge_of(box, die), along(edge_of(box, die), box))
    faults = [f"{name} is not in {template_file}" for name in sorted(set(found) - set(wanted))]
    faults += [f"{name} is missing" for name in sorted(set(wanted) - set(found))]
    faults += [f"{name} on the {found[name][0] or 'no'} edge, not {wanted[name][0]}" for name in sorted(wanted)
               if name in found and found[name][0] != wanted[name][0]]
    edges = {}
    for name, (edge, position) in wanted.items():
        if name in found and found[name][0] == edge:
            edges.setdefault(edge, []).append((position, name))
    for edge, pins in sorted(edges.items()):
        pins.sort()
        for (before, first), (after, second) in zip(pins, pins[1:]):
            if after - before > 1e-6 and found[second][1] - found[first][1] <= 1e-6:
                faults.append(f"{second} is not after {first} along the {edge} edge")
            elif after - before <= 1e-6 and abs(found[second][1] - found[first][1]) > 1e-6:
                faults.append(f"{first} and {second} are no longer level on the {edge} edge")
    counts = ", ".join(f"{len(pins)} {edge}" for edge, pins in sorted(edges.items()))
    results.rule("pin_order", not faults, f"{len(faults)} fault{'s' if len(faults) > 1 else ''}, such as "
                 f"{'; '.join(faults[:5])}" if faults else
                 f"{len(found)} signal pins on the edges of {template_file} and in its order ({counts})")


def check_host_pins(results, layout, die, boxes, settings, five_lane=False):
    """Every host pin on the west edge, within the height of the central band."""
    codebook = sorted(unit_macros(boxes, settings["codebook_unit"]), key=lambda name: boxes[name][1])
    if five_lane:
        try:
            low, high = band_banks(boxes, settings)
        except ValueError as error:
            results.rule("host_pins", False, f"{error}, so the band is unknown")
            return
    elif len(codebook) != 4:
        results.rule("host_pins", False, f"found {len(codebook)} codebook macros, not 4, so the band is unknown")
        return
    else:
        low, high = boxes[codebook[1]][3], boxes[codebook[2]][1]
    hosts = {unescape(name): pin for name, pin in layout["pins"].items() if fnmatch.fnmatchcase(name, "host_*")}
    faults = [] if hosts else ["no pin is named host_*"]
    for name, pin in sorted(hosts.items()):
        if not pin["shapes"]:
            faults.append(f"{name} is unplaced")
            continue
        box = pin_boxes(pin["shapes"])
        if edge_of(box, die) != "west":
            faults.append(f"{name} is not on the west edge")
        elif box[1] < low - 1e-6 or box[3] > high + 1e-6:
            faults.append(f"{name} at y {box[1]:.2f} to {box[3]:.2f} um")
    results.rule("host_pins", not faults,
                 f"{len(faults)} fault{'s' if len(faults) > 1 else ''} against the band's height of {low:.2f} to "
                 f"{high:.2f} um, such as {'; '.join(faults[:5])}" if faults else
                 f"{len(hosts)} host pins on the west edge within the band's height, {low:.2f} to {high:.2f} um")


def check_chains(results, chains_file, layout, masters, settings, netlist):
    components = layout["components"]
    scan_masters = tcl_list(settings["scan_twins"])[1::2]
    is_spare = lambda name: name.startswith(settings["spare_prefix"])
    scan_flops = {name for name, c in components.items() if c["master"] in scan_masters}
    flops = {name for name in scan_flops if not is_spare(name)}
    plain = [name for name, c in components.items() if c["master"] in tcl_list(settings["scan_twins"])[0::2]]

    chains = []
    for line in chains_file.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            fields = dict(zip(words[::2], words[1::2]))
            chains.append({"index": int(fields["chain"]), "clock": fields["clock"], "in": fields["in"],
                           "out": fields["out"], "flops": []})
        elif chains:
            chains[-1]["flops"].append(unescape(words[0]))
        else:
            results.rule("scan_chains", False, f"{chains_file} starts with '{line}'")
            return

    is_flop = lambda inst: inst in scan_flops
    clock_of = {}
    for name in scan_flops:
        net = netlist.pin_net.get((name, "CLK"))
        source = netlist.source(net, is_flop) if net else None
        clock_of[name] = source[1] if source and source[0] == "PIN" else None

    faults = []
    if len(chains) != int(settings["scan_chains"]):
        faults.append(f"{len(chains)} chains, not {settings['scan_chains']}")
    seen = {}
    for chain in chains:
        for name in chain["flops"]:
            if is_spare(name):
                faults.append(f"chain {chain['index']} holds the spare flop {name}")
            if name in seen:
                faults.append(f"{name} is in chains {seen[name]} and {chain['index']}")
            seen[name] = chain["index"]
    left_out = flops - set(seen)
    if left_out:
        faults.append(f"{len(left_out)} scan flops in no chain, such as {sorted(left_out)[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    # each link from the scan input through every flop to the scan output
    scan_enable = [inst for inst, pin in netlist.loads.get("scan_en", [])]
    for chain in chains:
        members = chain["flops"]
        clocks = {clock_of.get(name) for name in members}
        if clocks != {chain["clock"]}:
            faults.append(f"chain {chain['index']} has clocks {sorted(map(str, clocks))}, not {chain['clock']}")
        previous = ("PIN", chain["in"])
        for name in members:
            if name not in components:
                faults.append(f"chain {chain['index']} names {name}, which the layout lacks")
                break
            net = netlist.pin_net.get((name, "SCD"))
            source = netlist.source(net, is_flop) if net else None
            if source is None or (source[0], source[1] if source[0] == "PIN" else "") != \
                    (previous[0], previous[1] if previous[0] == "PIN" else "") or \
                    (source[0] != "PIN" and source[1] != "Q"):
                faults.append(f"chain {chain['index']}: SCD of {name} is not driven by {previous[0]}")
                break
            enable = netlist.pin_net.get((name, "SCE"))
            enable_source = netlist.source(enable, is_flop) if enable else None
            if enable_source != ("PIN", "scan_en"):
                faults.append(f"chain {chain['index']}: SCE of {name} is not on scan_en")
                break
            previous = (name, "Q")
        out_net = next((net for net, loads in netlist.loads.items() if ("PIN", chain["out"]) in loads), None)
        out_source = netlist.source(out_net, is_flop) if out_net else None
        if members and out_source != (members[-1], "Q"):
            faults.append(f"chain {chain['index']}: {chain['out']} is not driven by the last flop")
        if members and is_first_stage(members[-1], netlist, clock_of, is_flop):
            faults.append(f"chain {chain['index']} ends on the synchronizer first stage {members[-1]}")

    core_lengths = [len(c["flops"]) for c in chains if c["clock"] == "core_clk"]
    ring_lengths = [len(c["flops"]) for c in chains if c["clock"] == "ring_clk"]
    if len(core_lengths) != int(settings["scan_core_chains"]) or len(ring_lengths) != 1:
        faults.append(f"{len(core_lengths)} core_clk and {len(ring_lengths)} ring_clk chains")
    for lengths in (core_lengths, ring_lengths):
        if lengths and (max(lengths) - min(lengths)) > float(settings["scan_balance"]) * max(lengths):
            faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by over "
                          f"{100 * float(settings['scan_balance']):.0f}%")
    lengths = ", ".join(f"{c['index']}:{c['clock']}:{len(c['flops'])}" for c in chains)
    results.rule("scan_chains", not faults, "; ".join(faults[:5]) if faults else f"chains {lengths}")


def macro_boxes(components, masters):
    return {name: placed_box(c, masters) for name, c in components.items()
            if masters[c["master"]]["class"] == "BLOCK" and c["status"] is not None}


def unit_macros(boxes, prefix):
    return sorted((name for name in boxes if name.startswith(prefix + ".")), key=index_of)


def spare_grid(settings, core, boxes, blockages=()):
    """Dense regions and the grid points of the spare groups, each with its region; points on a macro with its
    halo or in a placement blockage are dropped."""
    pitch = float(settings["spare_pitch"])
    halo = float(settings["macro_halo"])
    codebook = sorted(unit_macros(boxes, settings["codebook_unit"]), key=lambda name: boxes[name][1])
    frame = unit_macros(boxes, settings["frame_buffer_unit"])
    if len(codebook) not in (4, 5) or not frame:
        raise ValueError("the codebook column or frame buffer is missing")

    # the centre channel starts east of the column and of every macro that starts west of its east end
    codebook_east = max(boxes[name][2] for name in codebook)
    column_east = max([codebook_east] + [box[2] for box in boxes.values() if box[0] < codebook_east])
    if len(codebook) == 5:
        band_low, band_high = band_banks(boxes, settings)
    else:
        band_low, band_high = boxes[codebook[1]][3], boxes[codebook[2]][1]
    regions = {
        "centre_channel": (column_east + halo, core[1], min(boxes[name][0] for name in frame) - halo, core[3]),
        "central_band": (core[0], band_low + halo, codebook_east, band_high - halo),
    }
    named = tcl_list(settings["spare_dense_regions"])
    unknown = sorted(set(named) - set(regions))
    if unknown:
        raise ValueError(f"no dense region {', '.join(unknown)}")
    dense = {name: box for name, box in regions.items() if name in named}
    inside = lambda x, y, box: box[0] <= x < box[2] and box[1] <= y < box[3]
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    keepouts += list(blockages)

    points = []
    for j in range(math.ceil((core[3] - core[1]) / pitch)):
        for i in range(math.ceil((core[2] - core[0]) / pitch)):
            x, y = core[0] + (i + 0.5) * pitch, core[1] + (j + 0.5) * pitch
            if x < core[2] and y < core[3] and not any(inside(x, y, box)
                                                         for box in keepouts + list(dense.values())):
                points.append((x, y, "base"))

    # The dense regions take a grid of their own at pitch / sqrt(2), spread evenly over each box, which
    # doubles the density whatever the box's size.
    dense_pitch = pitch / math.sqrt(2.0)
    for region, (lx, ly, ux, uy) in dense.items():
        columns = max(1, math.floor((ux - lx) / dense_pitch + 0.5))
        rows = max(1, math.floor((uy - ly) / dense_pitch + 0.5))
        for j in range(rows):
            for i in range(columns):
                x, y = lx + (i + 0.5) * (ux - lx) / columns, ly + (j + 0.5) * (uy - ly) / rows
                if not any(inside(x, y, box) for box in keepouts):
                    points.append((x, y, region))
    return dense, points


def spare_groups(components, settings):
    """Spare instances by group name, each group's members by their suffix."""
    groups = {}
    for name in components:
        if name.startswith(settings["spare_prefix"]):
            group, _, member = name.rpartition("_")
            groups.setdefault(group, {})[member] = name
    return groups


def group_places(groups, components, masters, points, pitch):
    """Centre of each group's cells and the grid point nearest to it, None when none is within pitch / 4."""
    places = {}
    for group, cells in groups.items():
        found = [placed_box(components[name], masters) for name in cells.values()
                 if components[name]["status"] is not None]
        if not found:
            places[group] = (None, None)
            continue
        centre = ((min(b[0] for b in found) + max(b[2] for b in found)) / 2,
                  (min(b[1] for b in found) + max(b[3] for b in found)) / 2)
        nearest = min(range(len(points)), key=lambda k: math.dist(centre, points[k][:2]), default=None)
        if nearest is not None and max(abs(centre[0] - points[nearest][0]),
                                       abs(centre[1] - points[nearest][1])) > pitch / 4:
            nearest = None
        places[group] = (centre, nearest)
    return places


def check_spares(results, layout, masters, settings, netlist, core, boxes, used=frozenset()):
    components = layout["components"]
    prefix = settings["spare_prefix"]
    group_list = tcl_list(settings["spare_group"])
    members = dict(zip(group_list[0::2], group_list[1::2]))
    tied_high = set(tcl_list(settings["spare_tied_high"]))
    clock_pin = settings["spare_clock_pin"]
    fanout = int(settings["tie_fanout"])
    groups = spare_groups(components, settings)
    if not groups:
        results.rule("spares", False, f"no instance named {prefix}*")
        return
    sequential = lambda inst: "Q" in masters[components[inst]["master"]]["pins"]
    faults = []
    flops = 0

    # members, masters and placement status
    for group, cells in sorted(groups.items()):
        if not group.startswith(prefix) or len(group) == len(prefix):
            faults.extend(f"{name} is named outside {prefix}K_MEMBER" for name in cells.values())
            continue
        missing = [member for member in members if member not in cells]
        if missing:
            faults.append(f"{group} lacks {', '.join(missing)}")
        for member, name in sorted(cells.items()):
            component = components[name]
            tie = re.fullmatch(r"(lo|hi)\d+", member)
            wanted = TIE_CELLS[tie.group(1)][0] if tie else members.get(member)
            if wanted is None:
                faults.append(f"{name} is no member of the spare group")
                continue
            if component["master"] != wanted:
                faults.append(f"{name} is {component['master']}, not {wanted}")
                continue
            if component["status"] != "FIXED":
                faults.append(f"{name} is {component['status'] or 'unplaced'}, not FIXED")

            # inputs tied or clocked, outputs open, but for the spares that an ECO has used
            if name in used:
                if tie:
                    faults.append(f"{name} is a tie cell and cannot be a used spare")
                continue
            for pin, info in masters[wanted]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = netlist.pin_net.get((name, pin))
                if info["direction"] == "OUTPUT":
                    others = [f"{inst} {load}" for inst, load in layout["nets"].get(net, [])
                              if (inst, load) != (name, pin)]
                    if tie and len(others) > fanout:
                        faults.append(f"{name} drives {len(others)} pins, over {fanout}")
                    elif not tie and others:
                        faults.append(f"{name} {pin} is not open but drives {others[0]}")
                    continue
                if net is None:
                    faults.append(f"{name} {pin} is unconnected")
                elif pin == clock_pin:
                    if netlist.source(net, sequential) != ("PIN", "core_clk"):
                        faults.append(f"{name} {pin} is not clocked from core_clk")
                    else:
                        flops += 1
                else:
                    wanted_tie = TIE_CELLS["hi" if pin in tied_high else "lo"]
                    driver = netlist.driver.get(net)
                    if not driver or driver[0] not in components or \
                            (components[driver[0]]["master"], driver[1]) != wanted_tie:
                        faults.append(f"{name} {pin} is not on a {wanted_tie[0]} net")

    # one group at each grid point
    pitch = float(settings["spare_pitch"])
    count = {}
    try:
        dense, points = spare_grid(settings, core, boxes, layout["blockages"])
    except (KeyError, ValueError) as error:
        faults.append(f"no spare grid: {error}")
        dense, points = {}, []
    at_point = {}
    for group, (centre, point) in sorted(group_places(groups, components, masters, points, pitch).items()):
        if centre is not None and point is None:
            faults.append(f"{group} at ({centre[0]:.2f}, {centre[1]:.2f}) is on no grid point")
        elif point is not None:
            at_point.setdefault(point, []).append(group)
    for k, (x, y, region) in enumerate(points):
        found = at_point.get(k, [])
        count[region] = count.get(region, 0) + len(found)
        if not found:
            faults.append(f"no group at the {region.replace('_', ' ')} grid point ({x:.0f}, {y:.0f})")
        elif len(found) > 1:
            faults.append(f"{' and '.join(found)} share the grid point ({x:.0f}, {y:.0f})")

    regions = ", ".join(f"{count.get(region, 0)} {region.replace('_', ' ')}" for region in ["base", *dense])
    found = faults[0] if len(faults) == 1 else f"{len(faults)} faults, such as {'; '.join(faults[:5])}"
    results.rule("spares", not faults, found if faults else
                 f"{len(groups)} groups of {len(members)} cells and their ties, one at each grid point ({regions}), "
                 f"all fixed, {flops} flop clocks on core_clk, every other input tied, at most {fanout} loads a tie, "
                 f"every output open" + (f", but for {len(used)} spares that the ECO uses" if used else ""))


def is_first_stage(name, netlist, clock_of, is_flop):
    q_net = netlist.pin_net.get((name, "Q"))
    if q_net is None:
        return False
    loads = [load for load in netlist.loads.get(q_net, []) if load[1] != "SCD"]
    if len(loads) != 1 or loads[0][1] != "D" or clock_of.get(loads[0][0]) != clock_of.get(name):
        return False
    d_net = netlist.pin_net.get((name, "D"))
    source = netlist.source(d_net, is_flop) if d_net else None
    if source is None or source[0] == "PIN":
        return False
    master = netlist.layout["components"][source[0]]["master"]
    return master.startswith("sg13g2_tie") or (is_flop(source[0]) and clock_of.get(source[0]) != clock_of.get(name))


if __name__ == "__main__":
    sys.exit(main())
