Sign-off of the release layout
==============================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit ``1c535ac``. It rebuilt every stage from synthesis to GDS in about 8
minutes, proved the final netlist equal to the RTL, checked the SRAM release
list on the netlist, DEF and GDS, and ran the whole sign-off in 18 minutes
with 12 cores. Every check passed. The only failing item was the pending row
of ``record``, which this run wrote for the first time:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 200 s
   PASS  drc          3 of 3 items passed, 1044 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 971 s
   PASS  ir           2 of 2 items passed, 705 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row acx:record: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL acx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. image:: ../doc/images/layout.png
   :width: 600
   :alt: routed layout of the release run

``runs/signoff.csv`` holds the figures that this run recorded, and the row
was then removed from ``signoff/pending``. ``make signoff THREADS=12`` on a
clean checkout of commit ``2945372``, which holds the record, rebuilt the same
layout and ended:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx: 30 passed; not applicable: frozen, rebuilt, levels, faults

==================================== =================== ===================
Figure                               First sign-off      Release
                                     (``b70e134``)       (``1c535ac``)
==================================== =================== ===================
Setup slack, slow corner             +0.124 ns           +0.130 ns
Hold slack, fast corner              -0.007 ns           +0.044 ns
Clock insertion, slow (own script)   2.20 ns             2.19 ns
Clock skew, slow (own script)        0.451 ns            0.445 ns
Static IR drop                       0.18%               0.19%
Power, workload run                  61.2 mW             61.3 mW
Cell area                            869,083 um2         870,467 um2
Utilization, routed                  55.2%               55.2%
DRC markers, main deck               0                   0
Router violations                    0                   0
==================================== =================== ===================

The project's own scripts passed on the release layout: the clock tree in
both modes at every corner, a shift through all eight chains of the final
netlist (``8 passed, 0 failed``), the four-state reset check, and each of
these checks failing as it should on its bad input.

Not run: the kit's extra DRC rules and the density rules, and any check of
the SRAM macros' insides, which sign-off treats as the kit's black boxes.

Closure run
-----------

After the outline was fixed in the settings (and joined the specification's
limits as the ``die_area_um2`` goal), the layout's thread count was fixed, the
RTL assertions were held off until reset, and the BIST select map was
extended to every lane count, a plain ``make signoff`` (``THREADS`` = 4) ran on
a clean checkout of commit ``9214240``. It took 40 minutes, with the layout
stages already built from the same inputs in that checkout. The layout is the
release layout (``runs/repeat.rst``), so the recorded figures hold unchanged:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 589 s
   PASS  coverage     3 of 3 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1372 s
   PASS  lvs          12 of 12 items passed, 1714 s
   PASS  ir           2 of 2 items passed, 2175 s
   PASS  mutants      2 of 2 items passed, 2291 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the die area, 2,994,440 um2 against 2,994,400 to
2,994,500. Coverage reads 99.38% of lines and 98.97% of branches (the select
function of the lane-count BIST map adds a branch for a fifth bank that a
four-lane block never takes), and the mutants 27 of
30 and 17 of 20, since the frames run now catches the inverted fold read-wait
flag. The clock-tree check gave 2.190 ns of insertion and 0.445 ns of skew at
the slow corner in both modes, the scan shift passed all eight chains, the
four-state reset check and its two-state runs passed, each of the project's
checks failed on its bad input, and ``make paths`` reported the named paths
within 1.5 ps of sign-off's worst setup slack.
