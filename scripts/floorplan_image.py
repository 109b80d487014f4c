#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict, deque

import klayout.db as kdb
import klayout.lay as klay


# unit groups by instance path, first match wins
GROUPS = [
    ("lanes", "search lanes (u_vq.g_lane)", "#e6194b", r"u_vq\.g_lane"),
    ("search", "search shared logic (rest of u_vq)", "#f58231", r"u_vq\."),
    ("xform", "transform and butterfly (u_xform)", "#4363d8", r"u_xform\."),
    ("memory", "frame buffer, coefficient memory (u_fbuf, u_coefmem)", "#42d4f4", r"u_(fbuf|coefmem)\."),
    ("vrf", "register file, normalizer (u_vrf, u_norm)", "#3cb44b", r"u_(vrf|norm)\."),
    ("seq", "sequencer (u_seq)", "#911eb4", r"u_seq\."),
    ("stream", "streams (u_stream_in, u_stream_out)", "#ffe119", r"u_stream_(in|out)\."),
    ("host", "host interface (u_host_if)", "#f032e6", r"u_host_if\."),
    ("ring", "ring, registers, BIST (u_ring_node, u_core_regs, u_bist_ctrl)", "#9a6324",
     r"u_(ring_node|core_regs|bist_ctrl)\."),
    ("top", "reset synchronizers, top level (u_core_reset, u_ring_reset)", "#808000", r"u_(core|ring)_reset\."),
]
CORE_CLOCK_COLOUR = "#000000"
RING_CLOCK_COLOUR = "#800000"
FILL_COLOUR = "#d4d4d4"
CORE_COLOUR = "#ececec"
DIE_COLOUR = "#ffffff"
MACRO_COLOUR = "#fafafa"
MACRO_FRAME_COLOUR = "#707070"
SPARE_COLOUR = "#ffffff"
SPARE_FRAME_COLOUR = "#000000"

PHYSICAL_CELLS = re.compile(r"_(fill|decap|antenna|tap)\w*$")
CLOCK_CELLS = re.compile(r"_(buf|inv|dlygate\w*|s?lgcp)_\d+$")
SPARE_CELLS = re.compile(r"(spare_\d+)_[a-z]+\d*$")

# pin groups by port name, in legend order
INTERFACES = [
    ("host port", "#f032e6", r"host_"),
    ("PCM input stream", "#bfa600", r"s_axis_"),
    ("output stream", "#ff9f1c", r"m_axis_"),
    ("register ring", "#9a6324", r"ring_(in|out)_"),
    ("BIST bus", "#469990", r"bist_"),
    ("scan and test", "#808080", r"scan_|test_mode"),
    ("clocks and resets", "#000000", r"(core|ring)_(clk|rst_n)$"),
]


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    masters[name] = {"size": None, "block": False, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_statements(path):
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("DESIGN", "DIEAREA", "ROW", "UNITS"):
                    yield words[0], line
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement)
                statement = []


def read_def(path):
    design = {"rows": [], "cells": {}, "pins": [], "nets": {}, "clock_routes": {}}
    numbers = lambda text: [int(value) for value in re.findall(r"-?\d+", text)]
    for section, text in def_statements(path):
        if section == "DESIGN":
            design["name"] = text.split()[1]
        elif section == "UNITS":
            design["dbu"] = int(text.split()[3])
        elif section == "DIEAREA":
            design["die"] = numbers(text)
        elif section == "ROW":
            words = text.split()
            x, y, count = int(words[3]), int(words[4]), int(words[7])
            step = int(words[11]) if len(words) > 11 else 0
            design["rows"].append((x, y, x + max(count, 1) * step))
        elif section == "COMPONENTS":
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text)
            if found:
                name, master, x, y, orient = found.groups()
                design["cells"][name] = (master, int(x), int(y), orient)
        elif section == "PINS":
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                continue
            name = text.split()[1]
            layer = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if layer is None or place is None:
                sys.exit(f"floorplan_image: pin {name} has no placed shape")
            x, y = int(place.group(1)), int(place.group(2))
            lx, ly, ux, uy = (int(value) for value in layer.groups())
            design["pins"].append((name, (x + lx, y + ly, x + ux, y + uy)))
        elif section == "NETS":
            head, _, tail = text.partition(" + ")
            name = head.split()[1]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if re.match(r"\s*USE\s+CLOCK", tail) or re.search(r"\+\s+USE\s+CLOCK", tail):
                design["clock_routes"][name] = tail
    if "name" not in design or "die" not in design or not design["rows"] or not design["cells"]:
        sys.exit(f"floorplan_image: {path} lacks a design name, die area, rows or components")
    return design


def cell_box(design, masters, name):
    master, x, y, orient = design["cells"][name]
    width, height = (round(size * design["dbu"]) for size in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# clock cells below a port, by depth, with the nets that each drives
def trace_clock(design, masters, port):
    driven = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst in design["cells"] and pin in masters[design["cells"][inst][0]]["outputs"]:
                driven[inst].append(net)
    start = [net for net, pins in design["nets"].items() if ("PIN", port) in pins]
    depth = {}
    nets = deque((net, 0) for net in start)
    tree_nets = {}
    while nets:
        net, level = nets.popleft()
        tree_nets[net] = level
        for inst, pin in design["nets"][net]:
            if inst == "PIN" or inst in depth:
                continue
            master = design["cells"][inst][0]
            if not CLOCK_CELLS.search(master) or pin in masters[master]["outputs"]:
                continue
            depth[inst] = level
            nets.extend((output, level + 1) for output in driven[inst])
    return depth, tree_nets


# cells without a unit path take the group that most of their neighbours hold
def attribute(design, groups, skip_nets, rounds=20):
    neighbours = defaultdict(dict)
    for net, pins in design["nets"].items():
        if net in skip_nets or len(pins) > 64:
            continue
        insts = [inst for inst, _ in pins if inst != "PIN"]
        for inst in insts:
            if inst not in groups:
                neighbours[inst].update(dict.fromkeys(insts))
    for _ in range(rounds):
        found = {}
        for inst, others in neighbours.items():
            if inst in groups:
                continue
            votes = Counter(groups[other] for other in others if groups.get(other) in GROUP_KEYS)
            if votes:
                found[inst] = max(GROUP_KEYS, key=lambda key: votes[key])
        if not found:
            break
        groups.update(found)


GROUP_KEYS = [key for key, *_ in GROUPS]


def classify(design, masters):
    groups = {}
    core_depth, core_nets = trace_clock(design, masters, "core_clk")
    ring_depth, ring_nets = trace_clock(design, masters, "ring_clk")
    patterns = [(key, re.compile(pattern)) for key, _, _, pattern in GROUPS]
    for name, (master, *_) in design["cells"].items():
        if masters[master]["block"]:
            groups[name] = "macro"
        elif SPARE_CELLS.match(name):
            groups[name] = "spare"
        elif PHYSICAL_CELLS.search(master):
            groups[name] = "fill"
        elif name in core_depth:
            groups[name] = "core_clock"
        elif name in ring_depth:
            groups[name] = "ring_clock"
        else:
            for key, pattern in patterns:
                if pattern.match(name):
                    groups[name] = key
                    break
    flat = [name for name in design["cells"] if name not in groups]
    attribute(design, groups, set(core_nets) | set(ring_nets))
    for name in flat:
        groups.setdefault(name, "top")
    return groups, (core_depth, core_nets), (ring_depth, ring_nets)


def route_segments(tail):
    segments = []
    for piece in re.split(r"\bNEW\b|\bROUTED\b", tail):
        if "RECT" in piece:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        segments.extend(zip(points, points[1:]))
    return segments


# nets of a clock tree that carry at least a share of its sinks
def upper_nets(design, masters, depth, tree_nets, share):
    driver = {}
    loads = defaultdict(list)
    for net in tree_nets:
        for inst, pin in design["nets"][net]:
            if inst not in depth:
                continue
            if pin in masters[design["cells"][inst][0]]["outputs"]:
                driver[net] = inst
            else:
                loads[net].append(inst)
    outputs = defaultdict(list)
    for net, inst in driver.items():
        outputs[inst].append(net)
    sinks = {}
    for net in sorted(tree_nets, key=tree_nets.get, reverse=True):
        leaves = sum(1 for inst, _ in design["nets"][net] if inst != "PIN" and inst not in depth)
        sinks[net] = leaves + sum(sinks[child] for inst in loads[net] for child in outputs[inst])
    total = max(sinks.values(), default=0)
    return [net for net in tree_nets if total and sinks[net] >= share * total]


def macro_label(name, master):
    unescaped = name.replace("\\", "")
    size = re.search(r"_(\d+x\d+)_", master)
    size = size.group(1) if size else master
    banks = ((r"u_vq\.g_lane\[(\d+)\]", "codebook bank"), (r"u_fbuf\.g_bank\[(\d+)\]", "frame-buffer bank"))
    for pattern, function in banks:
        found = re.match(pattern, unescaped)
        if found:
            return f"{function} {found.group(1)}", size
    if unescaped.startswith("u_coefmem."):
        return "coefficient memory", size
    return unescaped, size


# Labels use the viewer's fixed font, whose size follows the resolution and oversampling of save(): at
# 0.5 and 2 a character is about 7.7 px wide and 10 px high. Only the macro names are glyph polygons, so
# that they can be larger.
CHAR_WIDTH = 7.7
LINE_HEIGHT = 14


class Canvas:
    def __init__(self, dbu):
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("floorplan")
        self.styles = []
        self.generator = kdb.TextGenerator.default_generator()
        self.labels = kdb.Shapes()
        self.glyphs = kdb.Region()

    def layer(self, colour, frame=None, width=1):
        index = len(self.styles) + 1
        self.styles.append((index, colour, frame or colour, width))
        return self.top.shapes(self.layout.layer(index, 0))

    def label(self, string, x, y, halign="left", valign="bottom"):
        text = kdb.Text(string, kdb.Trans(kdb.Point(round(x), round(y))))
        text.halign = {"left": kdb.HAlign.HAlignLeft, "centre": kdb.HAlign.HAlignCenter,
                       "right": kdb.HAlign.HAlignRight}[halign]
        text.valign = {"bottom": kdb.VAlign.VAlignBottom, "centre": kdb.VAlign.VAlignCenter,
                       "top": kdb.VAlign.VAlignTop}[valign]
        self.labels.insert(text)

    # glyph polygons centred on x, y, with a cap height in layout units
    def glyph_text(self, string, x, y, height):
        region = self.generator.text(string, self.layout.dbu, height / 700.0)
        box = region.bbox()
        self.glyphs += region.moved(round(x - box.center().x), round(y - box.center().y))

    def save(self, path, box, width, height):
        self.layer("#000000").insert(self.glyphs)
        self.layer("#000000").insert(self.labels)
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, colour, frame, line in self.styles:
            props = klay.LayerPropertiesNode()
            props.source = f"{index}/0@1"
            props.fill_color = int(colour[1:], 16)
            props.frame_color = int(frame[1:], 16)
            props.dither_pattern = 0
            props.width = line
            view.insert_layer(view.end_layers(), props)
        view.save_image_with_options(path, width, height, 0, 2, 0.5, box, False)


# labels along one side, moved a row outward where they would overlap
def stack_labels(items, low, high, pad):
    rows = []
    placed = []
    for centre, length, payload in sorted(items):
        centre = min(max(centre, low + length / 2), high - length / 2)
        start, end = centre - length / 2 - pad, centre + length / 2 + pad
        for row, taken in enumerate(rows):
            if all(end <= other_start or start >= other_end for other_start, other_end in taken):
                break
        else:
            row = len(rows)
            rows.append([])
        rows[row].append((start, end))
        placed.append((centre, row, payload))
    return placed, len(rows)


def pin_side(box, die):
    lx, ly, ux, uy = box
    distances = {"W": lx - die[0], "E": die[2] - ux, "S": ly - die[1], "N": die[3] - uy}
    return min("WESN", key=distances.get)


def draw(design, masters, path, width, title):
    groups, (core_depth, core_nets), (ring_depth, ring_nets) = classify(design, masters)
    die = design["die"]
    die_lx, die_ly, die_ux, die_uy = die
    rows = design["rows"]
    heights = sorted({y for _, y, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows), max(end for _, _, end in rows), heights[-1] + pitch)

    # one label for the pins of each interface on each side
    runs = defaultdict(list)
    for name, box in design["pins"]:
        interface = next((label for label, _, pattern in INTERFACES if re.match(pattern, name)), None)
        if interface is None:
            sys.exit(f"floorplan_image: pin {name} belongs to no interface")
        runs[pin_side(box, die), interface].append((name, box))
    side_labels = defaultdict(list)
    for (side, interface), pins in runs.items():
        if interface == "clocks and resets":
            text = ", ".join(sorted(name for name, _ in pins))
        else:
            text = interface
        axis = 0 if side in "NS" else 1
        centre = (min(box[axis] for _, box in pins) + max(box[axis + 2] for _, box in pins)) / 2
        side_labels[side].append((centre, text if side in "NS" else text.split()))

    # margins in pixels, then the scale
    mark = 10
    outer = {}
    for side in "WE":
        widest = max((len(word) for _, words in side_labels[side] for word in words), default=0)
        outer[side] = mark + 6 + widest * CHAR_WIDTH + 8 if side_labels[side] else 24
    px = (die_ux - die_lx) / (width - outer["W"] - outer["E"])
    left, right = die_lx - outer["W"] * px, die_ux + outer["E"] * px
    canvas = Canvas(design["dbu"])

    canvas.layer(DIE_COLOUR, "#000000", 2).insert(kdb.Box(*die))
    canvas.layer(CORE_COLOUR, "#9a9a9a", 1).insert(kdb.Box(*core))

    # standard cells by group, clock cells at least a few pixels wide so that the tree shows
    colours = {key: colour for key, _, colour, _ in GROUPS}
    colours.update(fill=FILL_COLOUR, core_clock=CORE_CLOCK_COLOUR, ring_clock=RING_CLOCK_COLOUR)
    layers = {key: canvas.layer(colours[key]) for key in ["fill"] + GROUP_KEYS + ["ring_clock", "core_clock"]}
    macros = []
    spares = defaultdict(list)
    for name, group in groups.items():
        lx, ly, ux, uy = cell_box(design, masters, name)
        if group == "macro":
            macros.append((name, (lx, ly, ux, uy)))
            continue
        if group == "spare":
            spares[SPARE_CELLS.match(name).group(1)].append((lx, ly, ux, uy))
            continue
        if group in ("core_clock", "ring_clock"):
            grow = max(0, 2.5 * px - (ux - lx), 2.5 * px - (uy - ly)) / 2
            lx, ly, ux, uy = lx - grow, ly - grow, ux + grow, uy + grow
        layers[group].insert(kdb.Box(round(lx), round(ly), round(ux), round(uy)))

    # clock trunk and upper branches as routed: the nets above a fifth and above 3 % of the tree's sinks
    trunk = upper_nets(design, masters, core_depth, core_nets, 0.2)
    branches = [net for net in upper_nets(design, masters, core_depth, core_nets, 0.03) if net not in trunk]
    ring_trunk = upper_nets(design, masters, ring_depth, ring_nets, 0.2)
    for nets, colour, line in ((branches, CORE_CLOCK_COLOUR, 1.5), (ring_trunk, RING_CLOCK_COLOUR, 1.5),
                               (trunk, CORE_CLOCK_COLOUR, 4)):
        shapes = canvas.layer(colour)
        half = round(line * px / 2)
        for net in nets:
            for start, end in route_segments(design["clock_routes"].get(net, "")):
                shapes.insert(kdb.Path([kdb.Point(*start), kdb.Point(*end)], 2 * half, half, half))
    markers = canvas.layer(CORE_CLOCK_COLOUR, "#ffffff", 1)
    for net in trunk:
        for inst, pin in design["nets"][net]:
            if inst in core_depth and pin in masters[design["cells"][inst][0]]["outputs"]:
                lx, ly, ux, uy = cell_box(design, masters, inst)
                x, y = (lx + ux) / 2, (ly + uy) / 2
                markers.insert(kdb.Box(round(x - 4 * px), round(y - 4 * px), round(x + 4 * px), round(y + 4 * px)))

    # macros by function
    macro_layer = canvas.layer(MACRO_COLOUR, MACRO_FRAME_COLOUR, 2)
    for name, box in sorted(macros):
        macro_layer.insert(kdb.Box(*box))
        function, size = macro_label(name, design["cells"][name][0])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.glyph_text(function.upper(), x, y + 8 * px, 15 * px)
        canvas.label(f"SRAM {size}", x, y - 6 * px, "centre", "top")

    # spare groups, one mark at the centre of each group's cells
    spare_layer = canvas.layer(SPARE_COLOUR, SPARE_FRAME_COLOUR, 2)
    for boxes in spares.values():
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        spare_layer.insert(kdb.Box(round(x - 4 * px), round(y - 4 * px), round(x + 4 * px), round(y + 4 * px)))

    # pins, with their labels outside the marks
    pin_layers = {label: canvas.layer(colour) for label, colour, _ in INTERFACES}
    for (side, interface), pins in runs.items():
        for _, (lx, ly, ux, uy) in pins:
            if side == "W":
                lx, ux = die_lx - mark * px, die_lx
            elif side == "E":
                lx, ux = die_ux, die_ux + mark * px
            elif side == "S":
                ly, uy = die_ly - mark * px, die_ly
            else:
                ly, uy = die_uy, die_uy + mark * px
            grow_x = max(0, 2 * px - (ux - lx)) / 2
            grow_y = max(0, 2 * px - (uy - ly)) / 2
            pin_layers[interface].insert(
                kdb.Box(round(lx - grow_x), round(ly - grow_y), round(ux + grow_x), round(uy + grow_y)))
    rows_used = {}
    gap = (mark + 5) * px
    for side in "NSWE":
        if side in "NS":
            items = [(centre, len(text) * CHAR_WIDTH * px, text) for centre, text in side_labels[side]]
            placed, rows_used[side] = stack_labels(items, left + 4 * px, right - 4 * px, 8 * px)
            for centre, row, text in placed:
                if side == "N":
                    canvas.label(text, centre, die_uy + gap + row * LINE_HEIGHT * px, "centre", "bottom")
                else:
                    canvas.label(text, centre, die_ly - gap - row * LINE_HEIGHT * px, "centre", "top")
        else:
            items = [(centre, len(words) * LINE_HEIGHT * px, words) for centre, words in side_labels[side]]
            placed, _ = stack_labels(items, die_ly, die_uy, 8 * px)
            for centre, _, words in placed:
                for line, word in enumerate(words):
                    y = centre + (len(words) / 2 - line) * LINE_HEIGHT * px
                    if side == "W":
                        canvas.label(word, die_lx - gap, y, "right", "top")
                    else:
                        canvas.label(word, die_ux + gap, y, "left", "top")

    # title above, legend below
    top = die_uy + gap + rows_used["N"] * LINE_HEIGHT * px + 8 * px
    canvas.label(title, die_lx, top, "left", "bottom")
    dbu = design["dbu"]
    size = (f"die {(die_ux - die_lx) / dbu:.2f} x {(die_uy - die_ly) / dbu:.2f} um, "
            f"core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um")
    canvas.label(size, die_ux, top, "right", "bottom")
    top += (LINE_HEIGHT + 8) * px
    entries = [(colours[key], label, "box") for key, label, _, _ in GROUPS]
    entries += [(CORE_CLOCK_COLOUR, "core_clk trunk buffers and route", "trunk"),
                (CORE_CLOCK_COLOUR, "core_clk upper branches, as routed", "line"),
                (CORE_CLOCK_COLOUR, "core_clk tree buffers and clock gates", "box"),
                (RING_CLOCK_COLOUR, "ring_clk tree buffers and route", "box"),
                (FILL_COLOUR, "filler and antenna cells", "box")]
    if spares:
        entries.append((SPARE_COLOUR, f"spare cell groups ({len(spares)})", "spare"))
    columns = 3
    legend_rows = -(-len(entries) // columns)
    legend_top = die_ly - gap - rows_used["S"] * LINE_HEIGHT * px - 14 * px
    widths = []
    for column in range(columns):
        labels = [label for _, label, _ in entries[column * legend_rows:(column + 1) * legend_rows]]
        widths.append(32 + CHAR_WIDTH * max(len(label) for label in labels))
    spacing = (width - 24 - sum(widths)) / (columns - 1)
    for index, (colour, label, kind) in enumerate(entries):
        column, row = divmod(index, legend_rows)
        x = left + (12 + sum(widths[:column]) + column * spacing) * px
        y = legend_top - row * 20 * px - 7 * px
        if kind == "spare":
            canvas.layer(SPARE_COLOUR, SPARE_FRAME_COLOUR, 2).insert(
                kdb.Box(round(x + 8 * px), round(y - 4 * px), round(x + 16 * px), round(y + 4 * px)))
            canvas.label(label, x + 32 * px, y, "left", "centre")
            continue
        swatch = canvas.layer(colour, "#808080" if colour == FILL_COLOUR else colour)
        thickness = {"trunk": 2, "line": 0.75, "box": 6}[kind]
        swatch.insert(kdb.Box(round(x), round(y - thickness * px), round(x + 24 * px), round(y + thickness * px)))
        if kind == "trunk":
            canvas.layer(CORE_CLOCK_COLOUR, "#ffffff", 1).insert(
                kdb.Box(round(x + 8 * px), round(y - 4 * px), round(x + 16 * px), round(y + 4 * px)))
        canvas.label(label, x + 32 * px, y, "left", "centre")
    note_y = legend_top - legend_rows * 20 * px - 4 * px
    canvas.label("Cells without a unit in their name (added by synthesis or repair) take the group of the cells "
                 "they connect to.",
                 left + 12 * px, note_y, "left", "top")
    bottom = note_y - (LINE_HEIGHT + 8) * px

    box = kdb.DBox(left, bottom, right, top) * (1.0 / design["dbu"])
    canvas.save(path, box, width, round((top - bottom) / px))
    return groups


def main():
    parser = argparse.ArgumentParser(description="floorplan picture of a placed and routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output", metavar="PNG")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--level", help="level named in the title; the DEF's design name by default")
    args = parser.parse_args()
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    missing = sorted({master for master, *_ in design["cells"].values()} - set(masters))
    if missing:
        sys.exit(f"floorplan_image: no LEF for {', '.join(missing)}")
    title = f"{args.level or design['name']} {args.stage} layout, routing hidden; drawn by scripts/floorplan_image.py"
    groups = draw(design, masters, args.output, args.width, title)
    counts = Counter(groups.values())
    keys = ["macro", "core_clock", "ring_clock"] + GROUP_KEYS + ["spare", "fill"]
    print("floorplan_image: " + ", ".join(f"{key} {counts[key]}" for key in keys))


if __name__ == "__main__":
    main()
