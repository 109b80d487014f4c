#!/usr/bin/env python3
"""Fails when a netlist, DEF or GDS holds an SRAM that the memory release does not list."""

import argparse
import os
import re
import struct
import sys
from pathlib import Path

WITHDRAWN = ["RM_IHPSG13_1P_1024x32_c2_bm_bist"]
SRAM_NAME = re.compile(r"RM_IHPSG13_[12]P_\d+x\d+_c\d(?:_bm_bist)?")


def release_list():
    folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    names = {path.stem for path in folder.glob("RM_IHPSG13_*.lef")}
    if not names:
        raise RuntimeError(f"no SRAM LEF in {folder}")
    return names - set(WITHDRAWN)


def netlist_cells(text):
    return set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S", text, re.MULTILINE))


def def_cells(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.MULTILINE))


def gds_cells(data):
    """Names of the structures and of the structures they place."""
    names = set()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"bad GDS record at byte {position}")
        if record in (0x0606, 0x1206):
            names.add(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        if record == 0x0400:
            return names
        position += length
    raise ValueError("GDS ends without ENDLIB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v), DEF (.def) and GDS (.gds) files")
    args = parser.parse_args()

    released = release_list()
    print(f"release list: {len(released)} SRAM macros of the installed kit, without {', '.join(WITHDRAWN)}")
    failed = 0
    for name in args.files:
        path = Path(name)
        try:
            if path.suffix == ".gds":
                data = path.read_bytes()
                cells = gds_cells(data)
                found_withdrawn = any(w.encode() in data for w in WITHDRAWN)
            elif path.suffix in (".v", ".def"):
                text = path.read_text()
                cells = netlist_cells(text) if path.suffix == ".v" else def_cells(text)
                found_withdrawn = any(w in text for w in WITHDRAWN)
            else:
                raise ValueError("not a .v, .def or .gds file")
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: cannot be read ({error})")
            failed += 1
            continue
        srams = {cell for cell in cells if SRAM_NAME.fullmatch(cell)}
        unreleased = sorted(srams - released)
        if unreleased or found_withdrawn:
            problems = [f"not released: {', '.join(unreleased)}"] if unreleased else []
            if found_withdrawn:
                problems.append(f"names {', '.join(WITHDRAWN)}")
            print(f"FAIL {name}: {'; '.join(problems)}")
            failed += 1
        else:
            print(f"PASS {name}: {', '.join(sorted(srams)) or 'no SRAM'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
