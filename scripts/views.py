import bisect
import fnmatch
import re


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


class ViewError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ViewError(f"{path}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            word = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attrs[word] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(word, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attrs.setdefault(word, values)
            else:
                raise ViewError(f"{path}: cannot parse after '{word}' at token {position}")

    root = Group("file", [])
    body(root)
    if position != len(tokens):
        raise ViewError(f"{path}: unbalanced '}}' at token {position}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


class Table:
    """A timing table with its axes named by the template's variables."""

    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.axes = []
        for index in ("1", "2"):
            variable = template.attrs.get(f"variable_{index}") if template else None
            points = group.attrs.get(f"index_{index}") or (template.attrs.get(f"index_{index}") if template else None)
            if variable is None and points is None:
                break
            if variable is None or points is None:
                raise ViewError(f"table {group.kind}({group.name()}) lacks variable_{index} or index_{index}")
            self.axes.append((variable, numbers(points)[0]))
        self.values = numbers(group.attrs["values"])

    def at(self, point):
        """Value at a point given as {variable: value}, linear between and beyond the table's indices."""
        if not self.axes:
            return self.values[0][0]
        weights = []
        for variable, index in self.axes:
            if variable not in point:
                raise ViewError(f"no value given for table variable {variable}")
            weights.append(interpolation(index, point[variable]))
        if len(self.axes) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            (low, high, fraction), = weights
            return row[low] + (row[high] - row[low]) * fraction
        (row_low, row_high, row_fraction), (column_low, column_high, column_fraction) = weights
        first = self.values[row_low][column_low] + (self.values[row_low][column_high] - self.values[row_low][column_low]) * column_fraction
        second = self.values[row_high][column_low] + (self.values[row_high][column_high] - self.values[row_high][column_low]) * column_fraction
        return first + (second - first) * row_fraction


def interpolation(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    high = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    low = high - 1
    return low, high, (value - index[low]) / (index[high] - index[low])


def liberty_cell(library, name):
    cells = [cell for cell in library.find("cell") if cell.name() == name]
    if len(cells) != 1:
        raise ViewError(f"library {library.name()}: expected one cell {name}, found {len(cells)}")
    return cells[0]


def liberty_pins(cell):
    """{pin name: pin group}, with bus members named NAME[BIT]."""
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.args:
            pins[name] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            for name in pin.args:
                full = name if "[" in name else f"{bus.name()}[{name}]"
                pins[full] = pin
        if not bus.find("pin"):
            raise ViewError(f"bus {bus.name()} lists no member pins")
    return pins


def templates(library):
    found = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for template in library.find(kind):
            found[template.name()] = template
    return found


# lef

def read_lef_macro(path, name):
    """Pins {name: {direction, use, shapes [(layer, x0, y0, x1, y1)]}}, obstruction shapes, size, class."""
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    macro = None
    pins = {}
    obstructions = []
    size = None
    macro_class = None
    state = []
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            state = ["MACRO"]
            macro = words[1]
            continue
        if macro != name:
            continue
        context = state[-1] if state else None
        if head == "END":
            if len(words) > 1 and words[1] == name:
                macro = None
                state = []
            elif state:
                state.pop()
            continue
        if context == "MACRO":
            if head == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif head == "CLASS":
                macro_class = words[1]
            elif head == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                state.append("PIN")
                current = pin
            elif head == "OBS":
                state.append("OBS")
                layer = None
            elif head in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK"):
                pass
            else:
                raise ViewError(f"{path}:{number}: unexpected '{head}' in macro {name}")
        elif context == "PIN":
            if head == "DIRECTION":
                current["direction"] = words[1]
            elif head == "USE":
                current["use"] = words[1]
            elif head == "PORT":
                state.append("PORT")
                layer = None
        elif context in ("PORT", "OBS"):
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
                if layer is None or len(values) < 4:
                    raise ViewError(f"{path}:{number}: rectangle without a layer or four coordinates")
                shape = (layer, *values[-4:])
                if context == "PORT":
                    current["shapes"].append(shape)
                else:
                    obstructions.append(shape)
            elif head in ("POLYGON", "VIA"):
                raise ViewError(f"{path}:{number}: {head} shapes are not read")
    if size is None:
        raise ViewError(f"{path}: no macro {name}")
    return {"class": macro_class, "size": size, "pins": pins, "obstructions": obstructions}


def read_lef_layers(path):
    """Routing layers of a technology LEF, bottom up."""
    layers = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                current = words[1]
            elif current and len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING":
                layers.append(current)
            elif current and len(words) >= 2 and words[0] == "END" and words[1] == current:
                current = None
    return layers


# verilog

def read_verilog_ports(path, module):
    """{port: direction} of a module, bus ports expanded to NAME[BIT]."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if match is None:
        raise ViewError(f"{path}: no module {module}")
    body = match.group(1)
    header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, flags=re.S)
    if header is None:
        raise ViewError(f"{path}: cannot read the port list of {module}")
    order = [name.strip().lstrip("\\") for name in header.group(1).split(",") if name.strip()]
    ports = {}
    for statement in body[header.end():].split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        direction = words[0]
        declaration = " ".join(words[1:])
        declaration = re.sub(r"^(wire|reg|logic)\s+", "", declaration)
        bits = None
        width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", declaration)
        if width:
            msb, lsb, declaration = int(width.group(1)), int(width.group(2)), width.group(3)
            step = 1 if msb >= lsb else -1
            bits = list(range(lsb, msb + step, step))
        for name in declaration.split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            if name not in order:
                raise ViewError(f"{path}: {direction} {name} is not in the port list of {module}")
            if bits is None:
                ports[name] = direction
            else:
                for bit in bits:
                    ports[f"{name}[{bit}]"] = direction
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    missing = [name for name in order if name not in declared]
    if missing:
        raise ViewError(f"{path}: ports without a direction in {module}: {', '.join(missing)}")
    return ports


# sdc

def sdc_port_patterns(path):
    """Every name or pattern that the file gives to get_ports, with its line number."""
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for match in re.finditer(r"get_ports\s+(\{[^}]*\}|\S+?)\s*\]", line):
                argument = match.group(1).strip("{}")
                for name in argument.split():
                    found.append((number, name.lstrip("\\")))
    return found


# interfaces of the specification, each with the clock of its ports

INTERFACES = [
    ("Host port", "core_clk", r"host_.*"),
    ("PCM stream in", "core_clk", r"s_axis_.*"),
    ("Stream out", "core_clk", r"m_axis_.*"),
    ("Register ring", "ring_clk", r"ring_(in|out)_.*"),
    ("Memory BIST", "core_clk", r"bist_.*"),
    ("Scan chains 0 to 6", "core_clk", r"scan_(in|out)\[[0-6]\]"),
    ("Scan chain 7", "ring_clk", r"scan_(in|out)\[7\]"),
    ("Core reset", "core_clk", r"core_rst_n"),
    ("Ring reset", "ring_clk", r"ring_rst_n"),
]
CLOCK_PORTS = ("core_clk", "ring_clk")
RESET_PORTS = ("core_rst_n", "ring_rst_n")


def interface_of(port):
    for name, clock, pattern in INTERFACES:
        if re.fullmatch(pattern, port):
            return name, clock
    return None, None


def read_insertion(path):
    """{(clock, corner): {earliest, mean, latest, reference, reference_pin}} of a hand-off insertion report."""
    found = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:2] != ["clock", "corner"]:
        raise ViewError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 7:
            raise ViewError(f"{path}:{number}: expected seven fields")
        clock, corner, earliest, mean, latest, reference, pin = words
        found[(clock, corner)] = {"earliest": float(earliest), "mean": float(mean), "latest": float(latest),
                                  "reference": float(reference), "reference_pin": pin}
    return found


# sign-off configuration: clocks and port budgets, in the order that the first match binds

def read_signoff_config(path):
    import tomllib
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        with open(other, "rb") as handle:
            part = tomllib.load(handle)
        for key in ("clock", "port"):
            config.setdefault("timing", {}).setdefault(key, [])
            config["timing"][key] = part.get("timing", {}).get(key, []) + config["timing"][key]
        for entry in part.get("allow", []):
            config.setdefault("allow", []).append(entry)
    return config


def names_of(entry):
    names = entry["name"]
    return [names] if isinstance(names, str) else names


def applies(entry, name, mode):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in names_of(entry)) and \
        ("modes" not in entry or mode in entry["modes"])


def clock_settings(config, clock, mode):
    """(period, hold uncertainty, setup uncertainty) in ns."""
    period = uncertainty = None
    for entry in config["timing"]["clock"]:
        if applies(entry, clock, mode):
            if period is None and "period_ns" in entry:
                period = entry["period_ns"]
            if uncertainty is None and "uncertainty_ns" in entry:
                uncertainty = entry["uncertainty_ns"]
    if period is None or uncertainty is None:
        raise ViewError(f"no period or uncertainty of {clock} in mode {mode}")
    return period, uncertainty[0], uncertainty[1]


def port_budget(config, port, direction, clock, mode):
    """(minimum, maximum) delay outside the block in ns, or None where no entry sets one."""
    key = "input" if direction == "input" else "output"
    for entry in config["timing"]["port"]:
        if not applies(entry, port, mode):
            continue
        if f"{key}_ns" in entry:
            return tuple(entry[f"{key}_ns"])
        if f"{key}_pct" in entry:
            period = clock_settings(config, clock, mode)[0]
            return tuple(round(share / 100.0 * period, 4) for share in entry[f"{key}_pct"])
    return None


def unread_inputs(config):
    names = []
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names.extend(entry["names"])
    return names


def port_budget_load(config):
    """Output load in pF, from the first port entry that gives one."""
    for entry in config["timing"]["port"]:
        if "load_ff" in entry:
            return entry["load_ff"] / 1000.0
    raise ViewError("no port entry gives load_ff")
