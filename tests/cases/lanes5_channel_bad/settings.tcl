# the five-lane level with the coefficient memory in the middle 30 um under the north frame-buffer row, which
# the floorplan step must refuse
source flow/levels/acx_lanes5.tcl
set coefficient_place middle
set coefficient_north_channel 30.0
