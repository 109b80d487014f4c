# bank 4 at the north end of the column, as in the plan's first candidate, with the coefficient memory on the
# east edge between the frame-buffer rows
source flow/levels/acx_lanes5.tcl
set last_bank_end north
set coefficient_place east
