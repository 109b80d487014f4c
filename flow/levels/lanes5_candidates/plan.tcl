# the plan's first candidate: bank 4 at the north end of the column, the coefficient memory in the middle under
# the north frame-buffer row
source flow/levels/acx_lanes5.tcl
set last_bank_end north
set coefficient_place middle
