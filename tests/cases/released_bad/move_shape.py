"""Writes a copy of a GDS with one shape of the top cell moved, for tests/cases/released_bad.

A distance of 0 rewrites the layout unchanged, with the new write time in the file.
"""
import sys

import klayout.db as kdb

distance = float(sys.argv[3]) if len(sys.argv) > 3 else 0.48
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for layer in layout.layer_indexes():
    shapes = top.shapes(layer)
    if shapes.size() > 0:
        shape = next(iter(shapes.each()))
        shape.transform(kdb.DTrans(distance, 0.0))
        print(f"moved one shape on layer {layout.get_info(layer)} of {top.name} by {distance} um")
        break
else:
    sys.exit("no shape in the top cell")
layout.write(sys.argv[2])
