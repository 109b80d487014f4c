Named paths on the release layout
=================================

The figures below are the functional mode's setup slacks at sign-off's slow
corner on the release layout of commit ``2945372`` (the release run's
synthesized netlist, DEF and GDS). Sign-off 1.6d extracted and timed that
layout with ``signoff run CONFIG --only timing --out DIR -j 4``, where
``CONFIG`` is a copy of ``signoff/acx.toml`` whose ``[files]`` name the
release run's files. That run ended ``SIGNOFF PARTIAL`` with all 8 timing
checks passed and a functional slow setup slack of +0.1301 ns. ``make paths
SIGNOFF_DIR=DIR`` then ran ``scripts/report_paths.tcl`` in the router on the
layout and slow-corner parasitics that sign-off left in ``DIR``.

The script times the design as sign-off does. It uses the slow-corner
Liberty of the cells and macros, the maximum RC (sign-off's nominal
extraction with 1.12 times its capacitance), ``constraints/func.sdc`` with
its 5% early and late derates, propagated clocks, on-chip variation, and
recovery, removal and clock-gating checks. The parasitics are read before
the constraints and again after them.

============================================= ================================================ ========
Path group                                    Worst endpoint                                   Slack
============================================= ================================================ ========
search lanes (compute step)                   ``u_vq.g_lane[3].u_lane.half_pair[33]``          0.129 ns
running best                                  ``u_vq.u_best.best_key[1]``                      0.581 ns
macro read data into the read registers       ``u_fbuf.g_bank[1].u_sram.u_guard.rdata[7]``     1.122 ns
read registers into the BIST read multiplexer ``u_bist_ctrl.bist_dout[14]``                    1.566 ns
macro read data straight into the BIST        no path
multiplexer
============================================= ================================================ ========

The script's worst setup slack over the whole design is 0.1287 ns, on the
same lane endpoint as sign-off's, which reports 0.1301 ns. The script is
1.5 ps more pessimistic. On that path the router's timer puts the data
arrival 1.5 ps later than sign-off's timer. Of this, 1.2 ps is in the clock
to output delay of the launching register (``u_vq.target[88]``), and no
other stage differs by more than 0.2 ps.

The lane loop and the running best close in one cycle with no timing
exception. No path leads from a macro's ``A_DOUT`` to the BIST read
multiplexer, because BIST read data is taken from the read register beside
each macro. That register reaches the multiplexer with 1.5 ns to spare.

The flow's own parasitics of the same layout (its final SPEF), timed by the
same script, read higher: 0.387 ns on the lanes, 0.797 ns on the running best, 1.142 ns
on the macro read data and 2.272 ns on the BIST read return. The BIST read
return loses the most (0.71 ns) at the maximum RC. Its worst path starts
at a codebook bank's read register (``u_vq.g_lane[1].g_bank.u_bank``) and
runs through single-drive buffers and gates that each drive 0.13 to
0.25 pF. Hold and the shift mode are not reported here. Sign-off's own
slack check covers them.
