# the central band with the released block's contents, the host interface and the search address generator,
# and the sequencer and the butterfly in the middle
source flow/levels/acx_compact.tcl
set band_cells {u_host_if.* u_vq.u_agu.*}
# Without the butterfly the band leaves the cells outside the regions 73% of their free area, over the
# placement density of 70% (the placer's minimum feasible density is 0.7295), so this candidate is placed
# at 0.73.
set place_density 0.73
