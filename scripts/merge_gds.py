import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--forbid", action="append", default=[], help="cell name that must not appear")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may be empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # cell layouts
    sources = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        sources.append(layout)

    # DEF with absolute LEF paths
    # LEF paths given by the technology file count from the DEF's folder, and a DEF streamed from
    # elsewhere then loses its vias with only a warning. Every LEF is named here by its full path.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = sources
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    # checks
    failures = []
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    for cell in layout.each_cell():
        name = cell.name
        if name in args.forbid or any(name.startswith(forbidden + "$") for forbidden in args.forbid):
            failures.append(f"withdrawn cell {name} is in the layout")
        if cell.cell_index() == top.cell_index() or name.startswith("VIA_"):
            continue
        if cell.is_empty() and not (allow_empty and allow_empty.fullmatch(name)):
            failures.append(f"cell {name} has no layout")
    for name in sorted(placed):
        if not name.startswith("VIA_") and layout.cell(name).bbox().empty():
            failures.append(f"placed cell {name} has an empty outline")

    # routed vias, which the DEF reader places as cells named VIA_*
    via_count = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
    if via_count == 0:
        failures.append("no routing vias in the layout")

    print(f"merge_gds: top {top.name}, {len(placed)} cell kinds placed, {layout.cells()} cells, {via_count} routing vias")
    if failures:
        for failure in failures:
            print(f"merge_gds: FAIL {failure}")
        sys.exit(1)

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
