#!/usr/bin/env python3
"""Map the ECO cones onto the functions of the spare cells with Yosys and ABC."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def cell_group(text, name):
    match = re.search(r'\n(\s*)cell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if match is None:
        raise SystemExit(f'eco_map: cell {name} is not in the Liberty file')
    index = match.end()
    depth = 1
    while depth:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[match.start():index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', required=True, help='Liberty file of the standard cells')
    parser.add_argument('--spare', action='append', required=True, help='spare cell that the cones may use')
    parser.add_argument('cones')
    parser.add_argument('mapped')
    args = parser.parse_args()

    # a run-time library of the spare cells alone, so that the mapper can use no other cell
    text = Path(args.lib).read_text()
    header = text[:re.search(r'\n\s*cell\s*\(', text).start()]
    folder = Path(args.mapped).parent
    spare_lib = folder / 'spare_cells.lib'
    spare_lib.write_text(header + '\n' + '\n'.join(cell_group(text, name) for name in args.spare) + '\n}\n')

    script = '; '.join([
        f'read_liberty -ignore_miss_func {args.lib}',
        f'read_verilog {args.cones}',
        'hierarchy -top eco_cones',
        'flatten',
        'opt -purge',
        'techmap',
        'opt -purge',
        f'abc -liberty {spare_lib}',
        'opt_clean -purge',
        'stat',
        f'write_verilog -noattr -noexpr {args.mapped}',
    ])
    result = subprocess.run(['yosys', '-q', '-l', str(folder / 'eco_map.log'), '-p', script],
                            capture_output=True, text=True)
    if result.returncode:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit('eco_map: mapping failed')
    masters = set(re.findall(r'^\s*(\w+)\s+\S+\s*\(', Path(args.mapped).read_text(), re.M)) - {'module'}
    unknown = masters - set(args.spare)
    if unknown:
        raise SystemExit(f'eco_map: the mapped cones use cells that are not spares: {sorted(unknown)}')


if __name__ == '__main__':
    main()
