import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

from check_floorplan import covered_area, macro_boxes, placed_box, read_def, read_lef, read_settings, tcl_list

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

    def matching(self, patterns):
        for k, found in self.components():
            if any(fnmatch.fnmatchcase(found.group(2).replace("\\", ""), pattern) for pattern in patterns):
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

    def place_all(self, moves, missing):
        """Places each (line, x, y) of moves, or fails with the message missing when there is none."""
        if not moves:
            raise ValueError(missing)
        for k, x, y in moves:
            self.place(k, x, y)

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


def read_placed(path, masters):
    """The placed DEF as editable lines, parsed, and its macro boxes."""
    layout = Def(path)
    placed = read_def(path)
    return layout, placed, macro_boxes(placed["components"], masters)


def core_of(settings):
    x, y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    return (x, y, x + float(settings["core_width"]), y + float(settings["core_height"]))


def fill_band(placement, components, masters, regions, macros, halo, units):
    """Moves cells of the middle onto an 8 um grid in the central band until the band's cells take 75% of its
    free area."""
    band, middle = regions["central_band"], regions["middle"]
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macros.values()]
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


def parse_args(description, cases, netlist=False):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("case", choices=cases)
    parser.add_argument("placed_def")
    parser.add_argument("global_def")
    if netlist:
        parser.add_argument("netlist")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--settings", action="append", required=True)
    return parser.parse_args()


def make_case(args, break_files):
    try:
        settings = read_settings(args.settings)
        masters = read_lef([settings["cell_lef"]] + [f"{settings['sram_dir']}/lef/{name}.lef"
                                                     for name in tcl_list(settings["sram_macros"])])
        args.out_dir.mkdir(parents=True, exist_ok=True)
        break_files(args.case, args, settings, masters, args.out_dir)
    except (OSError, KeyError, ValueError, RuntimeError, StopIteration) as error:
        sys.exit(f"break_floorplan: {args.case}: {error}")
