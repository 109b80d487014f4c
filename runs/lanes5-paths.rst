Five-lane derivative: path families
===================================

The path families of the five-lane derivative, at 115 MHz (8.695 ns), from
``scripts/report_paths.tcl`` on the level's layout at three stages: the placed
database with estimated wires and ideal clocks (``make lanes5-paths-stage``),
the clock tree's database with propagated clocks (``make lanes5-paths-stage
LANES5_PATHS_STAGE=cts``), and the sign-off extraction of the final layout
(``make paths`` in ``make signoff-lanes5``). All three are at the slow corner
with on-chip variation. The layout is the working build of commit ``3ae6ed4``,
whose final DEF (md5 ``dd6109e2...``) the clean release run gave again
(``runs/release-1.6.rst``).

Every family keeps at least 0.68 ns at every stage, so no fix of the plan's
table (``result_key`` registers at the gaps' east ends, a buffered trunk along
the column, the BIST multiplexer beside bank 4) was needed, and the level
has no RTL patch of its own.

.. table:: Worst slack of each family, ns

   =============================================  =========  =========  =========
   Family                                         Placement  Tree       Sign-off
   =============================================  =========  =========  =========
   key to best, all lanes                         +0.926     +0.934     +1.027
   key to best, lane 0                            +1.082     +0.934     +1.079
   key to best, lane 1                            +1.075     +0.940     +1.110
   key to best, lane 2                            +1.004     +1.006     +1.027
   key to best, lane 3                            +1.022     +0.937     +1.164
   key to best, lane 4                            +0.926     +1.019     +1.202
   best to decide                                 +1.512     +1.610     +1.344
   targets to lane 0 compute step                 +0.936     +0.876     +1.080
   targets to lane 1 compute step                 +1.083     +0.903     +1.361
   targets to lane 2 compute step                 +0.984     +0.867     +1.133
   targets to lane 3 compute step                 +0.988     +0.872     +0.879
   targets to lane 4 compute step                 +1.222     +0.914     +1.249
   BIST bus into codebook bank 4                  +3.840     +3.081     +1.962
   BIST bus into codebook bank 0                  +4.352     +4.352     +3.620
   read registers into the BIST read multiplexer  +3.910     +3.698     +3.355
   BIST clock-gate enable                         +3.912     +2.210     +2.588
   frame-buffer read                              +0.879     +0.880     +0.770
   PCM input                                      +0.861     +0.757     +1.116
   m_axis_tready                                  +1.113     +0.918     +1.336
   lane clock-gate enables                        +3.612     +1.700     +1.427
   whole design                                   +0.861     +0.757     +0.688
   =============================================  =========  =========  =========

The running best takes a lane's result into the best in one cycle: its ten
compares between lane results and the compares with the best are one family
("key to best, all lanes"), also split by lane. Lane 4, whose gap lies under
the south pair's, reaches the best with +1.202 ns. The targets drive the five
lanes over the column's 1,300 um; the worst lane at sign-off is lane 3, at the
north end, with +0.879 ns. The BIST bus reaches codebook bank 4, 1,200 um from
the BIST pins, from registers of the BIST controller with a full cycle, and
keeps +1.962 ns.

The limiting path of the level is the normalizer's shift select from the
register file (``u_vrf.select0[6]`` to ``u_norm.shift_q[0]``), +0.688 ns,
which sign-off gives as +0.688 ns too (the report's difference is -0.6 ps).
The frame-buffer read keeps +0.770 ns. Two frame-buffer macros are clocked
after their earliest read register (bank 1 by 25 ps, bank 3 by 13 ps); the
level does not set ``macro_read_registers``, which the 130 MHz grade needs and
this clock does not, and the read keeps more than 0.7 ns.

Start and end points at sign-off:

.. code-block:: text


   key to best, all lanes: u_vq.g_lane[2].u_lane.result_key[1]$_DFF_P_/Q to u_vq.u_best.best_key[29]$_DFFE_PN1P_/D
   key to best, lane 0: u_vq.g_lane[0].u_lane.result_key[0]$_DFF_P_/Q to u_vq.u_best.best_key[59]$_DFFE_PN1P_/D
   key to best, lane 1: u_vq.g_lane[1].u_lane.result_key[0]$_DFF_P_/Q to u_vq.u_best.best_key[22]$_DFFE_PN1P_/D
   key to best, lane 2: u_vq.g_lane[2].u_lane.result_key[1]$_DFF_P_/Q to u_vq.u_best.best_key[29]$_DFFE_PN1P_/D
   key to best, lane 3: u_vq.g_lane[3].u_lane.result_key[0]$_DFF_P_/Q to u_vq.u_best.best_key[22]$_DFFE_PN1P_/D
   key to best, lane 4: u_vq.g_lane[4].u_lane.result_key[1]$_DFF_P_/Q to u_vq.u_best.best_key[22]$_DFFE_PN1P_/D
   best to decide: u_vq.u_best.best_key[32]$_DFFE_PN1P_/Q to u_vq.g_lane[3].u_lane.continuing$_DFF_PN0_/D
   targets to lane 0 compute step: u_vq.target[22]$_DFF_P_/Q to u_vq.g_lane[0].u_lane.half_pair[33]$_DFF_P_/D
   targets to lane 1 compute step: u_vq.target[10]$_DFF_P_/Q to u_vq.g_lane[1].u_lane.half_pair[15]$_DFF_P_/D
   targets to lane 2 compute step: u_vq.target[114]$_DFF_P_/Q to u_vq.g_lane[2].u_lane.half_pair[33]$_DFF_P_/D
   targets to lane 3 compute step: u_vq.target[55]$_DFF_P_/Q to u_vq.g_lane[3].u_lane.half_pair[33]$_DFF_P_/D
   targets to lane 4 compute step: u_vq.target[119]$_DFF_P_/Q to u_vq.g_lane[4].u_lane.half_pair[33]$_DFF_P_/D
   BIST bus into codebook bank 4: u_bist_ctrl.bus_sel[1]$_DFF_P_/Q to u_vq.g_lane[4].g_bank.u_bank.u_macro/A_BIST_MEN
   BIST bus into codebook bank 0: u_bist_ctrl.bus_sel[2]$_DFF_P_/Q to u_vq.g_lane[0].g_bank.u_bank.u_macro/A_BIST_MEN
   read registers into the BIST read multiplexer: u_coefmem.u_sram.u_guard.rdata[20]$_DFF_P_/Q to u_bist_ctrl.bist_dout[20]$_DFFE_PN0P_/D
   BIST clock-gate enable: bist_en to u_bist_ctrl.u_gate.u_cell/GATE
   frame-buffer read: u_fbuf.g_bank[2].u_sram.u_macro/A_DOUT[15] to u_fbuf.g_bank[2].u_sram.u_guard.rdata[15]$_DFF_P_/D
   PCM input: s_axis_tvalid to u_stream_in.u_queue.s_axis_tready$_DFF_PN0_/D
   m_axis_tready: m_axis_tready to u_stream_out.fill[3]$_DFF_PN0_/D
   lane clock-gate enables: u_core_reset.stage2$_DFF_PN0_/Q to u_vq.g_lane[0].u_lane.u_gate.u_cell/GATE
   whole design: u_vrf.select0[6]$_DFF_P_/Q to u_norm.shift_q[0]$_DFF_P_/D

Not done: the families were not taken before the placement's own repair, and
no per-family figure was taken at the route stage's own extraction, only at
sign-off's.
