import argparse
import os
import re

from pyosys import libyosys as ys

parser = argparse.ArgumentParser()
parser.add_argument("--spec", action="append", required=True, help="one unit's relations, or every unit's with --block")
parser.add_argument("--block", help="top of the block: unit guarantees are taken as proved and the inputs checked")
parser.add_argument("--release", required=True, help="release RTL folder, modules renamed with release_")
parser.add_argument("--gated", required=True, help="RTL folder of the gated design")
parser.add_argument("--boxes", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--harness", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    raise SystemExit(f"build_pair: {message}")


def rtl_files(folder):
    files = []
    with open(os.path.join(folder, "acx.f")) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if line:
                files.append(os.path.join(folder, os.path.basename(line)))
    return files


def read_spec(path):
    spec = {"unit": None, "ties": {}, "inputs": {}, "outputs": {}, "relations": [], "starts": [], "environment": [],
            "differ": set(), "resets": [], "depth": 4, "engine": "smtbmc yices", "path": path}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("//")[0].strip()
            if not line:
                continue
            word, _, rest = line.partition(" ")
            rest = rest.strip()
            if word == "unit":
                spec["unit"] = rest
            elif word == "tie":
                name, value = rest.split()
                spec["ties"][name] = value
            elif word in ("input", "output"):
                name, qualifier = rest.split(None, 1)
                spec[word + "s"][name] = qualifier
            elif word in ("relation", "start"):
                fields = [field.strip() for field in rest.split(" | ")]
                if len(fields) != (4 if word == "relation" else 3):
                    fail(f"{path}:{number}: {word} has {len(fields)} fields")
                spec[word + "s"].append(fields)
            elif word == "assume":
                name, _, expression = rest.partition(" | ")
                spec["environment"].append((name.strip(), expression.strip()))
            elif word == "differ":
                spec["differ"].update(rest.split())
            elif word == "reset":
                spec["resets"].extend(rest.split())
            elif word == "depth":
                spec["depth"] = int(rest)
            elif word == "engine":
                spec["engine"] = rest
            else:
                fail(f"{path}:{number}: unknown line {word}")
    if spec["unit"] is None:
        fail(f"{path} names no unit")
    return spec


specs = [read_spec(path) for path in arguments.spec]
release_files = rtl_files(arguments.release)
gated_files = rtl_files(arguments.gated)
models = " ".join(arguments.model)


def elaborate(top, files):
    design = ys.Design()
    ys.run_pass(f"read_verilog -sv -lib {arguments.boxes}", design)
    ys.run_pass(f"read_slang {models} {' '.join(files)} --top {top} --keep-hierarchy", design)
    return design


def ports_of(module):
    found = []
    for wire in module.wires_.values():
        if wire.port_input or wire.port_output:
            found.append((wire.port_id, wire.name.str()[1:], wire.width, "input" if wire.port_input else "output"))
    found.sort()
    return {name: (width, direction) for _, name, width, direction in found}, [name for _, name, _, _ in found]


def module_name(cell):
    # a module kept by read_slang may carry its parameters after a $
    return cell.type.str()[1:].split("$")[0]


top = arguments.block or specs[0]["unit"]
gated_design = elaborate(top, gated_files)
release_design = elaborate("release_" + top, release_files)
gated_ports, order = ports_of(gated_design.module(ys.IdString("\\" + top)))
release_ports, _ = ports_of(release_design.module(ys.IdString("\\release_" + top)))
for name, shape in release_ports.items():
    if gated_ports.get(name) != shape:
        fail(f"port {name} of the release differs from the gated design's")

# units of the block
instances = []
if arguments.block:
    by_unit = {spec["unit"]: spec for spec in specs}
    block_module = gated_design.module(ys.IdString("\\" + top))
    for spec in specs:
        if spec["unit"] == top:
            instances.append(("", spec, gated_ports))
    for cell in block_module.cells_.values():
        unit = module_name(cell)
        if not unit.startswith("acx_"):
            continue
        if unit not in by_unit:
            fail(f"instance {cell.name.str()[1:]} of {unit} has no relations")
        unit_ports, _ = ports_of(gated_design.module(cell.type))
        instances.append((cell.name.str()[1:], by_unit[unit], unit_ports))
    instances.sort(key=lambda item: item[0])
    if any(spec["inputs"] or spec["outputs"] or spec["environment"] for instance, spec, _ in instances if not instance):
        fail("the block's own relations take no input, output or assume lines")
    ties = {"scan_en": "1'b0", "test_mode": "1'b0"}
else:
    instances.append(("", specs[0], gated_ports))
    ties = specs[0]["ties"]
    for name in list(specs[0]["inputs"]) + list(specs[0]["outputs"]):
        if name not in gated_ports:
            fail(f"{name} is no port of {top}")

history = []


def scoped(text, instance, ports):
    # names in a spec are the unit's ports, release_ and its ports, and u_gated. or u_release. paths
    def replace(match):
        name = match.group(1)
        if name in ("u_gated", "u_release"):
            return f"{name}.{instance}" if instance else name
        if name.startswith("release_") and name[8:] in ports:
            return f"u_release.{instance}.{name[8:]}" if instance else name
        if name in ports:
            return f"u_gated.{instance}.{name}" if instance else name
        return name
    if not instance:
        return text
    return re.sub(r"(?<![\w'.$])([A-Za-z_]\w*)(?!\s*\()", replace, text)


def timed(text):
    # past(x) is x one clock earlier, low in the first cycle
    def replace(match):
        history.append(match.group(1))
        return f"past_{len(history) - 1}"
    previous = None
    while previous != text:
        previous = text
        text = re.sub(r"\bpast\(([^()]*)\)", replace, text)
    return text


def width(bits):
    return "" if bits == 1 else f" [{bits - 1}:0]"


header = []
body = []
for name in order:
    bits, direction = gated_ports[name]
    if direction == "input" and name not in ties:
        header.append(f"  input logic{width(bits)} {name}")
        if not arguments.block and name in specs[0]["inputs"]:
            header.append(f"  input logic{width(bits)} release_{name}")
    elif direction == "output":
        body.append(f"  logic{width(bits)} {name};")
        body.append(f"  logic{width(bits)} release_{name};")
body.append("")


def connections(release):
    lines = []
    for name in order:
        if release and name not in release_ports:
            continue
        if name in ties:
            net = ties[name]
        elif release and (name in specs[0]["inputs"] and not arguments.block or gated_ports[name][1] == "output"):
            net = f"release_{name}"
        else:
            net = name
        lines.append(f"    .{name}({net})")
    return ",\n".join(lines)


clock = "clk" if "clk" in gated_ports else "core_clk"
if arguments.block:
    resets = ["core_rst_n", "ring_rst_n"]
else:
    resets = specs[0]["resets"] or [name for name in ("rst_n",) if name in gated_ports]
body.append(f"  release_{top} u_release (\n{connections(True)}\n  );\n")
body.append(f"  {top} u_gated (\n{connections(False)}\n  );\n")
body.append("  (* keep *) logic started = 1'b0;\n")
body.append(f"  always_ff @(posedge {clock}) begin\n    started <= 1'b1;\n  end\n")

# claims and givens
claims = []
givens = ["    if (!started) begin"] + [f"      assume (!{reset});" for reset in resets]
for instance, spec, ports in instances:
    prefix = re.sub(r"\W", "_", instance) + "_" if instance else ""
    for name, release_side, gated_side in spec["starts"]:
        givens.append(f"      start_{prefix}{name}: assume (({scoped(release_side, instance, ports)}) == "
                      f"({scoped(gated_side, instance, ports)}));")
givens.append("    end")
for instance, spec, ports in instances:
    prefix = re.sub(r"\W", "_", instance) + "_" if instance else ""
    taken = arguments.block and instance
    proved = givens if taken else claims
    checked = claims if arguments.block else givens
    verb_proved = "assume" if taken else "assert"
    verb_checked = "assert" if arguments.block else "assume"

    def side(name, is_release):
        if instance:
            return f"u_{'release' if is_release else 'gated'}.{instance}.{name}"
        return f"release_{name}" if is_release else name

    for name, qualifier, release_side, gated_side in spec["relations"]:
        proved.append(f"    relation_{prefix}{name}: {verb_proved} (!({timed(scoped(qualifier, instance, ports))}) || "
                      f"({timed(scoped(release_side, instance, ports))}) == ({timed(scoped(gated_side, instance, ports))}));")
    for name in sorted(ports):
        if ports[name][1] != "output" or (instance and name in spec["ties"]) or (arguments.block and not instance):
            continue
        label = f"port_{prefix}" + re.sub(r"\W", "_", name)
        release_net, gated_net = side(name, True), side(name, False)
        qualifier = spec["outputs"].get(name)
        if qualifier is None:
            proved.append(f"    {label}: {verb_proved} ({release_net} == {gated_net});")
        elif qualifier.startswith("mask "):
            mask = timed(scoped(qualifier[5:], instance, ports))
            proved.append(f"    {label}: {verb_proved} (({release_net} & ({mask})) == ({gated_net} & ({mask})));")
        else:
            proved.append(f"    {label}: {verb_proved} (!({timed(scoped(qualifier, instance, ports))}) || "
                          f"{release_net} == {gated_net});")
    for name, qualifier in spec["inputs"].items():
        label = f"input_{prefix}" + re.sub(r"\W", "_", name)
        release_net, gated_net = side(name, True), side(name, False)
        if qualifier.startswith("mask "):
            mask = timed(scoped(qualifier[5:], instance, ports))
            checked.append(f"    {label}: {verb_checked} (({release_net} & ({mask})) == ({gated_net} & ({mask})));")
        else:
            checked.append(f"    {label}: {verb_checked} (!({timed(scoped(qualifier, instance, ports))}) || "
                           f"{release_net} == {gated_net});")
    for name, expression in spec["environment"]:
        checked.append(f"    environment_{prefix}{name}: {verb_checked} ({timed(scoped(expression, instance, ports))});")
    if instance:
        # unqualified inputs
        for name in sorted(ports):
            if ports[name][1] == "input" and name not in spec["inputs"] and name not in spec["ties"]:
                claims.append(f"    input_{prefix}{name}: assert ({side(name, True)} == {side(name, False)});")
if arguments.block:
    for name in order:
        if gated_ports[name][1] == "output" and name != "scan_out":
            claims.append(f"    port_{name}: assert (release_{name} == {name});")

for index, expression in enumerate(history):
    body.append(f"  logic past_{index} = 1'b0;\n")
    body.append(f"  always_ff @(posedge {clock}) begin\n    past_{index} <= {expression};\n  end\n")
body.append("  always_comb begin")
body.extend(givens)
body.append("  end\n")
body.append("  always_comb begin")
body.extend(claims)
body.append("  end\n")

with open(arguments.harness, "w") as harness:
    sources = ", ".join(os.path.basename(spec["path"]) for spec in specs)
    harness.write(f"// written by tests/cases/equiv/relations/build_pair.py from {sources}\n")
    harness.write("module pair (\n" + ",\n".join(header) + "\n);\n\n" + "\n".join(body) + "\nendmodule\n")

# product machine
design = ys.Design()
ys.run_pass(f"read_verilog -sv -lib {arguments.boxes}", design)
ys.run_pass(f"read_slang {models} {' '.join(release_files)} {' '.join(gated_files)} {arguments.harness} --top pair",
            design)
ys.run_pass("hierarchy -top pair", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)

# designs' own assertions
# The reader names sources as given, as absolute paths or relative to the working folder, so each folder
# is matched in all three forms.
folders = {side: {folder.rstrip("/"), os.path.abspath(folder), os.path.relpath(folder)}
           for side, folder in (("u_release", arguments.release), ("u_gated", arguments.gated))}
for paths in folders.values():
    for path in paths:
        ys.run_pass(f"chformal -remove t:$check a:src={path}/* %i", design)
ys.run_pass("opt_clean", design)
ys.run_pass("memory -nomap", design)
ys.run_pass("memory_map", design)
ys.run_pass("opt_clean", design)

module = design.top_module()
always = ys.SigSpec(True)


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def new_name(kind, *parts):
    return ys.IdString("$" + kind + "$" + "$".join(re.sub(r"\s", "_", part) for part in parts))


# opt_clean leaves one name on each net, so a bit is known by its wire and offset
def bit_key(signal):
    if signal.size() != 1:
        return None
    chunk = signal.as_chunk()
    if chunk.wire is None:
        return None
    return chunk.wire.name.str(), chunk.offset


# clock gates as enables
gate_type = ys.IdString("\\sg13g2_slgcp_1")
gates = {}
for cell in list(module.cells_.values()):
    if cell.type == gate_type:
        gates[bit_key(port(cell, "GCLK"))] = cell
sources = {}


def source(signal, depth=0):
    key = bit_key(signal)
    cell = gates.get(key)
    if cell is None:
        return signal, None
    if key in sources:
        return sources[key]
    if depth > 8:
        fail("clock gates nested too deep")
    enable = module.Or(new_name("gate_enable", cell.name.str()), port(cell, "GATE"), port(cell, "SCE"))
    clock_net, outer = source(port(cell, "CLK"), depth + 1)
    if outer is not None:
        enable = module.And(new_name("gate_nested", cell.name.str()), enable, outer)
    sources[key] = (clock_net, enable)
    return sources[key]


flop_types = {ys.IdString(name) for name in ("$dff", "$adff", "$aldff", "$dffsr")}
converted = 0
for cell in list(module.cells_.values()):
    if cell.type not in flop_types or bit_key(port(cell, "CLK")) not in gates:
        continue
    base, enable = source(port(cell, "CLK"))
    held = module.Mux(new_name("gate_hold", cell.name.str()), port(cell, "Q"), port(cell, "D"), enable)
    cell.setPort(ys.IdString("\\D"), held)
    cell.setPort(ys.IdString("\\CLK"), base)
    converted += 1
for cell in gates.values():
    module.remove(cell)


def side_of(cell):
    source_text = cell.get_src_attribute()
    for side, paths in folders.items():
        if any(source_text.startswith(path + "/") for path in paths):
            return side
    return None


# Each product of two signals is cut into a free value, equal in both designs where the operands are,
# because the solvers did not tell two copies of a 32-bit multiplier apart in 15 minutes.
products = {"u_release": [], "u_gated": []}
for cell in list(module.cells_.values()):
    if cell.type == ys.IdString("$mul") and not (port(cell, "A").is_fully_const() or port(cell, "B").is_fully_const()):
        side = side_of(cell)
        if side is None:
            fail(f"product {cell.name.str()} belongs to neither design")
        products[side].append(cell)


def shape(cell):
    return tuple(cell.getParam(ys.IdString("\\" + name)).as_int()
                 for name in ("A_WIDTH", "B_WIDTH", "Y_WIDTH", "A_SIGNED", "B_SIGNED"))


outputs = {}
for side in products:
    for cell in products[side]:
        outputs[cell.name.str()] = module.Anyseq(new_name("product", cell.name.str()), port(cell, "Y").size())
consistency = 0
for release_cell in products["u_release"]:
    for gated_cell in products["u_gated"]:
        if shape(release_cell) != shape(gated_cell):
            continue
        label = f"{release_cell.name.str()}${gated_cell.name.str()}"
        operands = module.LogicAnd(new_name("product_operands", label),
                                   module.Eq(new_name("product_a", label), port(release_cell, "A"), port(gated_cell, "A")),
                                   module.Eq(new_name("product_b", label), port(release_cell, "B"), port(gated_cell, "B")))
        results = module.Eq(new_name("product_y", label), outputs[release_cell.name.str()],
                            outputs[gated_cell.name.str()])
        implied = module.LogicOr(new_name("product_rule", label),
                                 module.LogicNot(new_name("product_not", label), operands), results)
        module.addAssume(new_name("product_assume", label), implied, always)
        consistency += 1
for side in products:
    for cell in products[side]:
        module.connect(port(cell, "Y"), outputs[cell.name.str()])
        module.remove(cell)

# macro pairs
macros = {}
for cell in list(module.cells_.values()):
    if cell.type.str().startswith("\\RM_IHPSG13_1P_"):
        side, _, path = cell.name.str()[1:].partition(".")
        macros.setdefault(path, {})[side] = cell


def masked(cell, prefix):
    name = cell.name.str() + prefix
    bist = port(cell, "A_BIST_EN")
    selected = bist if prefix == "A_BIST_" else module.Not(new_name("mask_normal", name), bist)
    men = module.And(new_name("mask_men", name), selected, port(cell, prefix + "MEN"))
    wen = module.And(new_name("mask_wen", name), men, port(cell, prefix + "WEN"))
    ren = module.And(new_name("mask_ren", name), men, port(cell, prefix + "REN"))
    access = module.Or(new_name("mask_access", name), wen, ren)
    address, data, mask = port(cell, prefix + "ADDR"), port(cell, prefix + "DIN"), port(cell, prefix + "BM")
    written = module.And(new_name("mask_data", name), data, mask)
    return [men, wen, ren,
            module.Mux(new_name("mask_addr", name), ys.SigSpec(ys.Const(0, address.size())), address, access),
            module.Mux(new_name("mask_din", name), ys.SigSpec(ys.Const(0, data.size())), written, wen),
            module.Mux(new_name("mask_bm", name), ys.SigSpec(ys.Const(0, data.size())), mask, wen)]


pins = 0
for path, sides in sorted(macros.items()):
    if set(sides) != {"u_release", "u_gated"}:
        fail(f"macro {path} has no partner")
    release_cell, gated_cell = sides["u_release"], sides["u_gated"]
    if release_cell.type != gated_cell.type:
        fail(f"macro {path} is of another type in each design")
    label = re.sub(r"\W", "_", path)
    dout = module.Anyseq(new_name("macro_dout", label), port(gated_cell, "A_DOUT").size())
    module.connect(port(release_cell, "A_DOUT"), dout)
    module.connect(port(gated_cell, "A_DOUT"), dout)
    compared = [(port(release_cell, "A_BIST_EN"), port(gated_cell, "A_BIST_EN"))]
    for prefix in ("A_", "A_BIST_"):
        compared.extend(zip(masked(release_cell, prefix), masked(gated_cell, prefix)))
    for index, (left, right) in enumerate(compared):
        equal = module.Eq(new_name("macro_pin", label, str(index)), left, right)
        if arguments.block:
            module.addAssume(ys.IdString(f"\\macro_{label}_{index}"), equal, always)
        else:
            module.addAssert(ys.IdString(f"\\macro_{label}_{index}"), equal, always)
        pins += 1
    module.remove(release_cell)
    module.remove(gated_cell)

# equality by name and power-up
# A release flop without a reset powers up as its gated partner, which is one of the power-ups that the
# golden may take in the equivalence check.
mentioned = set()
for instance, spec, _ in instances:
    scope = instance + "." if instance else ""
    for fields in [relation[2:] for relation in spec["relations"]] + [start[1:] for start in spec["starts"]]:
        for text in fields:
            mentioned.update(scope + name for name in re.findall(r"u_release\.([\w.\[\]]+)", text))
    mentioned.update(scope + name for name in spec["differ"])
async_types = {ys.IdString(name) for name in ("$adff", "$aldff", "$dffsr")}
flop_wires = {"u_release": {}, "u_gated": {}}
for cell in module.cells_.values():
    if cell.type not in flop_types:
        continue
    output = port(cell, "Q")
    for index in range(output.size()):
        bit = output.at(index)
        if bit.wire is None:
            continue
        side, _, suffix = bit.wire.name.str()[1:].partition(".")
        if side in flop_wires:
            known = flop_wires[side].get(suffix)
            flop_wires[side][suffix] = (bit.wire, cell.type in async_types or (known is not None and known[1]))
started = module.wire(ys.IdString("\\started"))
if started is None:
    fail("the harness has no started flag")
paired = []
for suffix, (release_wire, release_reset) in sorted(flop_wires["u_release"].items()):
    gated = flop_wires["u_gated"].get(suffix)
    if gated is None or gated[0].width != release_wire.width:
        continue
    label = re.sub(r"\W", "_", suffix)
    equal = module.Eq(new_name("same", label), ys.SigSpec(release_wire), ys.SigSpec(gated[0]))
    if suffix not in mentioned:
        if arguments.block:
            module.addAssume(ys.IdString(f"\\same_{label}"), equal, always)
        else:
            module.addAssert(ys.IdString(f"\\same_{label}"), equal, always)
        paired.append(suffix)
    if not release_reset:
        coupled = module.Or(new_name("powerup", label), ys.SigSpec(started), equal)
        module.addAssume(ys.IdString(f"\\powerup_{label}"), coupled, always)
with open(os.path.splitext(arguments.out)[0] + ".same", "w") as listing:
    listing.write("\n".join(paired) + "\n")

leftover = []
for cell in module.cells_.values():
    name = cell.type.str()
    if cell.type == gate_type or name.startswith("$mem") or "latch" in name or not name.startswith("$"):
        leftover.append(f"{cell.name.str()} ({name})")
if leftover:
    fail("cells left that the model checker would read wrongly: " + ", ".join(leftover[:8]))

relation_count = sum(len(spec["relations"]) for _, spec, _ in instances)
print(f"build_pair: {top}, {len(instances)} units, {len(gates)} clock gates, {converted} flops behind them,"
      f" {len(macros)} macro pairs, {relation_count} relations, {len(paired)} registers equal by name,"
      f" {consistency} product rules")
# An x left by a full case or an index past the end becomes a free value, also where the AIG flow maps
# such cells later, because that flow refuses constant x.
ys.run_pass("techmap t:$shiftx t:$bmux t:$demux", design)
ys.run_pass("setundef -anyseq", design)
ys.run_pass("opt_clean", design)
ys.run_pass(f"write_rtlil {arguments.out}", design)

model = os.path.basename(arguments.out)
top_specs = [spec for spec in specs if spec["unit"] == top]
depth = top_specs[0]["depth"] if top_specs else specs[0]["depth"]
engine = "smtbmc yices" if arguments.block else specs[0]["engine"]
with open(os.path.splitext(arguments.out)[0] + ".sby", "w") as job:
    job.write(f"[options]\nmode prove\ndepth {depth}\n\n[engines]\n{engine}\n\n"
              f"[script]\nread_rtlil {model}\nprep -top pair\n\n[files]\n{model}\n")
