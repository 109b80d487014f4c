Hand-off views
==============

The hand-off views were written by ``flow/handoff.tcl`` from the final
database of the release layout (run "release", commit ``1c535ac``) into a
build folder of their own, first session by session and then through the
``make handoff`` recipe with the final stage taken as built (``make -o`` on
its stamp), at ``THREADS=4``. ``make handoff-check`` then read them back.
The views of both runs are identical, file by file.

Abstract
--------

The router's abstract put the TopMetal1 straps into the ``VDD`` and ``VSS``
pins and, merged, under a TopMetal1 obstruction as well. A TopVia2 that the
chip drops onto a strap would land on that obstruction, which sign-off counts
as a short. The abstract session now leaves the TopMetal1 obstruction out,
after it has found every TopMetal1 shape of the block inside a supply pin of
its own net, and no routing or cell geometry on that layer. On a copy of the
database with a signal wire added on TopMetal1 the session stops::

    handoff: 2 supply pins on TopMetal1, 132 shapes; 56 obstruction shapes on TopMetal1 left out
    Error: handoff.tcl, 217 handoff: TopMetal1 holds more than the supply pins: host_req_valid special wire at 600.00 600.00

The abstract was also written twice before, once by each mode's session. It
now has a session of its own.

Timing models and parasitics
----------------------------

Each corner's session read the 28 Liberty files of that corner alone. The
clock-to-output of ``host_rsp_valid`` reads 2.760 ns at slow, 1.926 ns at typ
and 1.435 ns at fast (0.1 ns clock transition, 10 fF). A fast model written in
a session with all three corners loaded gave the same figures within 0.01 ps,
so the router does not show the mixing of corners that the sign-off
command's notes warn of. A slow model written with the
clock ports' driving cell in ``func.sdc`` was the same file, byte for byte,
as one written without it. The single-corner sessions and the reading without
the driving cell were kept.

The kit's extraction rules hold one model. The three SPEF files differ in 60
of 3,627,950 lines, by at most 0.07% of a value. Each came out the same in
both runs, and the cause of these small differences between the corners'
sessions was not looked into.

All six sessions logged ``Using 4 thread(s)``, the ``THREADS`` of the run,
and the recipe fails if a log shows another count.

Read-back
---------

``scripts/check_handoff.py`` compared every view with the final netlist's
438 ports::

    handoff check: acx.lef: 2112.48 x 1417.5 um, 438 signal pins on Metal3, Metal4, VDD and VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    handoff check: acx.gds: top acx, 79 cell kinds placed, macros RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, extent (0,0;2112.48,1417.5)
    handoff check: inputs without setup and hold: clocks, scan_en test_mode (case analysis) and 20 unread inputs
    handoff check: acx_slow.lib: 438 pins, 668 arcs as expected, nominal 1.08 V
    handoff check: func.sdc: 1310 port names, clocks core_clk, ring_clk, 432 ports with delays
    handoff check: PASS views agree

``scripts/handoff_timing.tcl`` then linked a wrapper with the block as a cell
from the abstract and each corner's model in the router, and timed every port
under the port budgets, with the chip's registers clocked at the budgets'
reference arrival::

    handoff timing: slow, 412 ports timed, worst setup slack 0.657 ns at m_axis_tready, worst hold slack 0.441 ns at ring_out_valid
    handoff timing: typ, 412 ports timed, worst setup slack 1.857 ns at m_axis_tready, worst hold slack 0.271 ns at ring_out_valid
    handoff timing: fast, 412 ports timed, worst setup slack 2.534 ns at m_axis_tready, worst hold slack 0.124 ns at bist_din[27]

The interface tables of the integration notes, which ``scripts/interface_timing.py``
reads from the models, agree with these slacks within 2 ps at every
interface.

A copy of the views with ``host_req_valid`` made an output in the abstract
and ``m_axis_tvalid`` taken out of the slow model failed both readers on
exactly those pins (``tests/cases/handoff_bad/run.sh``)::

    handoff check: FAIL acx.lef: pin host_req_valid is OUTPUT, the netlist's port is an input
    handoff check: FAIL acx_slow.lib: no pin m_axis_tvalid
    handoff timing: FAIL slow host_req_valid is output in the abstract, input in the timing model
    handoff timing: FAIL slow abstract pin m_axis_tvalid is not in the timing model

================================ ===================== =====================
Item                             Before                After
================================ ===================== =====================
TopMetal1 obstruction shapes     56, over the supply   none
                                 pins
Sessions                         5, abstract in two    6, abstract in one
Clock arrival reports            none                  one for each mode
Read-back of the views           none                  ``make handoff-check``
================================ ===================== =====================

Whole-layer obstructions
------------------------

The abstract first obstructed Metal1 to Metal5 along the block's own shapes
(74% to 92% of the outline), which left gaps that a chip router could route
through. The abstract session now writes the abstract with
``-bloat_occupied_layers``, so each of these layers is one obstruction over
the whole outline, and the TopMetal1 obstruction that this leaves over the
supply pins is dropped as before. ``make handoff handoff-check`` on a clean
checkout of commit ``3f63271`` (the release layout) printed::

    handoff: 2 supply pins on TopMetal1, 132 shapes; 1 obstruction shapes on TopMetal1 left out
    handoff check: PASS views agree
    handoff timing: PASS slow
    handoff timing: PASS typ
    handoff timing: PASS fast
    handoff check: PASS

``make pin-map`` then wrote the obstruction table of the pin map again, and
the interface tables that the check generated were the ones in the
integration notes.

Not checked
-----------

The views were read back only in the router and by the project's own
scripts, not in another timer or layout tool. The SPEF files were not read at
a chip level. The GDS pins were not compared with the abstract's pins shape by
shape. The models cover the functional mode alone, so shift-mode port timing
rests on sign-off. The effect on the port paths of sign-off's minimum and
maximum RC against the kit's one extraction model was not measured.
