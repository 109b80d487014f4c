# the central band with the released block's contents, the host interface and the search address generator,
# and the sequencer and the butterfly in the middle
source flow/levels/acx_compact.tcl
set band_cells {u_host_if.* u_vq.u_agu.*}
# Without the butterfly the cells outside the regions need 73% of their free area, over the derivative's
# placement density (the placer's least feasible density is 0.7295), so this candidate is placed at 0.73,
# with the routability passes allowed up to 0.74.
set place_density 0.73
set place_options {-routability_driven -routability_max_density 0.74}
