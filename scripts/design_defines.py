#!/usr/bin/env python3
"""Write a copy of a design description with macro definitions for the design and its bench, and with the
flow's settings file of another level when one is given.

usage: design_defines.py IN.json OUT.json NAME=VALUE [NAME=VALUE ...] [--flow-config FILE]
"""
import json
import sys
from pathlib import Path

args = sys.argv[1:]
config = None
if '--flow-config' in args:
    at = args.index('--flow-config')
    if at + 1 >= len(args):
        sys.exit(__doc__)
    config = args[at + 1]
    del args[at:at + 2]
if len(args) < 3 or any('=' not in word for word in args[2:]):
    sys.exit(__doc__)
source, out = args[0], args[1]
design = json.loads(Path(source).read_text())
defines = dict(word.split('=', 1) for word in args[2:])
for table in (design, design['bench']):
    if table.get('defines'):
        sys.exit(f'design_defines: {source} already has defines {table["defines"]}')
    table['defines'] = defines
if config is not None:
    if not Path(config).is_file():
        sys.exit(f'design_defines: {config} is missing')
    design['flow']['config'] = config
Path(out).write_text(json.dumps(design, indent=2) + '\n')
