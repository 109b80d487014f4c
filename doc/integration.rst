Integration notes
=================

Pincoya-ACX is delivered as a hard block for the chip's top level. This
note gives what the chip team needs to place it, feed it and connect it. The
ports and their behaviour are in :doc:`interface`, the port budgets in
:doc:`spec/constraints`, and the position of every pin in :doc:`pin_map`.

Hand-off views
--------------

``make handoff`` writes the views of the final layout of the released block,
those of the ECO level's database, into ``build/acx_eco1/handoff``:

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
Host port          core_clk 3.5         slow   1.112      1.531     1.542             0.700
PCM stream in      core_clk 4.7         slow   0.362      1.571     1.092             0.660
Stream out         core_clk 4.7         slow   0.232      1.500     1.222             0.731
Register ring      ring_clk 16          slow   2.810      -0.314    20.476            0.718
Memory BIST        core_clk 3.5         slow   1.050      1.710     1.604             0.521
Scan chains 0 to 6 core_clk 3.478       slow   -0.711     1.622     3.387             0.609
Scan chain 7       ring_clk 16          slow   0.908      -0.594    22.378            0.998
Core reset         core_clk none        slow   -0.476
Ring reset         ring_clk none        slow   0.029
Host port          core_clk 3.5         fast   0.319      0.754     3.573             0.239
PCM stream in      core_clk 4.7         fast   0.012      0.769     2.680             0.224
Stream out         core_clk 4.7         fast   -0.021     0.724     2.713             0.269
Register ring      ring_clk 16          fast   1.032      -0.084    22.512            0.230
Memory BIST        core_clk 3.5         fast   0.222      0.843     3.670             0.150
Scan chains 0 to 6 core_clk 3.478       fast   -0.492     0.793     4.406             0.200
Scan chain 7       ring_clk 16          fast   0.269      -0.147    23.275            0.293
Core reset         core_clk none        fast   -0.298
Ring reset         ring_clk none        fast   -0.010
================== ======== =========== ====== ========== ========= ================= ================

================== ======== =========== ====== ==================== ================= ================
Interface          Clock    Budget (ns) Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ==================== ================= ================
Host port          core_clk 3.9         slow   3.313 to 3.584       3.232             0.982
PCM stream in      core_clk 4.7         slow   3.328 to 3.417       2.599             0.997
Stream out         core_clk 4.7         slow   3.120 to 3.380       2.636             0.789
Register ring      ring_clk 16          slow   0.992 to 1.736       22.458            0.488
Memory BIST        core_clk 3.9         slow   3.388 to 4.305       2.511             1.057
Scan chains 0 to 6 core_clk 3.478       slow   3.179 to 4.810       2.428             0.848
Scan chain 7       ring_clk 16          slow   1.654 to 1.761       22.433            1.150
Host port          core_clk 3.9         fast   1.421 to 1.502       4.076             0.328
PCM stream in      core_clk 4.7         fast   1.429 to 1.460       3.318             0.336
Stream out         core_clk 4.7         fast   1.382 to 1.464       3.314             0.289
Register ring      ring_clk 16          fast   0.429 to 0.669       23.267            0.183
Memory BIST        core_clk 3.9         fast   1.509 to 1.791       3.787             0.416
Scan chains 0 to 6 core_clk 3.478       fast   1.389 to 2.015       3.985             0.296
Scan chain 7       ring_clk 16          fast   0.651 to 0.687       23.249            0.405
================== ======== =========== ====== ==================== ================= ================

Every margin is positive at both corners. The least are 1.092 ns of setup at
the PCM stream inputs at the slow corner and 0.150 ns of hold at the BIST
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
core_clk func, shift slow   2.018         2.282     2.553       2.281                 2.125 to 2.434
core_clk func, shift typ    1.304         1.485     1.654       1.486                 1.390 to 1.599
core_clk func, shift fast   0.906         1.042     1.172       1.043                 0.972 to 1.136
ring_clk func, shift slow   0.426         0.454     0.483       0.454                 0.410 to 0.434
ring_clk func, shift typ    0.270         0.287     0.306       0.287                 0.279 to 0.299
ring_clk func, shift fast   0.183         0.195     0.208       0.196                 0.201 to 0.213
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
``make handoff`` wrote from the final database of the ECO level of release
1.6.1 (commit ``dd4aec0``, DEF md5 ``a4adced0``), a new run of the mended copy,
so its margins differ from release 1.3's by up to 0.86 ns (the BIST inputs'
setup, then the least). ``make handoff-check`` writes these tables again,
and those of the shift models under Scan port timing, and fails unless every
margin agrees within 2 ps with the slack that the router's timer finds for
the same models under the budgets. How the views are written and read back is
recorded under "Hand-off views" in the run records.

Compact derivative's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The models of the compact derivative (level ``acx_compact``, under Compact
derivative below) are read in the same way, with the released block's clocks,
uncertainties and budgets. ``make handoff-compact`` wrote its views from the
final database of release 1.6.1's derivative (``build/acx_compact/final``, DEF
md5 ``f2fc9b00``). ``make handoff-check-compact`` stops on one VSS piece of
its abstract that differs from the frozen pin table (Compact derivative,
Outline and pins), so the tables below were written by the same steps against
a copy of the table with that piece as the abstract has it, with every margin
within 2 ps of the slack that the router's timer finds for the same models
under the budgets.

================== ======== =========== ====== ========== ========= ================= ================
Interface          Clock    Budget (ns) Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ========== ========= ================= ================
Host port          core_clk 3.5         slow   1.271      1.642     1.507             0.465
PCM stream in      core_clk 4.7         slow   0.629      1.574     0.949             0.533
Stream out         core_clk 4.7         slow   0.565      1.483     1.013             0.624
Register ring      ring_clk 16          slow   2.996      -0.128    20.164            0.658
Memory BIST        core_clk 3.5         slow   1.167      1.460     1.611             0.647
Scan chains 0 to 6 core_clk 3.478       slow   -0.539     1.447     3.339             0.660
Scan chain 7       ring_clk 16          slow   0.573      -0.290    22.587            0.820
Core reset         core_clk none        slow   -0.794
Ring reset         ring_clk none        slow   0.064
Host port          core_clk 3.5         fast   0.369      0.781     3.589             0.146
PCM stream in      core_clk 4.7         fast   0.099      0.765     2.659             0.162
Stream out         core_clk 4.7         fast   0.105      0.720     2.653             0.207
Register ring      ring_clk 16          fast   1.065      -0.010    22.422            0.213
Memory BIST        core_clk 3.5         fast   0.517      0.731     3.441             0.196
Scan chains 0 to 6 core_clk 3.478       fast   -0.383     0.739     4.363             0.188
Scan chain 7       ring_clk 16          fast   0.142      -0.031    23.345            0.234
Core reset         core_clk none        fast   -0.393
Ring reset         ring_clk none        fast   -0.006
================== ======== =========== ====== ========== ========= ================= ================

================== ======== =========== ====== ==================== ================= ================
Interface          Clock    Budget (ns) Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ==================== ================= ================
Host port          core_clk 3.9         slow   2.676 to 2.796       3.896             0.469
PCM stream in      core_clk 4.7         slow   2.949 to 2.981       2.911             0.742
Stream out         core_clk 4.7         slow   2.686 to 3.381       2.511             0.479
Register ring      ring_clk 16          slow   1.189 to 1.290       23.030            0.559
Memory BIST        core_clk 3.9         slow   3.006 to 4.766       1.926             0.799
Scan chains 0 to 6 core_clk 3.478       slow   3.088 to 5.070       2.044             0.881
Scan chain 7       ring_clk 16          slow   1.814 to 1.942       22.378            1.184
Host port          core_clk 3.9         fast   1.209 to 1.252       4.260             0.182
PCM stream in      core_clk 4.7         fast   1.302 to 1.313       3.399             0.275
Stream out         core_clk 4.7         fast   1.203 to 1.420       3.292             0.176
Register ring      ring_clk 16          fast   0.510 to 0.547       23.446            0.207
Memory BIST        core_clk 3.9         fast   1.340 to 1.894       3.618             0.313
Scan chains 0 to 6 core_clk 3.478       fast   1.351 to 1.996       3.938             0.324
Scan chain 7       ring_clk 16          fast   0.719 to 0.764       23.229            0.416
================== ======== =========== ====== ==================== ================= ================

Every margin is positive at both corners. The least are 0.949 ns of setup at
the PCM stream inputs at the slow corner and 0.146 ns of hold at the host
port inputs at the fast corner. The latest output is a scan chain's at 5.070
ns at the slow corner, against 4.810 ns on the released block, because scan
chain 0 ends about 1.3 mm from the scan pins on this outline.

======== =========== ====== ============= ========= =========== ===================== =================
Clock    Modes       Corner Earliest (ns) Mean (ns) Latest (ns) Budget reference (ns) Timing model (ns)
======== =========== ====== ============= ========= =========== ===================== =================
core_clk func, shift slow   1.972         2.156     2.488       2.157                 2.004 to 2.371
core_clk func, shift typ    1.275         1.397     1.601       1.397                 1.333 to 1.540
core_clk func, shift fast   0.890         0.976     1.108       0.977                 0.933 to 1.073
ring_clk func, shift slow   0.546         0.579     0.611       0.580                 0.547 to 0.572
ring_clk func, shift typ    0.347         0.369     0.390       0.369                 0.366 to 0.389
ring_clk func, shift fast   0.237         0.253     0.268       0.253                 0.260 to 0.275
======== =========== ====== ============= ========= =========== ===================== =================

The shift models give the scan ports the following figures, read and budgeted
as under Scan port timing.

=================================== ============ ====== ========== ========= ================= ================
Inputs                              Clock        Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
=================================== ============ ====== ========== ========= ================= ================
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` slow   -0.539     1.447     22.122            0.660
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` typ    -0.446     0.995     22.789            0.352
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` fast   -0.383     0.739     23.146            0.188
``scan_in[7]``                      ``ring_clk`` slow   0.573      -0.290    22.587            0.820
``scan_in[7]``                      ``ring_clk`` typ    0.293      -0.114    23.078            0.433
``scan_in[7]``                      ``ring_clk`` fast   0.142      -0.031    23.345            0.234
=================================== ============ ====== ========== ========= ================= ================

=================================== ============ ====== ==================== ================= ================
Outputs                             Clock        Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
=================================== ============ ====== ==================== ================= ================
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` slow   3.088 to 5.070       20.827            0.881
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` typ    1.969 to 3.109       22.028            0.522
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` fast   1.351 to 1.996       22.721            0.324
``scan_out[7]``                     ``ring_clk`` slow   1.814 to 1.942       22.378            1.184
``scan_out[7]``                     ``ring_clk`` typ    1.099 to 1.192       22.917            0.680
``scan_out[7]``                     ``ring_clk`` fast   0.719 to 0.764       23.229            0.416
=================================== ============ ====== ==================== ================= ================

============= ============ ========== ========= ========== ========= ======== =========
Pin           Clock        Setup slow Setup typ Setup fast Hold slow Hold typ Hold fast
                           (ns)       (ns)      (ns)       (ns)      (ns)     (ns)
============= ============ ========== ========= ========== ========= ======== =========
``scan_en``   ``core_clk`` 5.057      2.716     1.556      1.009     0.736    0.561
``scan_en``   ``ring_clk`` 2.614      1.577     0.990      -1.074    -0.603   -0.372
``test_mode`` ``core_clk`` 4.132      2.411     1.476      -0.029    0.039    0.075
``test_mode`` ``ring_clk`` 2.314      1.415     0.898      -1.077    -0.645   -0.409
============= ============ ========== ========= ========== ========= ======== =========

In the derivative's shift mode, ``scan_en`` and ``test_mode`` must therefore
change at least 1.1 ns after a ``core_clk`` edge at the block's pin and settle
at least 5.1 ns before the next edge of either clock.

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
ECO level of release 1.6.1, as for the release 1.2 layout, and the scan-shift
simulation of its final netlist shifted every chain at exactly these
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
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` slow   -0.711     1.622     22.170            0.609
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` typ    -0.579     1.087     22.833            0.349
``scan_in[0]`` to ``scan_in[6]``    ``core_clk`` fast   -0.492     0.793     23.189            0.200
``scan_in[7]``                      ``ring_clk`` slow   0.908      -0.594    22.378            0.998
``scan_in[7]``                      ``ring_clk`` typ    0.507      -0.302    22.946            0.539
``scan_in[7]``                      ``ring_clk`` fast   0.269      -0.147    23.275            0.293
=================================== ============ ====== ========== ========= ================= ================

=================================== ============ ====== ==================== ================= ================
Outputs                             Clock        Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
=================================== ============ ====== ==================== ================= ================
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` slow   3.179 to 4.810       21.211            0.848
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` typ    2.027 to 3.023       22.203            0.491
``scan_out[0]`` to ``scan_out[6]``  ``core_clk`` fast   1.389 to 2.015       22.768            0.296
``scan_out[7]``                     ``ring_clk`` slow   1.655 to 1.761       22.433            1.151
``scan_out[7]``                     ``ring_clk`` typ    1.001 to 1.077       22.950            0.664
``scan_out[7]``                     ``ring_clk`` fast   0.651 to 0.687       23.249            0.405
=================================== ============ ====== ==================== ================= ================

``scan_en`` and ``test_mode`` have no arc in either model. For them the
router's timer, in each shift session, freed one pin at a time with the other
held high and found the setup and hold that the pin needs against the rising
edge of each clock pin, without derates or clock uncertainty, as the models
are written. ``scan_en`` reaches the scan enable of every chain flop, and
``test_mode`` the reset bypass, whose output drives the flops' reset pins and
the enables of the clock gates, which open during reset.

============= ============ ========== ========== ========== ========= ========= =========
Pin           Clock        Setup slow Setup typ  Setup fast Hold slow Hold typ  Hold fast
                           (ns)       (ns)       (ns)       (ns)      (ns)      (ns)
============= ============ ========== ========== ========== ========= ========= =========
``scan_en``   ``core_clk`` 4.915      2.619      1.441      1.199     0.837     0.634
``scan_en``   ``ring_clk`` 1.091      0.675      0.434      -0.269    -0.161    -0.093
``test_mode`` ``core_clk`` 3.735      2.165      1.281      0.682     0.483     0.377
``test_mode`` ``ring_clk`` 1.295      0.799      0.517      -0.942    -0.573    -0.374
============= ============ ========== ========== ========== ========= ========= =========

Both pins must therefore change at least 1.2 ns after a ``core_clk`` edge at
the block's pin and settle at least 5.0 ns before the next edge of either
clock, which leaves most of the 40 ns shift period to the chip's own paths.

The figures come from ``make handoff handoff-check`` on the final database of
the ECO level of release 1.6.1 (commit ``dd4aec0``).
``scripts/interface_timing.py --mode shift`` wrote the tables, and every
margin agreed within 2 ps with the slack of the router's timer on the shift
models under the shift budgets.

Power
-----

In the ECO level of release 1.6.1 (commit ``dd4aec0``) the block draws
30.2 mW on the top testbench's workload run (sign-off's power check at the
typical corner on extracted parasitics) and 7.81 mW while it waits for PCM,
with both clocks running, one stereo sample every 2,396 core cycles and no
host or ring traffic (``make idle-power``, read by OpenROAD; 6.50 mW by the
router). The release 1.2 layout drew 30.6 and 8.29 mW, release 1.1 drew 28.5
and 6.34 mW, and release 1.0 drew 61.3 and 40.20 mW. The rise of the 1.2
layout over release 1.1 is mainly clock power, taken by the 76 spare flops, which are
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

With these points the sign-off run of the ECO level of release 1.6.1 found a
worst static drop of 0.058% (0.70 mV) at the workload's power, against 0.065%
(0.78 mV) in release 1.2, 0.066% (0.79 mV) in release 1.1 and 0.19% (2.2 mV)
in release 1.0. Where the chip's straps have another pitch or offset, or the block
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
(``build/acx_fast/final``, DEF md5 ``7aed16a8``, release 1.6.1), and ``make
handoff-check-fast`` wrote the tables below, with every margin within 2 ps of
the slack that the router's timer finds for the same models under the budgets.
The PCM input keeps the least setup margin, 0.515 ns at the slow corner.

================== ======== =========== ====== ========== ========= ================= ================
Interface          Clock    Budget (ns) Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ========== ========= ================= ================
Host port          core_clk 3.5         slow   0.716      1.169     1.034             0.963
PCM stream in      core_clk 4.7         slow   0.035      1.561     0.515             0.571
Stream out         core_clk 4.7         slow   -0.167     1.501     0.717             0.631
Register ring      ring_clk 16          slow   2.321      -0.223    20.969            0.623
Memory BIST        core_clk 3.5         slow   0.932      1.664     0.818             0.468
Scan chains 0 to 6 core_clk 3.0768      slow   -0.683     1.412     2.856             0.720
Scan chain 7       ring_clk 16          slow   0.873      -0.568    22.417            0.968
Core reset         core_clk none        slow   -0.724
Ring reset         ring_clk none        slow   0.152
Host port          core_clk 3.5         fast   0.187      0.620     2.749             0.326
PCM stream in      core_clk 4.7         fast   -0.074     0.755     1.810             0.191
Stream out         core_clk 4.7         fast   -0.149     0.702     1.885             0.244
Register ring      ring_clk 16          fast   0.884      -0.056    22.661            0.201
Memory BIST        core_clk 3.5         fast   0.221      0.807     2.715             0.139
Scan chains 0 to 6 core_clk 3.0768      fast   -0.433     0.731     3.792             0.215
Scan chain 7       ring_clk 16          fast   0.258      -0.139    23.287            0.284
Core reset         core_clk none        fast   -0.380
Ring reset         ring_clk none        fast   0.035
================== ======== =========== ====== ========== ========= ================= ================

================== ======== =========== ====== ==================== ================= ================
Interface          Clock    Budget (ns) Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ==================== ================= ================
Host port          core_clk 3.9         slow   2.987 to 3.645       2.069             0.755
PCM stream in      core_clk 4.7         slow   3.117 to 3.146       1.768             0.885
Stream out         core_clk 4.7         slow   3.068 to 3.281       1.633             0.836
Register ring      ring_clk 16          slow   0.981 to 1.100       23.090            0.481
Memory BIST        core_clk 3.9         slow   3.240 to 4.041       1.673             1.008
Scan chains 0 to 6 core_clk 3.0768      slow   2.957 to 3.754       2.784             0.725
Scan chain 7       ring_clk 16          slow   1.764 to 1.888       22.302            1.264
Host port          core_clk 3.9         fast   1.347 to 1.520       3.008             0.301
PCM stream in      core_clk 4.7         fast   1.372 to 1.382       2.346             0.326
Stream out         core_clk 4.7         fast   1.355 to 1.424       2.304             0.309
Register ring      ring_clk 16          fast   0.429 to 0.471       23.464            0.184
Memory BIST        core_clk 3.9         fast   1.430 to 1.671       2.857             0.384
Scan chains 0 to 6 core_clk 3.0768      fast   1.305 to 1.587       3.764             0.259
Scan chain 7       ring_clk 16          fast   0.690 to 0.733       23.202            0.445
================== ======== =========== ====== ==================== ================= ================

======== =========== ====== ============= ========= =========== ===================== =================
Clock    Modes       Corner Earliest (ns) Mean (ns) Latest (ns) Budget reference (ns) Timing model (ns)
======== =========== ====== ============= ========= =========== ===================== =================
core_clk func, shift slow   1.930         2.182     2.430       2.182                 1.923 to 2.317
core_clk func, shift typ    1.245         1.421     1.578       1.421                 1.270 to 1.540
core_clk func, shift fast   0.862         0.996     1.105       0.996                 0.883 to 1.078
ring_clk func, shift slow   0.422         0.450     0.476       0.450                 0.408 to 0.431
ring_clk func, shift typ    0.266         0.285     0.303       0.286                 0.276 to 0.298
ring_clk func, shift fast   0.180         0.195     0.208       0.195                 0.198 to 0.214
======== =========== ====== ============= ========= =========== ===================== =================

The grade's shift models, at the same 40 ns as the released block's:

================== ======== =========== ====== ========== ========= ================= ================
Interface          Clock    Budget (ns) Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ========== ========= ================= ================
Host port          core_clk 16          slow   0.716      1.169     20.842            0.963
PCM stream in      core_clk 16          slow   0.035      1.561     21.523            0.571
Stream out         core_clk 16          slow   -0.167     1.501     21.725            0.631
Register ring      ring_clk 16          slow   2.321      -0.223    20.969            0.623
Memory BIST        core_clk 16          slow   0.932      1.664     20.626            0.468
Scan chains 0 to 6 core_clk 16          slow   -0.683     1.412     22.241            0.720
Scan chain 7       ring_clk 16          slow   0.873      -0.568    22.417            0.968
Core reset         core_clk none        slow   4.509
Ring reset         ring_clk none        slow   0.866
Host port          core_clk 16          typ    0.373      0.829     21.946            0.542
PCM stream in      core_clk 16          typ    -0.026     1.038     22.345            0.333
Stream out         core_clk 16          typ    -0.144     0.986     22.463            0.385
Register ring      ring_clk 16          typ    1.412      -0.121    22.042            0.357
Memory BIST        core_clk 16          typ    0.466      1.117     21.853            0.254
Scan chains 0 to 6 core_clk 16          typ    -0.518     0.980     22.837            0.391
Scan chain 7       ring_clk 16          typ    0.486      -0.287    22.968            0.523
Core reset         core_clk none        typ    2.598
Ring reset         ring_clk none        typ    0.511
Host port          core_clk 16          fast   0.187      0.620     22.557            0.326
PCM stream in      core_clk 16          fast   -0.074     0.755     22.818            0.191
Stream out         core_clk 16          fast   -0.149     0.702     22.893            0.244
Register ring      ring_clk 16          fast   0.884      -0.056    22.661            0.201
Memory BIST        core_clk 16          fast   0.221      0.807     22.523            0.139
Scan chains 0 to 6 core_clk 16          fast   -0.433     0.731     23.177            0.215
Scan chain 7       ring_clk 16          fast   0.258      -0.139    23.287            0.284
Core reset         core_clk none        fast   1.575
Ring reset         ring_clk none        fast   0.316
================== ======== =========== ====== ========== ========= ================= ================

================== ======== =========== ====== ==================== ================= ================
Interface          Clock    Budget (ns) Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ==================== ================= ================
Host port          core_clk 16          slow   2.987 to 3.645       22.277            0.755
PCM stream in      core_clk 16          slow   3.117 to 3.146       22.776            0.885
Stream out         core_clk 16          slow   3.068 to 3.281       22.641            0.836
Register ring      ring_clk 16          slow   0.982 to 1.100       23.090            0.482
Memory BIST        core_clk 16          slow   3.240 to 4.041       21.881            1.008
Scan chains 0 to 6 core_clk 16          slow   2.957 to 3.754       22.168            0.725
Scan chain 7       ring_clk 16          slow   1.764 to 1.888       22.302            1.264
Host port          core_clk 16          typ    1.940 to 2.279       22.882            0.469
PCM stream in      core_clk 16          typ    1.998 to 2.012       23.149            0.527
Stream out         core_clk 16          typ    1.981 to 2.078       23.083            0.510
Register ring      ring_clk 16          typ    0.629 to 0.700       23.326            0.293
Memory BIST        core_clk 16          typ    2.077 to 2.525       22.636            0.606
Scan chains 0 to 6 core_clk 16          typ    1.894 to 2.371       22.790            0.423
Scan chain 7       ring_clk 16          typ    1.064 to 1.151       22.875            0.728
Host port          core_clk 16          fast   1.347 to 1.521       23.215            0.301
PCM stream in      core_clk 16          fast   1.372 to 1.382       23.354            0.326
Stream out         core_clk 16          fast   1.355 to 1.424       23.312            0.309
Register ring      ring_clk 16          fast   0.429 to 0.471       23.464            0.184
Memory BIST        core_clk 16          fast   1.430 to 1.671       23.065            0.384
Scan chains 0 to 6 core_clk 16          fast   1.305 to 1.587       23.149            0.259
Scan chain 7       ring_clk 16          fast   0.690 to 0.733       23.202            0.445
================== ======== =========== ====== ==================== ================= ================

========= ======== ====== ========== =========
Pin       Clock    Corner Setup (ns) Hold (ns)
========= ======== ====== ========== =========
scan_en   core_clk slow   3.865      1.443
scan_en   ring_clk slow   1.812      -0.355
scan_en   core_clk typ    2.196      0.945
scan_en   ring_clk typ    1.140      -0.216
scan_en   core_clk fast   1.300      0.668
scan_en   ring_clk fast   0.736      -0.144
test_mode core_clk slow   3.783      0.102
test_mode ring_clk slow   1.181      -0.887
test_mode core_clk typ    2.149      0.145
test_mode ring_clk typ    0.714      -0.530
test_mode core_clk fast   1.267      0.162
test_mode ring_clk fast   0.451      -0.335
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
The derivative's sign-off in release 1.6.1 gives 0.110% of static drop on
``VDD`` and 0.072% on ``VSS`` at the feed points below, and
``runs/release-1.6.1.rst`` holds its figures.

Outline and pins
~~~~~~~~~~~~~~~~

The 438 signal pins lie on the same edges, on the same layers, with the same
size, order and pitch as the released block's, and the east edge again has
none. Each edge's pins have moved together by whole track pitches to suit the
new floorplan:

====== ===== ====== ============================== ======================================
Edge   Pins  Layer  Pin centres (um)               Placed
====== ===== ====== ============================== ======================================
West   116   Metal3 y = 565.74 to 694.26           centred on the central band of
                                                   release 1.4 (506.78 to 753.56 um),
                                                   31.92 um north of the released pins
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

In release 1.6.1 the abstract differs from the table in one supply shape, and
the check fails on it. The ``VSS`` strap piece on TopMetal1 west of codebook
bank 1 (x = 22.44 to 26.44 um) starts at y = 358.47 um instead of 366.03 um.
The mended netlist's lanes 0 and 1 need a gap of 200.87 um, which the
floorplan rounds up to 202.52 um, one row less than release 1.4's 206.30 um,
so bank 1 and the central band (now 503.00 to 753.56 um) start one row lower.
The outline, the signal pins and their order are those of the table.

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
uncertainties and budgets. Its sign-off in release 1.6.1 gives 0.075% of
static drop at the feed points below.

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
Workload power              31.6 mW (30.2 mW on ``acx_eco1``)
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
(``build/acx_lanes5/final``, DEF md5 ``47ba21bd``, release 1.6.1), and ``make
handoff-check-lanes5`` wrote the tables below, with every margin within 2 ps
of the slack that the router's timer finds for the same models under the
budgets.

================== ======== =========== ====== ========== ========= ================= ================
Interface          Clock    Budget (ns) Corner Setup (ns) Hold (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ========== ========= ================= ================
Host port          core_clk 3.5         slow   1.293      1.501     1.640             0.451
PCM stream in      core_clk 4.7         slow   0.916      1.558     0.817             0.394
Stream out         core_clk 4.7         slow   0.314      1.360     1.419             0.592
Register ring      ring_clk 16          slow   2.446      -0.073    20.646            0.671
Memory BIST        core_clk 3.5         slow   -0.025     1.597     2.958             0.355
Scan chains 0 to 6 core_clk 3.478       slow   -0.191     1.356     3.146             0.596
Scan chain 7       ring_clk 16          slow   0.490      -0.189    22.602            0.787
Core reset         core_clk none        slow   0.606
Ring reset         ring_clk none        slow   -0.046
Host port          core_clk 3.5         fast   0.366      0.753     3.655             0.111
PCM stream in      core_clk 4.7         fast   0.210      0.744     2.611             0.120
Stream out         core_clk 4.7         fast   -0.001     0.667     2.822             0.197
Register ring      ring_clk 16          fast   0.873      0.020     22.578            0.219
Memory BIST        core_clk 3.5         fast   -0.133     0.760     4.154             0.104
Scan chains 0 to 6 core_clk 3.478       fast   -0.272     0.703     4.315             0.161
Scan chain 7       ring_clk 16          fast   0.106      0.013     23.345            0.226
Core reset         core_clk none        fast   0.155
Ring reset         ring_clk none        fast   -0.050
================== ======== =========== ====== ========== ========= ================= ================

================== ======== =========== ====== ==================== ================= ================
Interface          Clock    Budget (ns) Corner Clock to output (ns) Setup margin (ns) Hold margin (ns)
================== ======== =========== ====== ==================== ================= ================
Host port          core_clk 3.9         slow   2.846 to 3.400       3.137             0.794
PCM stream in      core_clk 4.7         slow   3.041 to 3.128       2.609             0.989
Stream out         core_clk 4.7         slow   2.514 to 2.679       3.058             0.462
Register ring      ring_clk 16          slow   1.374 to 1.590       22.798            0.676
Memory BIST        core_clk 3.9         slow   2.624 to 3.079       3.458             0.572
Scan chains 0 to 6 core_clk 3.478       slow   2.689 to 4.046       2.913             0.637
Scan chain 7       ring_clk 16          slow   1.366 to 1.403       22.985            0.668
Host port          core_clk 3.9         fast   1.242 to 1.429       4.020             0.278
PCM stream in      core_clk 4.7         fast   1.299 to 1.330       3.319             0.335
Stream out         core_clk 4.7         fast   1.124 to 1.187       3.462             0.160
Register ring      ring_clk 16          fast   0.584 to 0.652       23.377            0.245
Memory BIST        core_clk 3.9         fast   1.164 to 1.316       4.133             0.200
Scan chains 0 to 6 core_clk 3.478       fast   1.188 to 1.670       4.201             0.224
Scan chain 7       ring_clk 16          fast   0.583 to 0.595       23.434            0.244
================== ======== =========== ====== ==================== ================= ================

======== =========== ====== ============= ========= =========== ===================== =================
Clock    Modes       Corner Earliest (ns) Mean (ns) Latest (ns) Budget reference (ns) Timing model (ns)
======== =========== ====== ============= ========= =========== ===================== =================
core_clk func, shift slow   1.808         2.002     2.205       2.002                 1.825 to 2.104
core_clk func, shift typ    1.172         1.303     1.444       1.304                 1.222 to 1.393
core_clk func, shift fast   0.818         0.914     1.017       0.914                 0.851 to 0.987
ring_clk func, shift slow   0.612         0.648     0.697       0.648                 0.647 to 0.683
ring_clk func, shift typ    0.391         0.416     0.443       0.416                 0.428 to 0.460
ring_clk func, shift fast   0.270         0.289     0.307       0.289                 0.304 to 0.323
======== =========== ====== ============= ========= =========== ===================== =================

Every margin is positive at both corners. The least are 0.817 ns of setup at
the PCM stream inputs at the slow corner and 0.104 ns of hold at the BIST
inputs at the fast corner. The latest output is a scan chain's at 4.046 ns at
the slow corner.
