Named paths on the release layout
=================================

``scripts/report_paths.tcl`` reads the release layout's final netlist and
parasitics with the slow-corner Liberty and the functional constraints
(``NETLIST=build/acx/final/acx.v SPEF=build/acx/final/acx.spef sta -exit
scripts/report_paths.tcl``). It uses the flow's nominal extraction, so its
slacks read higher than sign-off's, whose slow corner takes the maximum RC.

============================================= ============================================ ========
Path group                                    Worst endpoint                               Slack
============================================= ============================================ ========
search lanes (compute step)                   ``u_vq.g_lane[3].u_lane.half_pair[33]``      0.39 ns
running best                                  ``u_vq.u_best.best_key[1]``                  0.80 ns
macro read data into the read registers       ``u_fbuf.g_bank[1].u_sram.u_guard.rdata[18]`` 1.14 ns
read registers into the BIST read multiplexer ``u_bist_ctrl.bist_dout[14]``                2.27 ns
macro read data straight into the BIST        no path                                      
multiplexer
============================================= ============================================ ========

The lane loop and the running best close in one cycle with no timing
exception. No path leads from a macro's ``A_DOUT`` to the BIST read
multiplexer, because BIST read data is taken from the read register beside
each macro, and that register reaches the multiplexer with over 2 ns to
spare.
