#!/usr/bin/env python3
"""Write the design description of the ECO level: the patched copies of the RTL and of the top testbench."""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('design')
parser.add_argument('copy', help='folder of the patched copy, which holds rtl/ and tb/')
parser.add_argument('out')
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
copy = Path(args.copy)


def moved(path):
    target = copy / path
    if not target.is_file():
        raise SystemExit(f'eco_design: {target} is missing from the patched copy')
    return str(target)


design['files'] = [moved(path) for path in design['files']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
runs = (copy / 'tb' / 'acx_tb_runs.txt').read_text().splitlines()
design['bench']['plusargs'] = [line.strip() for line in runs if line.strip()]
Path(args.out).write_text(json.dumps(design, indent=2) + '\n')
