# bank 4 at the south end of the column, and the coefficient memory on the east edge between the frame-buffer
# rows, so that the middle stays open from the north edge to the south strip
source flow/levels/acx_lanes5.tcl
set last_bank_end south
set coefficient_place east
