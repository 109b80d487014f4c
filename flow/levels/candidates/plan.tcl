# the plan's first candidate: the sequencer in the central band with the host interface and the search
# address generator, and the butterfly in the middle
source flow/levels/acx_compact.tcl
set band_cells {u_host_if.* u_vq.u_agu.* u_seq.*}
