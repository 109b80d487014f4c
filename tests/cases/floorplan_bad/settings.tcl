# a planned lane gap wider than the one that the floorplan script draws
set lane_gap_min 250.0
