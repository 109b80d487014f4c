Path families of the 130 MHz grade
===================================

The grade ``acx_fast`` was first built from the 1.3 copy as it stands (no
timing patch) at 7.692 ns, with scan flops, clock gates, 5% OCV and 0.26 ns of
setup uncertainty, on the ``acx`` floorplan with the grade's settings. That
build is the "before" column below (``make fast-route FAST_BUILD=build/acx_fast_base
FAST_PATCH=``, then the final stage and ``signoff run --only
slack,clocks,constrained,exceptions`` on it). The "after" column is the grade
with its timing patch, ``fast/rtl.patch`` at commit ``606bfe0``, built the
same way. Each family's figure is the worst setup slack at the slow corner
from ``scripts/report_paths.tcl``: on the placed database with estimated wires
and ideal clocks (``make fast-paths-place``), on the clock-tree database with
propagated clocks (``FAST_PATHS_STAGE=cts``), and on sign-off's layout and
extracted wires (``make paths``).

First placement
---------------

Before the placement's own repair the 1.3 copy read -0.53 ns. After buffering
and sizing of long nets its timing repair started from five endpoints below
zero, all in the lanes' compute step (worst -0.184 ns at
``u_vq.g_lane[3].u_lane.half_pair[33]``), and ended at +0.37 ns. With the
patch the repair started from 15 endpoints below zero in the running best,
key to best (worst -0.313 ns at ``u_vq.u_best.best_key[30]``), because the
wider lane gaps moved the lanes' result registers further from the best, and
it also ended at +0.37 ns. Only the repair's worst endpoints are printed at
that point, so no per-family figures were taken before repair.

Families
--------

======================================== ======== ======== ======== ======== ======== ========
Family (worst setup slack, ns)           Placed            Tree              Sign-off
---------------------------------------- ----------------- ----------------- -----------------
\                                        before   after    before   after    before   after
======================================== ======== ======== ======== ======== ======== ========
BIST bus clock-gate enable (``bist_en``) +2.627   +2.654   +0.606   +0.598   +0.665   +0.734
Lanes' compute step (target to           +0.450   +1.184   +0.275   +0.927   +0.397   +1.538
``half_pair``)
Running best, key to best                +0.445   +0.607   +0.350   +0.354   +0.942   +0.745
Running best, best to decide             +1.110   +0.826   +1.054   +0.811   +0.737   +0.831
Lane clock-gate enables                  +3.496   +2.816   +1.309   +0.759   +0.764   +1.844
PCM input                                +0.430   +0.531   +0.474   +0.344   +0.464   +0.468
``m_axis_tready``                        +0.677   +0.713   +0.485   +0.530   +0.514   +0.606
Frame-buffer read                        +0.375   +0.373   +0.253   +0.323   +0.284   +0.307
Into the host interface                  +1.318   +1.201   +1.150   +0.943   +0.952   +0.944
Into the sequencer                       +1.673   +1.209   +1.005   +0.810   +0.976   +1.031
Into the register file                   +1.409   +1.254   +0.687   +1.011   +0.960   +1.088
Into the normalizer                      +1.106   +0.646   +0.487   +0.865   +0.818   +0.900
Into the coefficient memory              +1.261   +1.253   +1.148   +1.136   +1.077   +1.071
Into the transform                       +0.431   +0.473   +0.306   +0.346   +1.024   +0.978
Into the stream input                    +0.411   +0.531   +0.335   +0.344   +0.464   +0.468
Into the stream output                   +0.677   +0.713   +0.485   +0.530   +0.514   +0.606
Into the search unit                     +0.425   +0.454   +0.275   +0.298   +0.397   +0.688
Into the ring node                       +6.344   +6.294   +6.315   +6.259   +6.344   +6.296
Into the core registers                  +2.878   +2.634   +1.847   +2.166   +2.121   +2.184
Into the BIST controller                 +1.910   +2.048   +0.606   +0.598   +0.665   +0.734
Into the output ports                    +1.673   +1.658   +1.323   +1.373   +1.149   +1.275
Whole design                             +0.375   +0.373   +0.253   +0.298   +0.284   +0.307
======================================== ======== ======== ======== ======== ======== ========

The "after" column was built in a folder of its own. ``make fast-gds`` in
``build/acx_fast`` at commit ``a1a82e2`` then gave a final DEF and netlist
equal to it by md5 (``02da807d...`` and ``c94fc338...``). On that layout
sign-off's own slack check gave +0.3084 ns of setup at the slow corner and
+0.1228 ns of hold at the fast corner, and the path report came within
1.2 ps of sign-off. The shift mode keeps +3.188 ns.

The whole design is limited by the frame-buffer read, as the plan expects.
Its worst paths run from the macro's ``A_DOUT`` into the read register of the
same bank (``u_fbuf.g_bank[0].u_sram.u_guard.rdata[19]``).

Lanes' compute step
-------------------

The 64-bit target register drove all four lanes across the codebook column,
and before the patch its net and buffers started the compute step late: the
worst path ran from ``u_vq.target[80]`` to ``u_vq.g_lane[2]``'s ``half_pair``.
The patch puts a copy of both targets in each lane, behind a gate of its own
with the accepting edge's enable, and the step now starts at a register inside
the lane. Its slack at sign-off rose from +0.397 ns to +1.538 ns, and the
search unit's worst path is now a lane's own read into its compute step
(+0.688 ns).

The copies add about 16,600 um2 to each pair of lanes. At the released 60%
density each lane gap widens from 202.52 um to 240.32 um, codebook banks 1
and 2 move 37.8 um towards the middle, and the central band narrows from
210.08 um to 134.48 um. The grade sets the band's least width to 130 um for
this. The first patch shared the two released target gates among the four
lanes. Their trees spanned the column and the tree step reported 2.799 ns of
insertion at the slow corner, over the 2.7 ns limit. A gate for each parity
in each lane gave 2.622 ns.

Running best
------------

Both halves of the running best keep over 0.7 ns at sign-off without a copy
of ``best_key``, so the patch leaves the all-pairs compare and the best
register as released. Copies of the best would only split the load of the
abort compares, and best to decide is not the limiting half.

BIST bus clock-gate enable
--------------------------

The enable runs from the ``bist_en`` pin on the north edge through
``bus_enable`` to ``u_bist_ctrl.u_gate``, and the gate check takes the gate's
own clock. The tree step places the gate at the centre of its registers, which
in this layout is at (831.36, 1190.70) um, below the north edge and about
190 um west of the BIST pins. The path keeps +0.734 ns at sign-off, so the
gate was not moved, and ``bist_en`` is not registered.

Frame-buffer read
-----------------

No RTL change applies. The grade sets ``macro_read_registers`` so that the
tree step pads each frame-buffer macro's clock only up to half a buffer and
30 ps short of its earliest read register. The path report checks the rule on
sign-off's extracted layout:

.. code-block:: text

   paths: u_fbuf.g_bank[0].u_sram clock 2.504 ns, its read registers from 2.515 ns, no later
   paths: u_fbuf.g_bank[1].u_sram clock 2.367 ns, its read registers from 2.481 ns, no later
   paths: u_fbuf.g_bank[2].u_sram clock 2.360 ns, its read registers from 2.376 ns, no later
   paths: u_fbuf.g_bank[3].u_sram clock 2.344 ns, its read registers from 2.405 ns, no later

In the build without the rule bank 1's clock arrived at 2.412 ns, 21 ps after
its earliest read register (2.391 ns).

Cell growth
-----------

========================== ============ ============ ==========
Figure                     Before       After        Limit
========================== ============ ============ ==========
Synthesis                  39,044 cells 39,550 cells 66,000
Registers                  6,679        7,063
Starting utilization       50.5%        51.3%        53%
Placed utilization         52.4%        53.4%        60%
========================== ============ ============ ==========

The floorplan step counts the synthesized cells after scan replacement, and
the placed figure adds the spares, ties and the placement's repair. Neither
rule binds. The start is the closer one, 1.7 points under its limit.
