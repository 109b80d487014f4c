import argparse
import fnmatch
import re
import sys
from pathlib import Path

import views

CORNER_VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
LEF_DIRECTION = {"input": "INPUT", "output": "OUTPUT"}


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        if len(self.failures) <= 40:
            print(f"handoff check: FAIL {message}")
        elif len(self.failures) == 41:
            print("handoff check: further findings are counted, not printed")

    def note(self, message):
        print(f"handoff check: {message}")


def overlap(first, second):
    return first[0] == second[0] and min(first[3], second[3]) > max(first[1], second[1]) and \
        min(first[4], second[4]) > max(first[2], second[2])


def check_lef(check, path, tech_lef, ports, supply_layer):
    layers = views.read_lef_layers(tech_lef)
    macro = views.read_lef_macro(path, "acx")
    width, height = macro["size"]
    if macro["class"] != "BLOCK" or width <= 0 or height <= 0:
        check.fail(f"{path}: class {macro['class']}, size {width} x {height}")
    pins = macro["pins"]
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        check.fail(f"{path}: no pin {name}")
    for name in sorted(set(signal) - set(ports)):
        check.fail(f"{path}: pin {name} is not a port of the netlist")
    edge = 0.005
    for name in sorted(set(signal) & set(ports)):
        pin = signal[name]
        if pin["direction"] != LEF_DIRECTION[ports[name]]:
            check.fail(f"{path}: pin {name} is {pin['direction']}, the netlist's port is an {ports[name]}")
        if not pin["shapes"]:
            check.fail(f"{path}: pin {name} has no shape")
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer not in layers:
                check.fail(f"{path}: pin {name} lies on {layer}, which is no routing layer of the technology")
        if not any(x0 <= edge or y0 <= edge or x1 >= width - edge or y1 >= height - edge
                   for _, x0, y0, x1, y1 in pin["shapes"]):
            check.fail(f"{path}: pin {name} does not reach the block's edge")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            check.fail(f"{path}: no supply pin {name} with USE {use}")
            continue
        off_layer = [shape for shape in pin["shapes"] if shape[0] != supply_layer]
        on_layer = [shape for shape in pin["shapes"] if shape[0] == supply_layer]
        if off_layer or not on_layer:
            check.fail(f"{path}: {name} has {len(on_layer)} shapes on {supply_layer} and {len(off_layer)} elsewhere")
        blocked = [shape for shape in on_layer if any(overlap(shape, obstruction) for obstruction in macro["obstructions"])]
        if blocked:
            check.fail(f"{path}: {len(blocked)} {name} shapes lie under an obstruction, first at {blocked[0][1:]}")
    obstruction_layers = sorted({shape[0] for shape in macro["obstructions"]}, key=layers.index)
    if not obstruction_layers:
        check.fail(f"{path}: no obstruction")
    check.note(f"{path}: {width} x {height} um, {len(signal)} signal pins on "
               f"{', '.join(sorted({shape[0] for pin in signal.values() for shape in pin['shapes']}))}, "
               f"VDD and VSS on {supply_layer}, obstructions on {', '.join(obstruction_layers)}")
    return macro


def constrained_inputs(check, sdc_path, ports, config):
    """Inputs that need setup and hold in the functional mode: all but clocks, case analysis and unread inputs."""
    held = set()
    with open(sdc_path) as handle:
        for line in handle:
            match = re.match(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if match:
                held.update(match.group(1).split())
    unread = set(views.unread_inputs(config))
    exempt = set(views.CLOCK_PORTS) | held | unread
    for name in sorted(exempt - set(ports)):
        check.fail(f"{sdc_path}: exempt input {name} is not a port")
    check.note(f"inputs without setup and hold: clocks, {' '.join(sorted(held))} (case analysis) and "
               f"{len(unread)} unread inputs")
    return {name for name, direction in ports.items() if direction == "input" and name not in exempt}


def check_liberty(check, path, corner, ports, timed_inputs, point):
    library = views.read_liberty(path)
    voltage = float(library.attrs.get("nom_voltage", "nan"))
    if abs(voltage - CORNER_VOLTAGE[corner]) > 1e-6:
        check.fail(f"{path}: nominal voltage {voltage} V, the {corner} corner has {CORNER_VOLTAGE[corner]} V")
    units = (library.attrs.get("time_unit"), library.attrs.get("capacitive_load_unit"))
    if units != ("1ns", ["1", "pF"]):
        check.fail(f"{path}: units {units}, not ns and pF")
    cell = views.liberty_cell(library, "acx")
    templates = views.templates(library)
    pins = views.liberty_pins(cell)
    for name in sorted(set(ports) - set(pins)):
        check.fail(f"{path}: no pin {name}")
    for name in sorted(set(pins) - set(ports)):
        check.fail(f"{path}: pin {name} is not a port of the netlist")
    clock_to_output = {}
    arcs = 0
    for name in sorted(set(pins) & set(ports)):
        pin = pins[name]
        direction = pin.attrs.get("direction")
        if direction != ports[name]:
            check.fail(f"{path}: pin {name} is an {direction}, the netlist's port is an {ports[name]}")
            continue
        timings = pin.find("timing")
        kinds = {(timing.attrs.get("related_pin"), timing.attrs.get("timing_type")) for timing in timings}
        if name in views.CLOCK_PORTS:
            if pin.attrs.get("clock") != "true":
                check.fail(f"{path}: {name} is not a clock pin")
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if (None, kind) not in kinds:
                    check.fail(f"{path}: {name} has no {kind}")
            continue
        interface, clock = views.interface_of(name)
        others = sorted({related for related, _ in kinds if related != clock})
        if others:
            check.fail(f"{path}: {name} has arcs against {', '.join(others)}, not {clock} alone")
        if direction == "input" and name in timed_inputs:
            needed = ["setup_rising"] if name in views.RESET_PORTS else ["setup_rising", "hold_rising"]
            for kind in needed:
                if (clock, kind) not in kinds:
                    check.fail(f"{path}: input {name} has no {kind} arc against {clock}")
                else:
                    arcs += 1
        elif direction == "output":
            edges = [timing for timing in timings if timing.attrs.get("timing_type") == "rising_edge"
                     and timing.attrs.get("related_pin") == clock]
            if not edges:
                check.fail(f"{path}: output {name} has no clock-to-output arc from {clock}")
                continue
            arcs += 1
            clock_to_output[name] = max(views.Table(table, templates).at(point)
                                        for timing in edges for table in timing.groups
                                        if table.kind in ("cell_rise", "cell_fall"))
    check.note(f"{path}: {len(pins)} pins, {arcs} arcs as expected, nominal {voltage} V")
    return clock_to_output


def check_sdc(check, path, ports):
    patterns = views.sdc_port_patterns(path)
    if not patterns:
        check.fail(f"{path}: names no port")
    for number, pattern in patterns:
        literal = pattern.replace("[", "[[]") if "*" not in pattern and "?" not in pattern else pattern
        if not any(fnmatch.fnmatchcase(port, literal) or port == pattern for port in ports):
            check.fail(f"{path}:{number}: {pattern} matches no port")
    clocks = {}
    delays = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            targets = [name for match in re.finditer(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", line)
                       for name in match.group(1).strip("{}").split()]
            clock = re.search(r"(?:-clock|-name)\s+(?:\[get_clocks\s+)?\{?([^\s{}\]]+)", line)
            if words and words[0] == "create_clock" and clock:
                clocks[clock.group(1)] = " ".join(targets)
            elif words and words[0] in ("set_input_delay", "set_output_delay") and clock:
                for port in targets:
                    delays.setdefault(port, set()).add(clock.group(1))
    for clock in views.CLOCK_PORTS:
        if clocks.get(clock) != clock:
            check.fail(f"{path}: clock {clock} is not created on port {clock}")
    for port, direction in sorted(ports.items()):
        interface, clock = views.interface_of(port)
        if interface is None or port in views.RESET_PORTS:
            continue
        if delays.get(port) != {clock}:
            check.fail(f"{path}: {direction} {port} has delays against {sorted(delays.get(port, []))}, not {clock}")
    check.note(f"{path}: {len(patterns)} port names, clocks {', '.join(sorted(clocks))}, {len(delays)} ports with delays")


def check_spef(check, path, ports):
    found = {}
    design = None
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                break
            elif section == "ports" and line.strip():
                if line.startswith("*") and not line[1:2].isdigit():
                    section = None
                    continue
                name, direction = line.split()[:2]
                found[name] = direction
    if design != "acx":
        check.fail(f"{path}: design {design}, not acx")
    names = {}
    for name, direction in found.items():
        names[name.lstrip("\\")] = direction
    for name in sorted(set(ports) - set(names)):
        check.fail(f"{path}: no port {name}")
    for name in sorted(set(names) & set(ports)):
        if names[name] != ports[name][0].upper():
            check.fail(f"{path}: port {name} is {names[name]}, the netlist's is an {ports[name]}")
    for name in sorted(set(names) - set(ports)):
        check.fail(f"{path}: port {name} is not in the netlist")
    check.note(f"{path}: {len(names)} ports")


def check_gds(check, path, size):
    try:
        import klayout.db as db
    except ImportError:
        check.fail(f"{path}: klayout is not available to read the layout")
        return
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "acx":
        check.fail(f"{path}: top cells {[cell.name for cell in tops]}, not acx alone")
        return
    top = tops[0]
    kinds = {}
    for instance in top.each_inst():
        kinds.setdefault(instance.cell.name, instance.cell)
    empty = sorted(name for name, cell in kinds.items() if not name.startswith("VIA_") and cell.bbox().empty())
    if empty:
        check.fail(f"{path}: {len(empty)} placed cells have no layout, first {empty[0]}")
    macros = sorted(name for name, cell in kinds.items() if name.startswith("RM_IHPSG13_"))
    for name in macros:
        if kinds[name].child_cells() == 0:
            check.fail(f"{path}: macro {name} holds no cells")
    box = top.dbbox()
    if box.left < -0.001 or box.bottom < -0.001 or box.right > size[0] + 0.001 or box.top > size[1] + 0.001:
        check.fail(f"{path}: layout {box} reaches beyond the abstract's {size[0]} x {size[1]} um")
    check.note(f"{path}: top acx, {len(kinds)} cell kinds placed, macros {', '.join(macros)}, extent {box}")


def write_wrapper(path, ports):
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    lines = [f"module chip ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  acx u_acx (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_top_sdc(path, ports, config, insertion, corner, transition, load):
    """Constraints of a chip whose registers are clocked at the block's reference arrival, with the port budgets."""
    lines = []
    for clock in views.CLOCK_PORTS:
        period, hold, setup = views.clock_settings(config, clock, "func")
        lines += [f"create_clock -name {clock} -period {period} [get_ports {clock}]",
                  f"set_clock_uncertainty -setup {setup} [get_clocks {clock}]",
                  f"set_clock_uncertainty -hold {hold} [get_clocks {clock}]"]
    lines += ["set_propagated_clock [all_clocks]",
              f"set_input_transition {transition} [all_inputs]", f"set_load {load} [all_outputs]",
              "set_case_analysis 0 [get_ports {scan_en test_mode}]"]
    for port, direction in sorted(ports.items()):
        interface, clock = views.interface_of(port)
        if interface is None or port in views.RESET_PORTS:
            continue
        budget = views.port_budget(config, port, direction, clock, "func")
        if budget is None:
            raise views.ViewError(f"no port budget for {port}")
        arrival = insertion[(clock, corner)]["reference"]
        low, high = budget
        if direction == "input":
            lines.append(f"set_input_delay -clock {clock} -max {high + arrival:.4f} [get_ports {{{port}}}]")
            lines.append(f"set_input_delay -clock {clock} -min {low + arrival:.4f} [get_ports {{{port}}}]")
        else:
            lines.append(f"set_output_delay -clock {clock} -max {high - arrival:.4f} [get_ports {{{port}}}]")
            lines.append(f"set_output_delay -clock {clock} -min {low - arrival:.4f} [get_ports {{{port}}}]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and check that they agree.")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--config", default="signoff/acx.toml", help="sign-off configuration, for budgets and unread inputs")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--transition", type=float, default=0.1, help="clock and data transition at the pins, ns")
    parser.add_argument("--out", required=True, help="folder for the wrapper netlist and its constraints")
    args = parser.parse_args()

    check = Check()
    folder = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = ["acx.v", "acx.gds", "acx.lef"] + [f"acx_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")] + \
        [f"{mode}{suffix}" for mode in args.modes for suffix in (".sdc", "_insertion.rpt")]
    missing = [name for name in files if not (folder / name).is_file()]
    if missing:
        for name in missing:
            check.fail(f"{folder / name} is missing")
        print("handoff check: FAIL, the views are incomplete")
        return 1

    try:
        config = views.read_signoff_config(args.config)
        ports = views.read_verilog_ports(folder / "acx.v", "acx")
        check.note(f"{folder / 'acx.v'}: {len(ports)} ports, {sum(1 for d in ports.values() if d == 'input')} inputs")
        unassigned = [name for name in ports if views.interface_of(name)[0] is None
                      and name not in views.CLOCK_PORTS and name not in ("scan_en", "test_mode")]
        if unassigned:
            check.fail(f"ports in no interface of the specification: {', '.join(unassigned)}")
        macro = check_lef(check, folder / "acx.lef", args.tech_lef, ports, args.supply_layer)
        check_gds(check, folder / "acx.gds", macro["size"])
        timed_inputs = constrained_inputs(check, folder / "func.sdc", ports, config)
        load = views.port_budget_load(config)
        point = {"related_pin_transition": args.transition, "constrained_pin_transition": args.transition,
                 "input_net_transition": args.transition, "total_output_net_capacitance": load}
        clock_to_output = {}
        for corner in args.corners:
            clock_to_output[corner] = check_liberty(check, folder / f"acx_{corner}.lib", corner, ports, timed_inputs, point)
            check_spef(check, folder / f"acx_{corner}.spef", ports)
        for mode in args.modes:
            check_sdc(check, folder / f"{mode}.sdc", ports)
            insertion = views.read_insertion(folder / f"{mode}_insertion.rpt")
            for clock in views.CLOCK_PORTS:
                for corner in args.corners:
                    if (clock, corner) not in insertion:
                        check.fail(f"{folder / mode}_insertion.rpt: no {clock} arrival at {corner}")

        # each view its own corner
        if {"slow", "fast"} <= set(args.corners):
            slow, fast = clock_to_output["slow"], clock_to_output["fast"]
            slower = sorted(name for name in set(slow) & set(fast) if fast[name] > 0.8 * slow[name])
            if slower:
                check.fail(f"clock-to-output at fast is not clearly below slow at {len(slower)} outputs, "
                           f"first {slower[0]} {fast[slower[0]]:.3f} ns against {slow[slower[0]]:.3f} ns")
            if "typ" in args.corners:
                typical = clock_to_output["typ"]
                unordered = sorted(name for name in set(slow) & set(typical) & set(fast)
                                   if not fast[name] < typical[name] < slow[name])
                if unordered:
                    check.fail(f"clock-to-output is not ordered fast < typ < slow at {len(unordered)} outputs, first {unordered[0]}")
            for name in ("host_rsp_valid", "m_axis_tvalid", "ring_out_valid"):
                if name in slow:
                    check.note(f"clock-to-output of {name}: " + ", ".join(
                        f"{corner} {clock_to_output[corner][name]:.3f} ns" for corner in args.corners if name in clock_to_output[corner]))

        insertion = views.read_insertion(folder / "func_insertion.rpt")
        write_wrapper(out / "chip.v", ports)
        timed = [name for name in sorted(ports) if name not in views.RESET_PORTS and
                 (ports[name] == "output" or name in timed_inputs)]
        (out / "timed_ports.txt").write_text("\n".join(timed) + "\n")
        for corner in args.corners:
            write_top_sdc(out / f"chip_{corner}.sdc", ports, config, insertion, corner, args.transition, load)
    except (views.ViewError, OSError, KeyError, ValueError) as error:
        check.fail(f"cannot read the views: {error}")

    if check.failures:
        print(f"handoff check: FAIL, {len(check.failures)} findings")
        return 1
    print("handoff check: PASS views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
