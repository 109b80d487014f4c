Setup gain of release 1.1
=========================

The limiting setup paths of both releases lie in the compute step of the
search lanes. They start at a bit of the search target (``u_vq.target``),
which is broadcast to all four lanes, and end at a lane's pair sum
(``half_pair``). Release 1.0 (commit ``c431373``) signs off at +0.130 ns of
setup slack at the slow corner and release 1.1 (commit ``a4bf730``) at
+0.516 ns, a gain of 0.386 ns. Between the two worst paths the router's
timer reads a gain of 0.387 ns, of which 0.317 ns lies in the data path and
0.071 ns in the clock path. The constraints are the same in both releases.

Runs
----

Both layouts were timed again from clean builds of the two commits and their
own sign-off runs. ``scripts/worst_paths.tcl`` reads the layout that sign-off
exported, sign-off's slow-corner SPEF and ``constraints/func.sdc`` of the
build's own checkout, in the order of ``scripts/report_paths.tcl``. It writes
the 20 worst setup paths with their launch and capture clocks expanded, a row
of figures for each, and the worst path of each path group and each unit. The
router ran it at one thread on each build, with ``PATHS_SIGNOFF`` set to
``build/signoff/acx``, ``PATHS_ROOT`` to the build's checkout,
``PATHS_OUT`` to a scratch folder and ``PATHS_STARTS`` to ``u_vq.target*``.
A second run on each build set ``PATHS_PAIRS`` to the start and end
registers of the other build's 20 worst paths. The components of the DEF that
sign-off exported match the build's final DEF in name, cell, place and
orientation on both builds.

The script reads what sign-off reads. Sign-off's own path report
(``timing/func/slow_1p08V_125C/setup.rpt`` in each sign-off run) lists the
same five worst ``core_clk`` paths, with slacks up to 1.4 ps higher, and the
worst path of every other path group lies within 1.6 ps of sign-off's. The
launch and capture latencies of the worst paths agree within 0.6 ps::

    worst paths: 0.1287 ns from u_vq.target[88]/Q to u_vq.g_lane[3].u_lane.half_pair[33]/D
    worst paths: worst setup slack 0.1287 ns, sign-off 0.1301 ns, difference -1.5 ps

    worst paths: 0.5159 ns from u_vq.target[83]/Q to u_vq.g_lane[1].u_lane.half_pair[33]/D
    worst paths: worst setup slack 0.5159 ns, sign-off 0.5162 ns, difference -0.3 ps

The script stops with an error where an input is missing, where a named
register is not in the layout and where sign-off's report has no figure to
compare. A missing DEF, an unknown register and an unset output folder were
each seen to stop it.

Worst paths
-----------

The table gives the three worst paths of 1.0 and of 1.1, each timed on both
layouts. Times are the router's, in ns. The data arrival counts from the
launching edge, and each latency runs from the ``core_clk`` port to the
register's clock pin.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Release
     - Slack
     - Data arrival
     - Launch latency
     - Capture latency
   * - ``u_vq.target[88]``
     - ``u_vq.g_lane[3].u_lane.half_pair[33]``
     - 1.0
     - 0.129
     - 10.193
     - 2.493
     - 2.186
   * -
     -
     - 1.1
     - 0.873
     - 9.578
     - 2.446
     - 2.261
   * - ``u_vq.target[88]``
     - ``u_vq.g_lane[3].u_lane.half_pair[32]``
     - 1.0
     - 0.230
     - 10.092
     - 2.493
     - 2.186
   * -
     -
     - 1.1
     - 0.943
     - 9.494
     - 2.446
     - 2.261
   * - ``u_vq.target[88]``
     - ``u_vq.g_lane[2].u_lane.half_pair[33]``
     - 1.0
     - 0.301
     - 10.027
     - 2.493
     - 2.190
   * -
     -
     - 1.1
     - 0.923
     - 9.494
     - 2.446
     - 2.228
   * - ``u_vq.target[83]``
     - ``u_vq.g_lane[1].u_lane.half_pair[33]``
     - 1.0
     - 1.310
     - 9.083
     - 2.407
     - 2.255
   * -
     -
     - 1.1
     - 0.516
     - 9.835
     - 2.452
     - 2.230
   * - ``u_vq.target[83]``
     - ``u_vq.g_lane[1].u_lane.half_pair[32]``
     - 1.0
     - 1.383
     - 9.007
     - 2.407
     - 2.255
   * -
     -
     - 1.1
     - 0.584
     - 9.753
     - 2.452
     - 2.230
   * - ``u_vq.u_best.best_key[6]``
     - ``u_vq.u_best.best_key[13]``
     - 1.0
     - 2.007
     - 8.545
     - 2.471
     - 2.244
   * -
     -
     - 1.1
     - 0.663
     - 9.798
     - 2.464
     - 2.206

The paths that limited 1.0 gained 0.62 to 0.74 ns in 1.1. The paths that limit
1.1 start at another target bit, which had 1.31 ns of slack in 1.0 and lost
0.79 ns. The running best follows as the next family in 1.1, 0.147 ns above the
lanes, after it lost 1.34 ns against 1.0. The gain is not confined to the
worst bit. Over all 128 target registers the median of the worst slack into the
lanes rose from 0.859 to 1.328 ns, and the registers below 0.6 ns fell from 23
to one.

Where the gain comes from
-------------------------

The slack of each path is the period (8.695 ns) less the uncertainty, the
setup time, the data path and the launch latency, plus the capture latency
and the clock pessimism removal. The table splits the two worst paths along
these terms. The data path runs from the launching clock pin to the endpoint.
The three rows below it split it at the target register's output and at the
output of the first cell inside the lane.

=========================================== ============== ============== ===========
Term (ns)                                   1.0 worst path 1.1 worst path Gain
=========================================== ============== ============== ===========
Data path                                   7.700          7.383          +0.317
Clock to output of the target register      1.256          1.007          +0.249
Target net, its buffers, first lane gate    0.693          2.019          -1.325
Lane logic after the first gate             5.751          4.358          +1.393
Setup time                                  0.346          0.347          -0.001
Launch latency                              2.493          2.452          +0.041
Capture latency                             2.186          2.230          +0.044
Clock pessimism removal                     0.046          0.033          -0.014
Uncertainty                                 0.260          0.260          0
Slack                                       0.129          0.516          +0.387
=========================================== ============== ============== ===========

Data path
~~~~~~~~~

The data path gains from a shorter lane adder. After the first lane gate the 1.0
path has 26 stages, all of drive 1, and the 1.1 path has 20, of which five
are of drive 2 and one is an ``sg13g2_inv_4``. On the same pair of registers,
``u_vq.target[88]`` to lane 3's ``half_pair[33]``, the lane logic takes
5.751 ns in 1.0 and 4.788 ns in 1.1, in 26 and 24 stages. A path inside a lane
gained as well. From lane 1's ``queue_count[0]`` to its ``half_pair[33]`` the
data path fell from 7.464 to 6.737 ns. The compute step's logic is the same
in the RTL of both releases, and only the clock of its registers moved
behind the lane's gate, so the difference comes from synthesis and repair of
the 1.1 netlist.

The broadcast of the target bit got slower and gave back much of that. In 1.0
``u_vq.target[88]`` is an ``sg13g2_sdfrbpq_2`` that drives its six loads
directly through 0.43 pF at 1.37 ns of slew. In 1.1 ``u_vq.target[83]`` is an
``sg13g2_sdfrbpq_1`` whose 0.15 pF net has four loads. One of them is an
``sg13g2_buf_1``, which drives 0.22 pF at 1.37 ns of slew. The register's own
clock to output is 0.249 ns faster, but the net and the first lane gate take
1.325 ns longer.

Placement gave nothing to the gain. The target registers stand in the same
column east of the lanes in both layouts, between x = 842 and 977 um and
y = 612 and 813 um, and in 1.1 the gates of the two target halves stand in
its middle. Lanes 2 and 3 traded places in 1.1. The worst path of 1.1 runs
928 um between its registers against 465 um for the worst path of 1.0.

Clock path
~~~~~~~~~~

In 1.0 the launch and capture clocks of the worst path part at
``clk_trunk_centre``, which drove all four trunk arms on one 0.63 pF net. The
launch clock reaches ``u_vq.target[88]`` through the south-west arm, whose
wire alone took 0.54 ns, and the capture clock reaches lane 3 through the
north-west arm. Below the common pin the launch branch takes 2.006 ns late
and the capture branch 1.746 ns early. In 1.1 the clocks part at
``clk_trunk_repeater_1``, and each side passes one clock gate and its buffer.
These take 0.305 ns on the launch side (``u_vq.g_target[1].u_gate``) and
0.288 ns on the capture side (lane 1's gate), so the gates add latency to
both sides and cost the path only 0.017 ns. The branches take 2.109 and
1.920 ns.

With the 5% derates taken out, the launch branch of 1.0 is 0.073 ns longer
than its capture branch, and in 1.1 it is 0.012 ns shorter. The better
balance is worth 0.085 ns, and the derates on the longer unshared branches of
the gated tree take back 0.014 ns. Over the 128 target registers the median of
the clock term (launch less capture less pessimism removal) rose from 0.142 to
0.179 ns, so away from the worst path the gated tree costs the target paths
about 0.04 ns.

Constraints
~~~~~~~~~~~

The constraint files are identical at the two commits. The constraints that
sign-off's timer held differ only in the reference pins of the port delays,
which are taken at the registers nearest the mean clock arrival. No
register-to-register path depends on them. Both releases time at 8.695 ns
with 0.26 ns of setup uncertainty and 5% derates. The uncertainty that the
script derives from each path's required time is 0.260 ns on every register
path it timed.

Worst path of each unit
-----------------------

Every unit not listed has more than 1.2 ns in both releases. In 1.1 the host
queue entries have generated names (``u_host_if.g_entry[*]``, 1.676 ns).

========================= ======= =======
Unit                      1.0     1.1
========================= ======= =======
``u_vq.g_lane[*]``        0.129   0.516
``u_vq.u_best``           0.581   0.663
``u_stream_out``          0.632   1.382
``u_seq``                 1.015   1.236
``u_vq``                  1.028   2.045
``u_stream_in.u_queue``   1.047   1.269
``u_fbuf.g_bank[*]``      1.122   1.016
``u_host_if``             1.139   2.421
``u_vq.u_agu``            1.155   1.847
``u_stream_in.u_fold``    1.158   1.291
``u_norm``                1.161   1.068
``u_xform.u_bfly``        1.179   1.315
========================= ======= =======

Lines from sign-off's path reports
----------------------------------

Release 1.0, launch clock and the start of the data path (loads in fF)::

     4  634.2837    0.0966    0.3280    0.4866 ^ clk_trunk_centre/X (sg13g2_buf_16)
     1   10.1469    0.0733    0.9008    1.3875 ^ clk_trunk_delay_sw_116621/X (sg13g2_buf_8)
     6  429.8294    1.3664    1.2548    3.7480 ^ u_vq.target[88]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
     1    9.3945    0.2947    0.6933    4.4413 v u_vq.g_lane[3].u_lane._1829_/Y (sg13g2_a22oi_1)
                                        0.1301   slack (MET)

Release 1.1, the target gate on the launch side and the start of the data
path::

     1    4.4106    0.0488    0.1503    1.8951 ^ u_vq.g_target[1].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     4  154.8234    0.9710    1.0067    3.4582 ^ u_vq.target[83]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2  216.9960    1.3706    1.2630    4.7213 ^ rebuffer4760/X (sg13g2_buf_1)
     2   21.3791    0.5261    0.7558    5.4771 v u_vq.g_lane[1].u_lane._2529_/Y (sg13g2_a22oi_1)
                                        0.5162   slack (MET)

Not checked
-----------

Only setup in the functional mode at the slow corner was timed. Hold, the
typical and fast corners and the shift mode were not. Sign-off was not run
again, and the figures are the router's timer on sign-off's parasitics, which
reads 1.5 ps (1.0) and 0.3 ps (1.1) below sign-off. The flow's own parasitics
were not used. Why synthesis built a shallower adder for 1.1 was not traced,
and neither were the synthesis logs nor the lane netlists compared. The
routing of the exported DEF was not compared with the build's, only its
components. The parasitic annotation reports 20 drivers without parasitics on
each layout. On 1.1 these are 20 ``host_req_op_a`` inputs that the netlist
leaves unconnected, and the 1.0 list was not read.
