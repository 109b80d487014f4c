#!/usr/bin/env python3
"""Writes a copy of a placed DEF and its chain order with one fault in the spare cells.

Prints the rules that the floorplan check must fail on the copy and the text that their messages must hold.
"""

import argparse
import re
import sys
from pathlib import Path

CASES = ["in_chain", "placed", "driven_output", "tie_fanout", "missing_member", "wrong_master", "reset_low",
         "clock_off", "missing_group"]


class Layout:
    def __init__(self, text):
        self.text = text
        self.sections = {}
        for section in ("COMPONENTS", "NETS"):
            found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}\n", text, re.M | re.S)
            if not found:
                raise ValueError(f"no {section} section")
            statements = [s for s in re.split(r"(?m)^(?=\s*- )", found.group(1)) if s.strip()]
            self.sections[section] = (found.span(), statements)

    def statements(self, section):
        return self.sections[section][1]

    def component(self, name):
        for k, statement in enumerate(self.statements("COMPONENTS")):
            if statement.split()[1] == name:
                return k
        raise ValueError(f"no component {name}")

    def net_of(self, inst, pin):
        for k, statement in enumerate(self.statements("NETS")):
            if f"( {inst} {pin} )" in statement:
                return k
        raise ValueError(f"{inst} {pin} is on no net")

    def net_name(self, k):
        return self.statements("NETS")[k].split()[1]

    def edit(self, section, k, old, new):
        statements = self.statements(section)
        if old not in statements[k]:
            raise ValueError(f"'{old}' not found in {statements[k].split()[1]}")
        statements[k] = statements[k].replace(old, new, 1)

    def disconnect(self, inst, pin):
        k = self.net_of(inst, pin)
        self.edit("NETS", k, f" ( {inst} {pin} )", "")
        return k

    def connect(self, k, inst, pin):
        name = self.net_name(k)
        self.edit("NETS", k, f"- {name} ", f"- {name} ( {inst} {pin} ) ")

    def move(self, inst, pin, k):
        self.disconnect(inst, pin)
        self.connect(k, inst, pin)

    def add_net(self, name, pins):
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        self.statements("NETS").append(f"    - {name} {connections} + USE SIGNAL ;\n")

    def remove_component(self, name):
        del self.statements("COMPONENTS")[self.component(name)]
        statements = self.statements("NETS")
        for k, statement in enumerate(statements):
            if f"( {name} " in statement:
                statements[k] = re.sub(rf" \( {re.escape(name)} \S+ \)", "", statement)

    def write(self, path):
        pieces = []
        end = 0
        for section in sorted(self.sections, key=lambda s: self.sections[s][0]):
            (start, stop), statements = self.sections[section]
            pieces.append(self.text[end:start])
            pieces.append(f"{section} {len(statements)} ;\n{''.join(statements)}END {section}\n")
            end = stop
        pieces.append(self.text[end:])
        Path(path).write_text("".join(pieces))


def first_group(layout):
    names = [s.split()[1] for s in layout.statements("COMPONENTS")]
    groups = sorted({found.group(1) for found in map(re.compile(r"(spare_\d+)_flop0$").match, names) if found},
                    key=lambda group: int(group.split("_")[1]))
    if not groups:
        raise ValueError("no spare group with a flop0")
    return groups[0]


def break_layout(case, layout, chains):
    group = first_group(layout)

    # the spare enters the middle of chain 0 with the scan enable of the flop before it
    if case == "in_chain":
        spare = f"{group}_flop0"
        lines = chains.splitlines()
        starts = [k for k, line in enumerate(lines) if line.startswith("chain ")]
        end = starts[1] if len(starts) > 1 else len(lines)
        middle = (starts[0] + 1 + end) // 2
        previous, following = lines[middle - 1].split()[0], lines[middle].split()[0]
        link = layout.disconnect(following, "SCD")
        layout.move(spare, "SCD", link)
        layout.move(spare, "SCE", layout.net_of(previous, "SCE"))
        layout.add_net("spare_chain_link", [(spare, "Q"), (following, "SCD")])
        lines.insert(middle, spare)
        lines[starts[0]] = re.sub(r"length (\d+)", lambda m: f"length {int(m.group(1)) + 1}", lines[starts[0]])
        return "scan_chains,spares", spare, "\n".join(lines) + "\n"

    if case == "placed":
        name = f"{group}_inv0"
        layout.edit("COMPONENTS", layout.component(name), "+ FIXED", "+ PLACED")
        return "spares", name, chains

    if case == "driven_output":
        name = f"{group}_nand"
        layout.disconnect(f"{group}_nor", "A")
        layout.add_net("spare_probe", [(name, "Y"), (f"{group}_nor", "A")])
        return "spares", name, chains

    # every load of the second low tie moved onto the first
    if case == "tie_fanout":
        first = layout.net_of(f"{group}_lo0", "L_LO")
        second = layout.net_of(f"{group}_lo1", "L_LO")
        loads = re.findall(r"\( (\S+) (\S+) \)", layout.statements("NETS")[second])
        for inst, pin in loads:
            if inst != f"{group}_lo1":
                layout.move(inst, pin, first)
        return "spares", f"{group}_lo0", chains

    if case == "missing_member":
        layout.remove_component(f"{group}_mux")
        return "spares", f"{group} lacks mux", chains

    if case == "wrong_master":
        name = f"{group}_buf"
        layout.edit("COMPONENTS", layout.component(name), " sg13g2_buf_4 ", " sg13g2_buf_2 ")
        return "spares", name, chains

    if case == "reset_low":
        name = f"{group}_flop1"
        layout.move(name, "RESET_B", layout.net_of(f"{group}_lo0", "L_LO"))
        return "spares", f"{name} RESET_B", chains

    if case == "clock_off":
        name = f"{group}_flop0"
        layout.move(name, "CLK", layout.net_of(f"{group}_lo0", "L_LO"))
        return "spares", f"{name} CLK", chains

    if case == "missing_group":
        names = [s.split()[1] for s in layout.statements("COMPONENTS")]
        for name in names:
            if name.startswith(f"{group}_"):
                layout.remove_component(name)
        nets = layout.statements("NETS")
        nets[:] = [s for s in nets if not s.split()[1].startswith(f"{group}_")]
        return "spares", "no group at", chains
    raise ValueError(f"unknown case {case}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path, help="placed DEF, with chains.txt beside it")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("case", choices=CASES)
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file.read_text())
        chains = (args.def_file.parent / "chains.txt").read_text()
        rules, named, chains = break_layout(args.case, layout, chains)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"break_spares: {args.case}: {error}")
    args.out_dir.mkdir(parents=True, exist_ok=True)
    layout.write(args.out_dir / "acx.def")
    (args.out_dir / "chains.txt").write_text(chains)
    print(rules, named)


if __name__ == "__main__":
    main()
