# bank 4 at the south end of the column, pins up toward the gap of lane 4 under the back of bank 0, so that the
# column's north end is bank 3 and the middle beside bank 4 stays open
source flow/levels/acx_lanes5.tcl
set last_bank_end south
set coefficient_place middle
