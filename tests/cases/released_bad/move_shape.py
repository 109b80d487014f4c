"""Writes a copy of a GDS with one shape of the top cell moved by 0.48 um, for tests/cases/released_bad."""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for layer in layout.layer_indexes():
    shapes = top.shapes(layer)
    if shapes.size() > 0:
        shape = next(iter(shapes.each()))
        shape.transform(kdb.DTrans(0.48, 0.0))
        print(f"moved one shape on layer {layout.get_info(layer)} of {top.name}")
        break
else:
    sys.exit("no shape in the top cell")
layout.write(sys.argv[2])
