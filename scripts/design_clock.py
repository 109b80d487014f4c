#!/usr/bin/env python3
"""Write a copy of a design description with one clock's period and target changed, and the flow's
constraints of the functional mode replaced by those of another level when a file is given.

usage: design_clock.py IN.json PORT PERIOD_NS OUT.json [FUNC_SDC]
"""
import json
import sys
from pathlib import Path

if len(sys.argv) not in (5, 6):
    sys.exit(__doc__)
source, port, period, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
design = json.loads(Path(source).read_text())
clocks = [clock for clock in design['clocks'] if clock['port'] == port]
if len(clocks) != 1:
    sys.exit(f'design_clock: {source} has {len(clocks)} clocks on port {port}')
clocks[0]['period_ns'] = period
clocks[0]['target_ns'] = period
if len(sys.argv) == 6:
    if design['flow']['sdc'] != ['constraints/func.sdc']:
        sys.exit(f"design_clock: {source} names {design['flow']['sdc']} for the flow, not constraints/func.sdc")
    design['flow']['sdc'] = [sys.argv[5]]
Path(out).write_text(json.dumps(design, indent=2) + '\n')
