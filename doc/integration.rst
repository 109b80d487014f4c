Integration notes
=================

Pincoya-ACX is delivered as a hard block for the chip's top level. This
note gives what the chip team needs to place it, feed it and connect it. The
ports and their behaviour are in :doc:`interface`, the port budgets in
:doc:`spec/constraints`, and the position of every pin in :doc:`pin_map`.

Hand-off views
--------------

``make handoff`` writes the views of the final layout of the released block,
from release 1.3 those of the ECO's database, into ``build/acx_eco1/handoff``:

======================= =======================================================
View                    Contents
======================= =======================================================
``acx.gds``             the routed block with the kit's cell and SRAM layouts
                        merged
``acx.lef``             the block abstract: outline, signal pins on Metal3 and
                        Metal4, obstructions over the whole outline on Metal1
                        to Metal5, and the TopMetal1 straps as the ``VDD`` and
                        ``VSS`` pins, with no obstruction over them
``acx_slow.lib``,       timing models of the functional mode at the slow,
``acx_typ.lib``,        typical and fast corners
``acx_fast.lib``
``acx_shift_slow.lib``, timing models of the scan-shift mode at the same
``acx_shift_typ.lib``,  corners, with the mode in the library name
``acx_shift_fast.lib``
``acx.v``               the final netlist, without filler and antenna diode
                        cells
``acx_*.spef``          parasitics for each corner from the kit's one
                        extraction model, so that the three agree within 0.6%
``func.sdc``,           the block's constraints by mode, flattened, with the
``shift.sdc``           port budgets counted from a reference register
``*_insertion.rpt``     clock arrivals at the registers by clock and corner in
                        each mode, and the budgets' reference register
``*_ports.rpt``         the timer's least clock periods and clock-to-output
                        figures in the session that wrote each model, for the
                        read-back
======================= =======================================================

Each model is written in a router session that loads its own corner alone,
because a session with all three corners gave the fast model the slow
corner's least clock periods. The shift session of a corner reads the
parasitics that the functional session of that corner extracted, so both
models of a corner see the same wires.

The clock-to-output arcs of the models carry no on-chip variation derate,
which the chip applies itself, but their least clock periods include the
block's derates of 5%.

The views are built from a checkout by ``make signoff`` (or ``make gds``)
followed by ``make handoff``. ``make handoff-check`` then reads them back as
the chip will. It compares the pins and directions of every view with the
netlist, and the abstract's outline (``SIZE`` and ``ORIGIN``) and every pin
shape, supply straps included, with the frozen pin table ``flow/pins.tsv``.
It holds each model against the timer of the session that wrote it, within
5 ps for every clock-to-output figure and 10 ps for each least clock period,
and requires every figure to fall from the slow through the typical to the
fast corner. Each corner's model of each mode is then timed with the abstract
under that mode's port budgets. The check fails on a missing view.

Chip runs
~~~~~~~~~

Each chip-level timing run takes the block's views of one mode and one corner:

========================= ============================================ ===============
Chip run                  Block timing view                            Constraints
========================= ============================================ ===============
Functional STA, slow      ``acx_slow.lib``                             ``func.sdc``
Functional STA, typical   ``acx_typ.lib``                              ``func.sdc``
Functional STA, fast      ``acx_fast.lib``                             ``func.sdc``
Scan-shift STA, slow      ``acx_shift_slow.lib``                       ``shift.sdc``
Scan-shift STA, typical   ``acx_shift_typ.lib``                        ``shift.sdc``
Scan-shift STA, fast      ``acx_shift_fast.lib``                       ``shift.sdc``
Flat STA of either mode   ``acx.v`` with the corner's ``acx_*.spef``   ``func.sdc`` or
                                                                       ``shift.sdc``
========================= ============================================ ===============

The functional mode clocks ``core_clk`` at 8.695 ns and ``ring_clk`` at
40 ns, and the shift mode both at 40 ns. The constraints give the budgets that
each model was checked against and hold ``scan_en`` and ``test_mode`` at the
mode's values, low in the functional mode and high in shift. The chip's
scan-shift runs must hold the same values at the block's pins. Capture is
covered by the functional runs. A functional and a shift model of one corner
must never be loaded in the same scene, because both describe the cell
``acx``.

Outline and pins
----------------

The block is a rectangle of 2,112.48 by 1,417.50 um. Its pins lie on three
edges, and the east edge has none. Every signal pin is 0.2 um wide and reaches
0.72 um into the outline. Positions in these notes are for the block placed
as drawn (R0), and move with it in any other orientation.

====== ===== ====== ===============================================================
Edge   Pins  Layer  Ports
====== ===== ====== ===============================================================
North  248   Metal4 register ring, ``ring_clk``, ``ring_rst_n``, BIST bus, scan and
                    test pins
West   116   Metal3 host port
South  74    Metal4 PCM input and coefficient output streams, ``core_clk``,
                    ``core_rst_n``
====== ===== ====== ===============================================================

:doc:`pin_map` gives the layer, direction and position of every port and bus.
``scripts/pin_table.py`` generates it from the abstract LEF. From release 1.2
the pins are frozen at the release 1.1 abstract's: the layout places every
signal pin from ``flow/pins.tsv``, and ``make handoff-check`` fails if the
abstract's outline, signal pins or supply shapes differ from that table. A
chip that holds the 1.1 abstract therefore needs no new pin placement.

Clocks and resets
-----------------

============ =============================== ================== ===============
Clock        Pin                             Functional mode    Shift mode
============ =============================== ================== ===============
``core_clk`` south edge, south-east corner   115 MHz (8.695 ns) 25 MHz (40 ns)
``ring_clk`` north edge, with the ring pins  25 MHz (40 ns)     25 MHz (40 ns)
============ =============================== ================== ===============

``core_clk`` is expected from the chip clock generator beside the radio. The
two clocks are asynchronous, and both must run while a reset is held, because
the reset lengths are counted in their cycles. Outside a reset ``ring_clk``
may stop. The core is unaffected, and the ring node answers again once the
clock runs. The block was timed with 260 ps of setup and 50 ps of hold
uncertainty on each clock, which must cover the jitter of the clock at the
pin. The block's insertion delay on ``core_clk`` is at most 2.7 ns at every
corner, which the chip's tree must allow for at the block's port registers.

Both resets are active low. Each may be asserted asynchronously at any time,
alone or with the other, and is released through a two-flop synchronizer in
its own domain, so its rising edge needs no timing at the pin.

============== ========== ============================================== ==========
Reset          Pin        Held low for at least                          Domain
============== ========== ============================================== ==========
``core_rst_n`` south edge 16 ``core_clk`` and 3 ``ring_clk`` cycles,     core_clk
                          whichever is longer (139.1 ns at the nominal
                          clocks)
``ring_rst_n`` north edge 4 ``ring_clk`` cycles (160 ns)                 ring_clk
============== ========== ============================================== ==========

After a core reset the ready and valid outputs of the host port and the
streams stay low for two cycles. The contents of every SRAM are then
undefined, so the host reloads the window and twiddle tables and the codebook
before it enables the PCM input. After a ring reset the first ring byte is the
one sampled on the third ``ring_clk`` edge after ``ring_rst_n`` rises.

Interface timing
----------------

The timing models give the timing of each port at the block's pins, with the
block's clock tree inside every figure: the setup and hold of an input
against the rising edge of its clock pin, and the delay from that edge to an
output. The 20 bits of operand A that no function reads have no arc, nor have
``scan_en`` and ``test_mode``, which the functional mode holds low. Each reset
pin has a setup arc for its release and no hold arc, because its synchronizer
resolves the release.

The port budgets of :doc:`spec/constraints` count from the clock's arrival at
the block's registers, which the flattened constraints take at one register
near the mean arrival (the budget reference in the last table). For a clock of
period T and a reference arrival L after the edge at the block's clock pin, an
input with the budget b may need a setup of up to T - 0.26 ns - b - L and a
hold of up to L - 0.05 ns, and an output must change between L + 0.05 ns and
T - 0.26 ns - b + L after the edge. The margins are these limits less the
model's figures for the worst port of each interface. All figures are read at
a transition of 0.1 ns on the clock and data pins and an output load of 10 fF
beside the pin's own capacitance. The scan budget is 40% of the period
(3.478 ns for ``core_clk``).

================== ======== =========== ====== ========== ========= ================= ================
Interface          Clock    Budget (ns) Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ========== ========= ================= ================
Host port          core_clk 3.5         slow   0.940      1.730     1.681             0.534
PCM stream in      core_clk 4.7         slow   0.389      1.687     1.032             0.577
Stream out         core_clk 4.7         slow   0.195      1.619     1.226             0.645
Register ring      ring_clk 16          slow   2.521      -0.109    20.759            0.519
Memory BIST        core_clk 3.5         slow   1.880      1.661     0.741             0.603
Scan chains 0 to 6 core_clk 3.478       slow   -0.657     1.534     3.300             0.730
Scan chain 7       ring_clk 16          slow   0.846      -0.537    22.434            0.947
Core reset         core_clk none        slow   -0.691
Ring reset         ring_clk none        slow   0.018
Host port          core_clk 3.5         fast   0.265      0.811     3.618             0.191
PCM stream in      core_clk 4.7         fast   0.029      0.821     2.654             0.181
Stream out         core_clk 4.7         fast   -0.002     0.738     2.685             0.264
Register ring      ring_clk 16          fast   0.947      -0.019    22.595            0.167
Memory BIST        core_clk 3.5         fast   0.606      0.807     3.277             0.195
Scan chains 0 to 6 core_clk 3.478       fast   -0.451     0.759     4.356             0.243
Scan chain 7       ring_clk 16          fast   0.251      -0.131    23.291            0.279
Core reset         core_clk none        fast   -0.382
Ring reset         ring_clk none        fast   -0.011
================== ======== =========== ====== ========== ========= ================= ================

================== ======== =========== ====== ==================== ================= ================
Interface          Clock    Budget (ns) Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ==================== ================= ================
Host port          core_clk 3.9         slow   3.028 to 3.566       3.283             0.664
PCM stream in      core_clk 4.7         slow   3.352 to 3.446       2.603             0.988
Stream out         core_clk 4.7         slow   3.249 to 3.470       2.579             0.885
Register ring      ring_clk 16          slow   1.016 to 1.094       23.106            0.506
Memory BIST        core_clk 3.9         slow   3.412 to 4.294       2.555             1.048
Scan chains 0 to 6 core_clk 3.478       slow   3.137 to 4.632       2.639             0.773
Scan chain 7       ring_clk 16          slow   1.605 to 1.696       22.504            1.095
Host port          core_clk 3.9         fast   1.322 to 1.508       4.079             0.220
PCM stream in      core_clk 4.7         fast   1.436 to 1.471       3.316             0.334
Stream out         core_clk 4.7         fast   1.424 to 1.502       3.285             0.322
Register ring      ring_clk 16          fast   0.434 to 0.465       23.473            0.186
Memory BIST        core_clk 3.9         fast   1.482 to 1.779       3.808             0.380
Scan chains 0 to 6 core_clk 3.478       fast   1.423 to 1.892       4.117             0.321
Scan chain 7       ring_clk 16          fast   0.635 to 0.665       23.273            0.387
================== ======== =========== ====== ==================== ================= ================

Every margin is positive at both corners. The least are 0.741 ns of setup at
the BIST inputs at the slow corner and 0.167 ns of hold at the register ring
inputs at the fast corner.

The clock arrivals below come from the constraint sessions of the hand-off
(``func_insertion.rpt`` and ``shift_insertion.rpt``), with sign-off's derates:
the earliest early and the latest late arrival at the register and macro clock
pins, the mean over the registers, and the budget reference. The two modes
share the tree and give the same figures. The latest arrival is the insertion
delay that ``make clock-tree`` holds to 2.7 ns. The chip balances its tree to
the budget reference, which gives the margins above. The models carry each
tree as a minimum and a maximum clock tree path (the last column), which a
timer adds at the clock pin when it reports the latency into the block.

======== =========== ====== ============= ========= =========== ===================== =================
Clock    Modes       Corner Earliest (ns) Mean (ns) Latest (ns) Budget reference (ns) Timing model (ns)
======== =========== ====== ============= ========= =========== ===================== =================
core_clk func, shift slow   2.116         2.314     2.576       2.314                 2.177 to 2.457
core_clk func, shift typ    1.363         1.503     1.685       1.503                 1.446 to 1.622
core_clk func, shift fast   0.955         1.053     1.190       1.052                 1.006 to 1.152
ring_clk func, shift slow   0.431         0.460     0.488       0.460                 0.416 to 0.441
ring_clk func, shift typ    0.272         0.290     0.308       0.290                 0.285 to 0.296
ring_clk func, shift fast   0.185         0.198     0.210       0.198                 0.202 to 0.212
======== =========== ====== ============= ========= =========== ===================== =================

The kit's extraction rules hold one model. As sign-off does, the hand-off
extracts it once and scales the capacitance by 1.12 for the slow corner and
0.88 for the fast one, and leaves resistance unscaled, so the slow and fast
parasitics and models carry those wires.

The clock-to-output tables of every model are timed again in the session
that writes the model. The router's timer gives the earliest and the latest
arrival of each edge at each output for every load of the model's axis and
for the output's budget load, which the axis then holds, with the other
outputs at their budget load. Each table keeps the model writer's rise of its
figures with the clock transition. The writer's own tables lay up to 3 ps
from the timer at the budget load on this block and over 5 ps on the compact
derivative, at the loads of their own axis too, and the timed tables lie
within 0.4 ps of it.

The tables are written by ``scripts/interface_timing.py`` from the views that
``make handoff`` wrote from the final database of the release 1.3 ECO
(commit ``638b004``, DEF md5 ``c2c404fa``). Against release 1.2's views no
margin moved by more than 18 ps, and timing the clock-to-output tables moved
none by more than 2 ps. ``make handoff-check`` writes these tables again,
and those of the shift models under Scan port timing, and fails unless every
margin agrees within 2 ps with the slack that the router's timer finds for
the same models under the budgets. How the views are written and read back is
recorded under "Hand-off views" in the run records.

Compact derivative's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The models of the compact derivative (level ``acx_compact``, under Compact
derivative below) are read in the same way, with the released block's clocks,
uncertainties and budgets. ``make handoff-compact`` wrote its views from the
final database of release 1.4's derivative (``build/acx_compact/final``, DEF
md5 ``591c8777``), and ``make handoff-check-compact`` wrote the tables below,
with every margin within 2 ps of the slack that the router's timer finds for
the same models under the budgets.

================== ======== =========== ====== ========== ========= ================= ================
Interface          Clock    Budget (ns) Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ========== ========= ================= ================
Host port          core_clk 3.5         slow   0.978      1.412     1.783             0.712
PCM stream in      core_clk 4.7         slow   0.763      1.370     0.798             0.754
Stream out         core_clk 4.7         slow   0.582      1.363     0.979             0.761
Register ring      ring_clk 16          slow   2.759      -0.307    20.394            0.844
Memory BIST        core_clk 3.5         slow   0.499      1.452     2.262             0.672
Scan chains 0 to 6 core_clk 3.478       slow   0.313      1.359     2.470             0.765
Scan chain 7       ring_clk 16          slow   0.599      -0.305    22.554            0.842
Core reset         core_clk none        slow   -1.192
Ring reset         ring_clk none        slow   0.268
Host port          core_clk 3.5         fast   0.260      0.713     3.686             0.226
PCM stream in      core_clk 4.7         fast   0.170      0.689     2.576             0.250
Stream out         core_clk 4.7         fast   0.115      0.681     2.631             0.258
Register ring      ring_clk 16          fast   1.016      -0.071    22.469            0.276
Memory BIST        core_clk 3.5         fast   0.041      0.734     3.905             0.205
Scan chains 0 to 6 core_clk 3.478       fast   -0.124     0.706     4.092             0.233
Scan chain 7       ring_clk 16          fast   0.154      -0.039    23.331            0.244
Core reset         core_clk none        fast   -0.567
Ring reset         ring_clk none        fast   0.070
================== ======== =========== ====== ========== ========= ================= ================

================== ======== =========== ====== ==================== ================= ================
Interface          Clock    Budget (ns) Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ==================== ================= ================
Host port          core_clk 3.9         slow   2.944 to 3.299       3.410             0.720
PCM stream in      core_clk 4.7         slow   3.149 to 3.233       2.676             0.925
Stream out         core_clk 4.7         slow   2.857 to 3.497       2.412             0.633
Register ring      ring_clk 16          slow   1.241 to 1.386       22.941            0.604
Memory BIST        core_clk 3.9         slow   3.099 to 3.808       2.901             0.875
Scan chains 0 to 6 core_clk 3.478       slow   3.222 to 5.141       1.990             0.998
Scan chain 7       ring_clk 16          slow   1.655 to 1.722       22.605            1.018
Host port          core_clk 3.9         fast   1.304 to 1.459       4.065             0.265
PCM stream in      core_clk 4.7         fast   1.362 to 1.392       3.332             0.323
Stream out         core_clk 4.7         fast   1.266 to 1.462       3.262             0.227
Register ring      ring_clk 16          fast   0.527 to 0.571       23.424            0.222
Memory BIST        core_clk 3.9         fast   1.351 to 1.623       3.901             0.312
Scan chains 0 to 6 core_clk 3.478       fast   1.440 to 2.043       3.903             0.401
Scan chain 7       ring_clk 16          fast   0.674 to 0.694       23.301            0.369
================== ======== =========== ====== ==================== ================= ================

Every margin is positive at both corners. The least are 0.798 ns of setup at
the PCM stream inputs at the slow corner and 0.205 ns of hold at the BIST
inputs at the fast corner. The latest output is ``scan_out[0]`` at 5.141 ns
at the slow corner, against 4.632 ns on the released block, because scan
chain 0 ends about 1.3 mm from the scan pins on this outline.

======== =========== ====== ============= ========= =========== ===================== =================
Clock    Modes       Corner Earliest (ns) Mean (ns) Latest (ns) Budget reference (ns) Timing model (ns)
======== =========== ====== ============= ========= =========== ===================== =================
core_clk func, shift slow   1.949         2.174     2.445       2.174                 2.018 to 2.333
core_clk func, shift typ    1.270         1.414     1.602       1.414                 1.348 to 1.551
core_clk func, shift fast   0.887         0.990     1.143       0.989                 0.943 to 1.108
ring_clk func, shift slow   0.553         0.587     0.621       0.587                 0.548 to 0.580
ring_clk func, shift typ    0.350         0.373     0.396       0.373                 0.369 to 0.394
ring_clk func, shift fast   0.238         0.255     0.273       0.255                 0.261 to 0.279
======== =========== ====== ============= ========= =========== ===================== =================

The shift models give the scan ports the following figures, read and budgeted
as under Scan port timing.

=================================== ============ ====== ========== ========= ================= ================
Inputs                              Clock        Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
=================================== ============ ====== ========== ========= ================= ================
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` slow   0.313      1.359     21.253            0.765
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` typ    0.033      0.925     22.293            0.439
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` fast   -0.124     0.706     22.875            0.233
``scan_in[7]``                      ``ring_clk`` slow   0.599      -0.305    22.554            0.842
``scan_in[7]``                      ``ring_clk`` typ    0.312      -0.126    23.055            0.449
``scan_in[7]``                      ``ring_clk`` fast   0.154      -0.039    23.331            0.244
=================================== ============ ====== ========== ========= ================= ================

=================================== ============ ====== ==================== ================= ================
Outputs                             Clock        Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
=================================== ============ ====== ==================== ================= ================
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` slow   3.221 to 5.141       20.773            0.997
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` typ    2.082 to 3.166       21.988            0.618
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` fast   1.440 to 2.043       22.686            0.401
``scan_out[7]``                     ``ring_clk`` slow   1.655 to 1.722       22.605            1.018
``scan_out[7]``                     ``ring_clk`` typ    1.018 to 1.063       23.050            0.595
``scan_out[7]``                     ``ring_clk`` fast   0.674 to 0.694       23.301            0.369
=================================== ============ ====== ==================== ================= ================

============= ============ ========== ========= ========== ========= ======== =========
Pin           Clock        Setup slow Setup typ Setup fast Hold slow Hold typ Hold fast
                           (ns)       (ns)      (ns)       (ns)      (ns)     (ns)
============= ============ ========== ========= ========== ========= ======== =========
``scan_en``   ``core_clk`` 5.614      3.111     1.770      1.280     0.825    0.610
``scan_en``   ``ring_clk`` 2.006      1.218     0.791      -0.230    -0.148   -0.089
``test_mode`` ``core_clk`` 5.266      3.123     1.885      0.757     0.528    0.395
``test_mode`` ``ring_clk`` 1.037      0.625     0.394      -0.508    -0.298   -0.187
============= ============ ========== ========= ========== ========= ======== =========

In the derivative's shift mode, ``scan_en`` and ``test_mode`` must therefore
change at least 1.3 ns after a ``core_clk`` edge at the block's pin and settle
at least 5.7 ns before the next edge of either clock.

Memory BIST
-----------

The chip's memory BIST controller reaches all nine macros through one muxed
bus on the north edge. To enter BIST it raises ``bist_en`` and waits for
``bist_ready``. The block starts no request from the edge that samples
``bist_en``, and stops accepting PCM one edge later (``s_axis_tready`` low). A started request with a memory access, an ``MDCT`` and
any search already in the search unit run to completion. The PCM input, a
``VQ_SEARCH`` that the search unit has not yet taken and every request not
yet started wait through BIST, and host requests that arrive meanwhile are
accepted up to the depth of the request queue and wait with them. No request
is split across BIST. ``bist_ready`` rises within the following number of
cycles of the edge that samples ``bist_en``:

============================================================ ==========
Work in progress                                             Cycles
============================================================ ==========
none                                                         20
an ``MDCT``                                                  1,000
any other request, with ``m_axis_tready`` high               280
two searches in flight, three lanes                          1,420
two searches in flight, four lanes                           1,076
two searches in flight, five lanes                           872
============================================================ ==========

A ``SEND_FB`` whose words are held up by ``m_axis_tready`` delays the entry
until no more than 17 words remain to be sent, so a time-out in the chip's
BIST controller must allow for the receiver of the output stream. While
``bist_ready`` is high the bus is sampled on every edge. To leave, the
controller lowers ``bist_en``, and ``bist_ready`` falls on the next edge. The
macros return to their functional port with an idle cycle on each side of the
change, and the waiting work resumes. A BIST run that writes leaves its
patterns in the macros, so the host reloads the tables and the codebook
afterwards, as after a core reset.

Release 1.2 does not finish a started request. Once it has sampled
``bist_en`` it stops granting the memories to requests, so a request in
progress is cut and resumes after BIST on the BIST patterns. A chip that holds
1.2 silicon must therefore let the block go idle before it raises
``bist_en``, with no request outstanding and the PCM input stopped (no sample
offered and the input queue empty). Release 1.3, the metal-only ECO of 1.2,
behaves as described above.

A read presented at an edge returns on ``bist_dout`` after the third edge
that follows. This is one cycle more than a bus registered only at the pins,
because the read data is taken from the read register beside each macro,
which keeps the long return path from the south frame-buffer banks inside a
full cycle.

============ ======================================================================
``bist_sel`` Macro
============ ======================================================================
0 to 3       frame-buffer banks 0 to 3, ``RM_IHPSG13_1P_512x32_c2_bm_bist``
4 to 7       codebook banks 0 to 3, ``RM_IHPSG13_1P_256x64_c2_bm_bist``
8            coefficient memory, ``RM_IHPSG13_1P_256x32_c2_bm_bist``
9            codebook bank 4, only at five lanes
============ ======================================================================

At three lanes the codebook banks 0 to 2 are ``RM_IHPSG13_1P_512x64_c2_bm_bist``
and select 7 reaches nothing. A select that reaches no macro writes nothing and
reads zero.

Test
----

The block is full scan with eight chains. They shift with ``scan_en`` and
``test_mode`` high and both clocks at 25 MHz. No chain crosses between the
clocks, so none needs a lockup latch.

========= ============ =========== =============================== ===============================
Chain     Clock        Flops       Input                           Output
========= ============ =========== =============================== ===============================
0 to 6    ``core_clk`` 935 each    ``scan_in[0]`` to ``[6]``       ``scan_out[0]`` to ``[6]``
7         ``ring_clk`` 134         ``scan_in[7]``                  ``scan_out[7]``
========= ============ =========== =============================== ===============================

The lengths are those of the chain list that scan stitching wrote for the
release 1.2 layout (commit ``565a3db``), and the scan-shift simulation of its
final netlist in the sign-off run shifted every chain at exactly these
lengths. A full load takes 935 shift cycles. The SRAM macros are not in the
chains and are disabled while ``scan_en`` is high, and BIST tests them.

The block contains 78 clock gates (``sg13g2_slgcp_1`` behind
``acx_clock_gate``), listed in :doc:`spec` under Clock gating. Each
has ``scan_en`` on its test enable, so all of them are open throughout shift
and every chain flop sees each shift clock. In capture ``scan_en`` is low and
each gate follows its functional enable. In release 1.0 the eight gates of the
register file were the only ones.

``test_mode`` bypasses the reset synchronizers, so the test controller drives
the flops' resets from the reset pins. The shift-mode constraints bound the
path from each reset pin to its flops at 20 ns, and the tester moves the
reset pins only while the chains are still. Both constraint modes hold
``scan_en`` and ``test_mode`` constant, so the models have no arc on them.
The tester changes them between clock pulses, inside the window given below.
Capture differs from functional operation only in that reset bypass, so
functional timing covers it. Outside test both pins must be held low.

Scan port timing
~~~~~~~~~~~~~~~~

The shift models give the timing of the scan ports at the block's pins
against the rising edge of each chain's clock pin, read as under Interface
timing (0.1 ns transition on the clock and data pins, 10 fF of load beside the
pin's own capacitance). The shift budget of every scan port is 40% of the
40 ns shift period (16 ns), counted from the shift mode's budget reference,
and the margins are taken as under Interface timing with the shift period.

=================================== ============ ====== ========== ========= ================= ================
Inputs                              Clock        Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
=================================== ============ ====== ========== ========= ================= ================
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` slow   -0.657     1.534     22.083            0.730
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` typ    -0.520     1.035     22.757            0.418
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` fast   -0.451     0.759     23.139            0.243
``scan_in[7]``                      ``ring_clk`` slow   0.846      -0.537    22.434            0.947
``scan_in[7]``                      ``ring_clk`` typ    0.472      -0.271    22.978            0.511
``scan_in[7]``                      ``ring_clk`` fast   0.251      -0.131    23.291            0.279
=================================== ============ ====== ========== ========= ================= ================

=================================== ============ ====== ==================== ================= ================
Outputs                             Clock        Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
=================================== ============ ====== ==================== ================= ================
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` slow   3.137 to 4.632       21.422            0.773
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` typ    2.038 to 2.882       22.361            0.485
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` fast   1.423 to 1.892       22.900            0.321
``scan_out[7]``                     ``ring_clk`` slow   1.605 to 1.697       22.503            1.095
``scan_out[7]``                     ``ring_clk`` typ    0.975 to 1.036       22.994            0.635
``scan_out[7]``                     ``ring_clk`` fast   0.635 to 0.665       23.273            0.387
=================================== ============ ====== ==================== ================= ================

``scan_en`` and ``test_mode`` have no arc in either model. For them the
router's timer, in each shift session, freed one pin at a time with the other
held high and found the setup and hold that the pin needs against the rising
edge of each clock pin, without derates or clock uncertainty, as the models
are written. ``scan_en`` reaches the scan enable of every chain flop, and
``test_mode`` the reset bypass, whose output drives the flops' reset pins and
the enables of the clock gates, which open during reset. The latest
``test_mode`` path at the slow corner ends at a lane's clock gate enable.

============= ============ ========== ========== ========== ========= ========= =========
Pin           Clock        Setup slow Setup typ  Setup fast Hold slow Hold typ  Hold fast
                           (ns)       (ns)       (ns)       (ns)      (ns)      (ns)
============= ============ ========== ========== ========== ========= ========= =========
``scan_en``   ``core_clk`` 4.850      2.594      1.581      1.715     1.148     0.831
``scan_en``   ``ring_clk`` 1.372      0.866      0.571      -0.381    -0.240    -0.154
``test_mode`` ``core_clk`` 4.181      2.387      1.414      0.905     0.648     0.506
``test_mode`` ``ring_clk`` 1.431      0.880      0.568      -0.931    -0.561    -0.365
============= ============ ========== ========== ========== ========= ========= =========

Both pins must therefore change at least 1.8 ns after a ``core_clk`` edge at
the block's pin and settle at least 4.9 ns before the next edge of either
clock, which leaves most of the 40 ns shift period to the chip's own paths.

The figures come from ``make handoff handoff-check`` on the final database of
the release 1.3 ECO (commit ``638b004``).
``scripts/interface_timing.py --mode shift`` wrote the tables, and every
margin agreed within 2 ps with the slack of the router's timer on the shift
models under the shift budgets.

Power
-----

In the release 1.2 layout (commit ``565a3db``) the block draws 30.6 mW on the
top testbench's workload run (sign-off's power check at the typical corner on
extracted parasitics) and 8.29 mW while it waits for PCM, with both clocks
running, one stereo sample every 2,396 core cycles and no host or ring traffic
(``make idle-power``, read by OpenROAD; 6.97 mW by the router). Release 1.1
drew 28.5 and 6.34 mW, and release 1.0 drew 61.3 and 40.20 mW. The rise over
release 1.1 is mainly clock power, taken by the 76 spare flops, which are
clocked on ``core_clk`` without a gate, and by the larger buffers of the
rebuilt clock tree. Most of the idle figure is the clock tree above the clock
gates, which runs on every cycle.

The block has one supply pair, ``VDD`` (to which each macro's array supply
is joined) and ``VSS``. Its supply pins are vertical TopMetal1 straps, 4 um wide,
that span the outline, 21 for each net at a 100.8 um pitch. The chip crosses
them with horizontal TopMetal2 straps of its own at a 100.8 um pitch and joins
every crossing with TopVia2. Sign-off's static drop analysis takes these
crossings as its only sources (``[power]`` in ``signoff/acx.toml``), measured
from the die's south-west corner with i = 0 to 20 and j = 0 to 13:

======= ===================== ==================== ===========
Net     Block straps, x (um)  Chip straps, y (um)  Feed points
======= ===================== ==================== ===========
``VDD`` 35.28 + 100.8 i       61.74 + 100.8 j      294
``VSS`` 85.68 + 100.8 i       61.74 + 100.8 j      294
======= ===================== ==================== ===========

With these points the sign-off run of the release 1.2 layout (commit
``565a3db``) found a worst static drop of 0.065% (0.78 mV) at the workload's
power, against 0.066% (0.79 mV) in release 1.1 and 0.19% (2.2 mV) in release
1.0. Where the chip's straps have another pitch or offset, or the block
another orientation, the drop must be computed again with the new points.
The limit of 3% per rail is the whole path's, so the chip's own grid drop up
to the crossings counts against it too.

Routing over the block
----------------------

The block uses Metal1 to Metal5 for its cells, macros and wiring and
TopMetal1 for its supply alone. It keeps out of TopMetal2 entirely: its
power grid ends at the TopMetal1 pins, its GDS holds no TopMetal2 shape, and
its abstract has neither pin nor obstruction there. All of TopMetal2 over the
outline is therefore the chip's, for its straps and any wiring of its own.
Spacing rules on TopMetal2 (5 um between lines wider than 5 um that run side
by side for over 50 um) belong to the chip's straps above the block.

The abstract obstructs Metal1 to Metal5 over the whole outline, because the
block was extracted and timed with no chip wiring on those layers. TopMetal1
carries only the supply pins and no obstruction, so the chip may route
TopMetal1 between the straps, and only the TopVia2 cuts of the supply
crossings reach down to the straps.

Fill
----

The block carries no metal fill. Its GDS has no shape on the fill or no-fill
datatypes (22 and 23) of any layer, as a layer listing of the release GDS in
KLayout shows, and the final stage merges only the cell and SRAM layouts into
the routed block. The gaps in the rows hold filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``), which are standard cells and not fill. The density rules
of the kit's KLayout deck that reach over the block are these:

==================== ========================== ===================
Layers               Any 800 x 800 um window    Whole chip
==================== ========================== ===================
Activ                25% to 65%                 35% to 55%
GatPoly                                         at least 15%
Metal1 to Metal5     25% to 75%, fill included  35% to 60%
TopMetal1, TopMetal2                            25% to 70%
==================== ========================== ===================

The chip's fill step adds nothing inside the outline on Activ, GatPoly,
Metal1 to Metal5 or TopMetal1, because the block was extracted and timed
without fill and fill among its wires would add capacitance that no sign-off
saw. The chip draws the kit's no-fill shapes (datatype 23 of each of those
layers) over the outline, so that the kit's fill script leaves the block
alone. TopMetal2 over the block is filled around the chip's straps as the
chip needs. TopMetal1 and TopMetal2 have rules over the whole chip only, which
the chip meets outside the block, but the window rules of the lower layers
fall inside the block and must be met by its own shapes. The density rules
were not run on the block alone, so the chip's density check of the merged
layout is the first to show whether they are met. A window inside the outline
that fails would need fill added in the block's own flow, followed by
extraction and timing again.

Frame-buffer rebank
-------------------

The frame buffer sits on four ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros in
place of the plan's two ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` macros, which
the current memory release withdraws, with the same read latency of four
cycles. The ports see the rebank only on the BIST bus, where the frame buffer
takes four select codes. :doc:`rebank` gives the macro map before and after
with each instance's place in the floorplan, the testbench's latency
measurement and the release check of the final layout.

130 MHz grade's ports
~~~~~~~~~~~~~~~~~~~~~

The models of the 130 MHz grade (level ``acx_fast``, under 130 MHz grade
below) are read in the same way, with ``core_clk`` at 7.692 ns and the same
budgets in ns. The scan ports' budget is 40% of the chain's clock, 3.0768 ns.
``make handoff-fast`` wrote its views from the grade's final database
(``build/acx_fast/final``, DEF md5 ``02da807d``), and ``make
handoff-check-fast`` wrote the tables below, with every margin within 2 ps of
the slack that the router's timer finds for the same models under the budgets.
The PCM input keeps the least setup margin, 0.598 ns at the slow corner.

================== ======== =========== ====== ========== ========= ================= ================
Interface          Clock    Budget (ns) Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ========== ========= ================= ================
Host port          core_clk 3.5         slow   0.563      1.483     1.020             0.816
PCM stream in      core_clk 4.7         slow   -0.215     1.632     0.598             0.667
Stream out         core_clk 4.7         slow   -0.293     1.588     0.676             0.711
Register ring      ring_clk 16          slow   2.801      -0.225    20.490            0.624
Memory BIST        core_clk 3.5         slow   0.753      1.733     0.830             0.566
Scan chains 0 to 6 core_clk 3.0768      slow   -0.831     1.618     2.837             0.681
Scan chain 7       ring_clk 16          slow   0.793      -0.505    22.498            0.904
Core reset         core_clk none        slow   -0.293
Ring reset         ring_clk none        slow   0.022
Host port          core_clk 3.5         fast   0.070      0.747     2.797             0.268
PCM stream in      core_clk 4.7         fast   -0.166     0.778     1.833             0.237
Stream out         core_clk 4.7         fast   -0.229     0.760     1.896             0.255
Register ring      ring_clk 16          fast   1.057      -0.054    22.490            0.197
Memory BIST        core_clk 3.5         fast   0.167      0.823     2.700             0.192
Scan chains 0 to 6 core_clk 3.0768      fast   -0.497     0.770     3.787             0.245
Scan chain 7       ring_clk 16          fast   0.228      -0.115    23.319            0.258
Core reset         core_clk none        fast   -0.191
Ring reset         ring_clk none        fast   -0.013
================== ======== =========== ====== ========== ========= ================= ================

================== ======== =========== ====== ==================== ================= ================
Interface          Clock    Budget (ns) Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ==================== ================= ================
Host port          core_clk 3.9         slow   3.191 to 3.367       2.514             0.792
PCM stream in      core_clk 4.7         slow   3.363 to 3.406       1.675             0.964
Stream out         core_clk 4.7         slow   3.238 to 3.485       1.596             0.839
Register ring      ring_clk 16          slow   0.972 to 1.110       23.079            0.473
Memory BIST        core_clk 3.9         slow   3.406 to 4.301       1.580             1.007
Scan chains 0 to 6 core_clk 3.0768      slow   3.054 to 4.508       2.196             0.655
Scan chain 7       ring_clk 16          slow   1.706 to 1.826       22.363            1.207
Host port          core_clk 3.9         fast   1.426 to 1.481       3.116             0.311
PCM stream in      core_clk 4.7         fast   1.458 to 1.473       2.324             0.343
Stream out         core_clk 4.7         fast   1.441 to 1.522       2.275             0.326
Register ring      ring_clk 16          fast   0.426 to 0.471       23.462            0.183
Memory BIST        core_clk 3.9         fast   1.481 to 1.739       2.858             0.366
Scan chains 0 to 6 core_clk 3.0768      fast   1.368 to 1.908       3.513             0.253
Scan chain 7       ring_clk 16          fast   0.682 to 0.723       23.210            0.439
================== ======== =========== ====== ==================== ================= ================

======== =========== ====== ============= ========= =========== ===================== =================
Clock    Modes       Corner Earliest (ns) Mean (ns) Latest (ns) Budget reference (ns) Timing model (ns)
======== =========== ====== ============= ========= =========== ===================== =================
core_clk func, shift slow   2.104         2.349     2.586       2.349                 2.110 to 2.466
core_clk func, shift typ    1.367         1.523     1.684       1.523                 1.400 to 1.644
core_clk func, shift fast   0.951         1.066     1.191       1.065                 0.972 to 1.163
ring_clk func, shift slow   0.423         0.448     0.474       0.449                 0.409 to 0.429
ring_clk func, shift typ    0.268         0.284     0.301       0.284                 0.278 to 0.296
ring_clk func, shift fast   0.181         0.193     0.207       0.193                 0.199 to 0.212
======== =========== ====== ============= ========= =========== ===================== =================

The grade's shift models, at the same 40 ns as the released block's:

================== ======== =========== ====== ========== ========= ================= ================
Interface          Clock    Budget (ns) Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ========== ========= ================= ================
Host port          core_clk 16          slow   0.563      1.483     20.828            0.816
PCM stream in      core_clk 16          slow   -0.215     1.632     21.606            0.667
Stream out         core_clk 16          slow   -0.293     1.588     21.684            0.711
Register ring      ring_clk 16          slow   2.801      -0.225    20.490            0.624
Memory BIST        core_clk 16          slow   0.753      1.733     20.638            0.566
Scan chains 0 to 6 core_clk 16          slow   -0.831     1.618     22.222            0.681
Scan chain 7       ring_clk 16          slow   0.793      -0.505    22.498            0.904
Core reset         core_clk none        slow   4.640
Ring reset         ring_clk none        slow   0.792
Host port          core_clk 16          typ    0.254      0.997     21.963            0.476
PCM stream in      core_clk 16          typ    -0.163     1.077     22.380            0.396
Stream out         core_clk 16          typ    -0.237     1.048     22.454            0.425
Register ring      ring_clk 16          typ    1.698      -0.120    21.758            0.354
Memory BIST        core_clk 16          typ    0.359      1.153     21.858            0.320
Scan chains 0 to 6 core_clk 16          typ    -0.623     1.062     22.840            0.411
Scan chain 7       ring_clk 16          typ    0.432      -0.246    23.024            0.480
Core reset         core_clk none        typ    2.714
Ring reset         ring_clk none        typ    0.474
Host port          core_clk 16          fast   0.070      0.747     22.605            0.268
PCM stream in      core_clk 16          fast   -0.166     0.778     22.841            0.237
Stream out         core_clk 16          fast   -0.229     0.760     22.904            0.255
Register ring      ring_clk 16          fast   1.057      -0.054    22.490            0.197
Memory BIST        core_clk 16          fast   0.167      0.823     22.508            0.192
Scan chains 0 to 6 core_clk 16          fast   -0.497     0.770     23.172            0.245
Scan chain 7       ring_clk 16          fast   0.228      -0.115    23.319            0.258
Core reset         core_clk none        fast   1.642
Ring reset         ring_clk none        fast   0.299
================== ======== =========== ====== ========== ========= ================= ================

================== ======== =========== ====== ==================== ================= ================
Interface          Clock    Budget (ns) Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ==================== ================= ================
Host port          core_clk 16          slow   3.191 to 3.367       22.722            0.792
PCM stream in      core_clk 16          slow   3.363 to 3.406       22.683            0.964
Stream out         core_clk 16          slow   3.238 to 3.485       22.604            0.839
Register ring      ring_clk 16          slow   0.972 to 1.109       23.080            0.473
Memory BIST        core_clk 16          slow   3.406 to 4.301       21.788            1.007
Scan chains 0 to 6 core_clk 16          slow   3.054 to 4.509       21.580            0.655
Scan chain 7       ring_clk 16          slow   1.706 to 1.826       22.363            1.207
Host port          core_clk 16          typ    2.060 to 2.159       23.104            0.487
PCM stream in      core_clk 16          typ    2.137 to 2.160       23.103            0.564
Stream out         core_clk 16          typ    2.082 to 2.220       23.043            0.509
Register ring      ring_clk 16          typ    0.624 to 0.704       23.320            0.290
Memory BIST        core_clk 16          typ    2.158 to 2.658       22.605            0.585
Scan chains 0 to 6 core_clk 16          typ    1.969 to 2.839       22.424            0.396
Scan chain 7       ring_clk 16          typ    1.042 to 1.120       22.904            0.708
Host port          core_clk 16          fast   1.426 to 1.481       23.324            0.311
PCM stream in      core_clk 16          fast   1.458 to 1.473       23.332            0.343
Stream out         core_clk 16          fast   1.441 to 1.523       23.282            0.326
Register ring      ring_clk 16          fast   0.426 to 0.471       23.462            0.183
Memory BIST        core_clk 16          fast   1.481 to 1.739       23.066            0.366
Scan chains 0 to 6 core_clk 16          fast   1.368 to 1.908       22.897            0.253
Scan chain 7       ring_clk 16          fast   0.682 to 0.723       23.210            0.439
================== ======== =========== ====== ==================== ================= ================

========= ======== ====== ========== =========
Pin       Clock    Corner Setup (ns) Hold (ns)
========= ======== ====== ========== =========
scan_en   core_clk slow   3.772      1.511
scan_en   ring_clk slow   1.945      -0.322
scan_en   core_clk typ    2.196      1.007
scan_en   ring_clk typ    1.156      -0.197
scan_en   core_clk fast   1.309      0.734
scan_en   ring_clk fast   0.711      -0.119
test_mode core_clk slow   3.125      0.349
test_mode ring_clk slow   1.246      -0.943
test_mode core_clk typ    1.766      0.307
test_mode ring_clk typ    0.757      -0.563
test_mode core_clk fast   1.006      0.272
test_mode ring_clk fast   0.481      -0.358
========= ======== ====== ========== =========

Compact derivative
------------------

Release 1.4 adds a derivative of the block, level ``acx_compact``, for a chip
whose slot is smaller. It has the function and the ports of release 1.3 on a
rectangle of 1,874.40 by 1,258.74 um, against the released 2,112.48 by
1,417.50 um. The derivative does not keep the requirements' 52% starting
utilization, so the block delivered for the requirements remains the
released ``acx`` and ``acx_eco1``. A chip takes one or the other, because
the views of both carry the cell name ``acx``.

``make handoff`` writes the derivative's views into
``build/acx_compact/handoff``, beside the ECO's in ``build/acx_eco1/handoff``,
with the same files as under Hand-off views, and ``make handoff-check`` reads
them back in the same way against the derivative's pin table. From release
1.5 every clock-to-output figure of its models lies within 5 ps of the timer,
and its interface tables stand under Compact derivative's ports. Release 1.4
left ``scan_out[0]`` 5.4 ps from the timer, because the model writer's late
arcs sit a few ps above the timer at every load. Each timing session now times
every output again and writes those tables from the timer's figures.
The derivative's sign-off gives 0.093% of static drop
on ``VDD`` and 0.054% on ``VSS`` at the feed points below, and
``runs/release-1.4.rst`` holds its figures.

Outline and pins
~~~~~~~~~~~~~~~~

The 438 signal pins lie on the same edges, on the same layers, with the same
size, order and pitch as the released block's, and the east edge again has
none. Each edge's pins have moved together by whole track pitches to suit the
new floorplan:

====== ===== ====== ============================== ======================================
Edge   Pins  Layer  Pin centres (um)               Placed
====== ===== ====== ============================== ======================================
West   116   Metal3 y = 565.74 to 694.26           centred on the central band (506.78 to
                                                   753.56 um), 31.92 um north of the
                                                   released pins
North  248   Metal4 x = 792.96 to 1,489.92         centred on the middle between the
                                                   codebook column (east end at 834.88 um)
                                                   and the frame-buffer banks (west edge
                                                   at 1,447.68 um), 259.68 um east of the
                                                   released pins
South  74    Metal4 x = 717.60 to 1,183.20 for the at the released distance from the
                    streams, 1,804.32 and 1,805.28 south-east corner, 238.08 um west of
                    for ``core_clk`` and           the released pins
                    ``core_rst_n``
====== ===== ====== ============================== ======================================

Along the north edge the ring pins (with ``ring_clk`` at x = 807.36 um and
``ring_rst_n``) come first from the west, then the BIST bus and last the scan
and test pins, as on the released block. On the south edge the coefficient
output stream lies west of the PCM input stream.

Up to the derivative's first routed layout that closed, the layout derived
these pins from the released table ``flow/pins.tsv``. From that layout they
are frozen in ``flow/levels/acx_compact_pins.tsv``, the layout places every
signal pin from that table, and ``make handoff-check`` fails if the
derivative's abstract differs from it in outline, signal pins or supply
shapes.

Clock
~~~~~

``core_clk`` enters at the south-east corner. Its pin lies on the south edge
on Metal4 from x = 1,804.22 to 1,804.42 um, with its centre 70.08 um from the
east edge of the block, the same distance as on the released block.
``core_rst_n`` lies beside it at x = 1,805.28 um. Inside, the trunk runs from
the pin to the centre of the core and on to the four quadrant taps, as in the
released block, and the insertion delay must again stay at or below 2.7 ns
at every corner.

Power
~~~~~

The supply pins are vertical TopMetal1 straps, 4 um wide, at the released
pitch and offsets. The chip's horizontal TopMetal2 straps keep the released
100.8 um pitch, with the first 50.4 um above the core's south edge. Measured
from the die's south-west corner, the feed points are:

======= ===================== ==================== ===========
Net     Block straps, x (um)  Chip straps, y (um)  Feed points
======= ===================== ==================== ===========
``VDD`` 35.28 + 100.8 i,      61.74 + 100.8 j,     228
        i = 0 to 18           j = 0 to 11
``VSS`` 85.68 + 100.8 i,      61.74 + 100.8 j,     216
        i = 0 to 17           j = 0 to 11
======= ===================== ==================== ===========

``signoff/acx_compact.toml`` holds these points as the sources of the static
drop analysis, written by ``scripts/feed_points.py`` from the strap settings
and the derivative's outline. The routing over the block and the fill follow
the released block's rules.

130 MHz grade
-------------

Release 1.5 adds a faster grade of the block, level ``acx_fast``, with the
function of release 1.3 and ``core_clk`` at 130 MHz (7.692 ns). It keeps the
released outline (2,112.48 by 1,417.50 um), the 438 signal pins with their
edges, layers, order and positions, the supply straps and the feed points, so
either grade takes the same slot, and a chip takes one or the other because
both views carry the cell name ``acx``. Every port is cycle-exact with the
1.3 block (Interface, Speed grades).

``make handoff`` writes the grade's views into ``build/acx_fast/handoff``
with the same files as under Hand-off views. Its ``func.sdc`` clocks
``core_clk`` at 7.692 ns, and the shift constraints are the released ones.
``make handoff-check`` reads them back against the grade's pin table
``flow/levels/acx_fast_pins.tsv``. The port budgets stay in ns: host inputs
3.5 ns and outputs 3.9 ns, both streams 4.7 ns, the ring 16 ns and the BIST
bus 3.5 and 3.9 ns. The logic on the chip's side of each port therefore has
1.003 ns less of each cycle than beside the 115 MHz block. The margins are
under 130 MHz grade's ports. The clock enters at the same south-east pin,
and the insertion delay stays at or below 2.7 ns at every corner.

Only two supply shapes differ from the released abstract. The macro grid
leaves short ``VSS`` pieces on TopMetal1 west of each codebook bank (x = 22.44
to 26.44 um), and codebook banks 1 and 2 stand 37.8 um nearer the middle in
the grade, so their pieces run from y = 396.27 to 548.73 um and from 653.31
to 798.21 um. No feed point lies on them. ``make fast-pins`` holds the grade's
table to ``flow/pins.tsv`` in outline, signal pins and straps, and allows a
short supply piece only to move with its macro.



Five-lane derivative
--------------------

Release 1.6 adds a derivative with other memories, level ``acx_lanes5``, for
a chip that searches a larger share of each frame. It has the function and
the ports of release 1.3 with five search lanes, so a full search of the
codebook takes about 410 cycles instead of 512 (Interface, Five-lane
derivative), at 115 MHz like the released block. It needs a slot of its own:
its ten macros (four 512x32 frame-buffer banks, five 256x64 codebook banks and
one 256x32 coefficient memory) stand on a rectangle of 2,186.40 by
1,466.64 um, against the released 2,112.48 by 1,417.50 um, at the
requirements' 52% starting utilization. A chip takes one of the levels,
because every view carries the cell name ``acx``.

``make handoff`` writes the derivative's views into
``build/acx_lanes5/handoff`` with the same files as under Hand-off views, and
``make handoff-check`` reads them back against its pin table
``flow/levels/acx_lanes5_pins.tsv``, with the released block's clocks,
uncertainties and budgets. Its sign-off gives 0.067% of static drop at the
feed points below.

What differs from ``acx``:

=========================== ==================================================
Item                        Five-lane derivative
=========================== ==================================================
Outline                     2,186.40 x 1,466.64 um (3,206,662 um2), 7.1% more
                            area
Macros                      ten; codebook bank 4 on BIST select 9
``ID`` result               lane count 5 (``0xAC580105``)
Full search                 results 409 and 411 cycles apart, a lone search
                            424 cycles (512 and 525 on ``acx``)
BIST entry with searches    at most 872 cycles
in flight
Pins                        same edges, layers, sizes and order, moved with
                            the floorplan (below)
Workload power              32.5 mW (30.6 mW on ``acx_eco1``)
=========================== ==================================================

Outline and pins
~~~~~~~~~~~~~~~~

The 438 signal pins lie on the same edges, on the same layers, with the same
size, order and pitch as the released block's, and the east edge has none.
Each edge's pins have moved together by whole track pitches to suit the
floorplan:

====== ===== ====== ============================== ======================================
Edge   Pins  Layer  Pin centres (um)               Placed
====== ===== ====== ============================== ======================================
West   116   Metal3 y = 784.98 to 913.50           centred on the central band (727.36 to
                                                   971.46 um), 16.80 um north of the
                                                   released pins
North  248   Metal4 x = 710.40 to 1,407.36         centred on the middle between the
                                                   codebook column (east end at 834.88 um)
                                                   and frame-buffer bank 0 (west edge at
                                                   1,283.04 um), 177.12 um east of the
                                                   released pins
South  74    Metal4 x = 1,029.60 to 1,495.20 for   at the released distance from the
                    the streams, 2,116.32 and      south-east corner, 73.92 um east of
                    2,117.28 for ``core_clk`` and  the released pins
                    ``core_rst_n``
====== ===== ====== ============================== ======================================

Along the north edge the ring pins (with ``ring_clk`` at x = 724.80 um and
``ring_rst_n``) come first from the west, then the BIST bus and last the scan
and test pins, and on the south edge the coefficient output stream lies west
of the PCM input stream, as on the released block. Up to the derivative's
first routed layout the layout derived these pins from ``flow/pins.tsv``;
from that layout they are frozen in ``flow/levels/acx_lanes5_pins.tsv``, and
``make lanes5-pins`` holds every signal pin to the released table's edge,
layer, size and order.

Clock
~~~~~

``core_clk`` enters at the south-east corner, on Metal4 from x = 2,116.22 to
2,116.42 um, with its centre 70.08 um from the east edge as on the released
block. The trunk runs from the pin to the centre of the core and on to the
four quadrant taps, and the insertion delay stays at or below 2.7 ns at every
corner (2.513 ns at the slow corner).

Memory BIST
~~~~~~~~~~~

The chip's BIST controller reaches ten macros, selects 0 to 9 as under Memory
BIST, with codebook bank 4 on select 9. At five lanes codeword ``i`` lies in
codebook bank ``i mod 5`` at row ``i div 5``: banks 0 to 3 hold 205 codewords
and bank 4 holds 204 (Interface, Five-lane derivative). The bound on the
entry with two searches in flight is the five-lane row of the table under
Memory BIST, 872 cycles.

Power
~~~~~

The supply pins are vertical TopMetal1 straps, 4 um wide, at the released
pitch and offsets. The chip's horizontal TopMetal2 straps keep the released
100.8 um pitch, with the first 50.4 um above the core's south edge. Measured
from the die's south-west corner, the feed points are:

======= ===================== ==================== ===========
Net     Block straps, x (um)  Chip straps, y (um)  Feed points
======= ===================== ==================== ===========
``VDD`` 35.28 + 100.8 i,      61.74 + 100.8 j,     308
        i = 0 to 21           j = 0 to 13
``VSS`` 85.68 + 100.8 i,      61.74 + 100.8 j,     294
        i = 0 to 20           j = 0 to 13
======= ===================== ==================== ===========

``signoff/acx_lanes5.toml`` holds these points as the sources of the static
drop analysis, written by ``scripts/feed_points.py``. The routing over the
block and the fill follow the released block's rules.

Interface timing
~~~~~~~~~~~~~~~~

``make handoff-lanes5`` wrote the views from the final database
(``build/acx_lanes5/final``, DEF md5 ``dd6109e2``), and ``make
handoff-check-lanes5`` wrote the tables below, with every margin within 2 ps
of the slack that the router's timer finds for the same models under the
budgets.

================== ======== =========== ====== ========== ========= ================= ================
Interface          Clock    Budget (ns) Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ========== ========= ================= ================
Host port          core_clk 3.5         slow   1.271      1.568     1.359             0.687
PCM stream in      core_clk 4.7         slow   0.252      1.886     1.178             0.369
Stream out         core_clk 4.7         slow   0.033      1.687     1.397             0.568
Register ring      ring_clk 16          slow   2.536      -0.176    20.514            0.816
Memory BIST        core_clk 3.5         slow   -0.040     1.676     2.670             0.579
Scan chains 0 to 6 core_clk 3.478       slow   -0.372     1.742     3.024             0.513
Scan chain 7       ring_clk 16          slow   0.479      -0.173    22.571            0.813
Core reset         core_clk none        slow   -0.933
Ring reset         ring_clk none        slow   -0.215
Host port          core_clk 3.5         fast   0.329      0.832     3.558             0.166
PCM stream in      core_clk 4.7         fast   -0.016     0.897     2.703             0.101
Stream out         core_clk 4.7         fast   -0.092     0.791     2.779             0.207
Register ring      ring_clk 16          fast   0.920      -0.014    22.520            0.264
Memory BIST        core_clk 3.5         fast   -0.195     0.821     4.082             0.177
Scan chains 0 to 6 core_clk 3.478       fast   -0.352     0.869     4.261             0.129
Scan chain 7       ring_clk 16          fast   0.101      0.019     23.339            0.231
Core reset         core_clk none        fast   -0.457
Ring reset         ring_clk none        fast   -0.115
================== ======== =========== ====== ========== ========= ================= ================

================== ======== =========== ====== ==================== ================= ================
Interface          Clock    Budget (ns) Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ==================== ================= ================
Host port          core_clk 3.9         slow   2.945 to 3.096       3.744             0.590
PCM stream in      core_clk 4.7         slow   3.490 to 3.499       2.541             1.135
Stream out         core_clk 4.7         slow   2.994 to 3.151       2.889             0.639
Register ring      ring_clk 16          slow   1.408 to 1.644       22.786            0.668
Memory BIST        core_clk 3.9         slow   3.007 to 3.413       3.427             0.652
Scan chains 0 to 6 core_clk 3.478       slow   3.086 to 4.460       2.802             0.731
Scan chain 7       ring_clk 16          slow   1.439 to 1.482       22.948            0.699
Host port          core_clk 3.9         fast   1.342 to 1.401       4.182             0.244
PCM stream in      core_clk 4.7         fast   1.489 to 1.493       3.290             0.391
Stream out         core_clk 4.7         fast   1.321 to 1.382       3.401             0.223
Register ring      ring_clk 16          fast   0.595 to 0.671       23.369            0.245
Memory BIST        core_clk 3.9         fast   1.334 to 1.473       4.110             0.236
Scan chains 0 to 6 core_clk 3.478       fast   1.350 to 1.819       4.186             0.252
Scan chain 7       ring_clk 16          fast   0.604 to 0.618       23.422            0.254
================== ======== =========== ====== ==================== ================= ================

======== =========== ====== ============= ========= =========== ===================== =================
Clock    Modes       Corner Earliest (ns) Mean (ns) Latest (ns) Budget reference (ns) Timing model (ns)
======== =========== ====== ============= ========= =========== ===================== =================
core_clk func, shift slow   2.097         2.305     2.513       2.305                 2.104 to 2.421
core_clk func, shift typ    1.358         1.497     1.673       1.497                 1.393 to 1.622
core_clk func, shift fast   0.944         1.048     1.195       1.048                 0.967 to 1.159
ring_clk func, shift slow   0.652         0.690     0.732       0.690                 0.680 to 0.708
ring_clk func, shift typ    0.414         0.438     0.465       0.438                 0.449 to 0.473
ring_clk func, shift fast   0.284         0.301     0.319       0.300                 0.316 to 0.330
======== =========== ====== ============= ========= =========== ===================== =================

Every margin is positive at both corners. The least are 1.178 ns of setup at
the PCM stream inputs at the slow corner and 0.101 ns of hold there at the
fast corner. The latest output is a scan chain's at 4.460 ns at the slow
corner.
