Clock tree, routing and final layout
====================================

The layout stages after placement build the clock trees (``flow/cts.tcl``),
route the block (``flow/route.tcl``), repair the last timing misses on the
routed database (``flow/eco.tcl``) and write the final database, netlists,
parasitics and GDS (``flow/finish.tcl``). Each script reads the database of
the stage before it and the flow constraints, and writes ``acx.odb``,
``acx.def`` and ``acx.v``. Timing is read at the slow, typical and fast
corners in one session.

Clock structure
---------------

``core_clk`` enters at the south-east corner, while the codebook banks and
their lanes sit at the far west. A tree grown by the tree builder from the
pin alone would reach the north-west sinks late, so the upper levels are a
trunk of ``sg13g2_buf_16`` cells that the script places from the core's
outline:

========================== =========================== ======================
Cell                       Place                       Drives
========================== =========================== ======================
``clk_trunk_root``         at the ``core_clk`` pin     ``clk_trunk_spine``
``clk_trunk_centre``       centre of the core          ``clk_trunk_cross``
``clk_trunk_tap_QUADRANT`` centre of its quadrant      ``clk_tap_QUADRANT``
                           (``sw``, ``se``, ``nw``,
                           ``ne``)
========================== =========================== ======================

A point that falls on a macro is moved to the nearest side of that macro,
5 um clear of it, and detailed placement then legalizes the cell. The four
arms from the centre buffer have equal length, a quarter of the core's width
plus a quarter of its height. On the 2,092 by 1,395 um core that is about
870 um for each arm, and about 1,700 um for the spine from the pin to the
centre.

Every register and macro clock pin (``A_CLK``, ``A_BIST_CLK``) on
``core_clk`` is moved to the tap of its quadrant. Each clock gate
(``sg13g2_slgcp_1``) is first moved to the centre of the registers that it
drives and then joins the tap of that place, so the gated branch stays short.
The tree builder then runs twice with the nets given explicitly. The first
run builds the trees below the clock gates, and the second builds the trees
below the four taps and ``ring_clk``. Because the gated trees exist by then,
the second run sees their delay at each gate's clock pin and balances the rest
of its tap against it. The tree builder keeps its cells out of the lane
fences, so every leaf buffer is then moved to the centre of its registers and
joins the fence there before legalization. The trunk cells are kept under
``dont_touch``, so no later repair resizes or removes them.

Liberty gives every cell a fanout limit of 8, which binds clock nets too, so
leaf clusters hold at most 8 sinks. Each tap's tree is built with a skew
limit of 0.2 ns. Clock nets above the leaves, the trunk included, are routed
on Metal4 and Metal5, whose resistance is about a quarter of Metal2's.

The tap that holds the clock gates ends about one gate and its tree later
than the others. After the trees are built, ``sg13g2_buf_8`` delay cells are
added ahead of each earlier tap buffer until the mean arrival of its sinks at
the slow corner lies within 0.05 ns of the latest tap's mean. The tree
builder also drives the macro clock pins from a level above the registers'
leaves, so each macro clock pin gets the same delay cells until it lies within
0.05 ns of the mean arrival of all sinks. A clock port
that still drives a register directly after the tree builder (a clock of ten
registers or fewer can be left without a tree) gets one ``sg13g2_buf_8``.

After the tree the flow constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival at the registers. Slew and capacitance are then repaired, and
setup and hold after them. Hold keeps 0.03 ns in hand at the registers. The
SRAM data and address inputs need 0.1 ns more, so the macro clock pins
(``A_CLK``, ``A_BIST_CLK``) get 0.1 ns more hold uncertainty while the
repairs of this and the later stages run. The constraints themselves leave
it out. Legalization can move hold cells out of a crowded lane gap and leave
a long wire behind a weak cell, so slew is repaired once more at the end,
followed by a last setup repair. Before every legalization in this and the
later stages, the new cells that stand inside a lane gap join its fence.

Clock measurements
~~~~~~~~~~~~~~~~~~

The clock tree check (``scripts/check_clock_tree.tcl``) reads the final DEF
and its extracted parasitics, and the constraints of one mode. For every
register clock pin and every macro ``A_CLK`` and ``A_BIST_CLK`` pin on
``core_clk`` it reads the late arrival of the rising edge at each corner.
Insertion is the latest of these arrivals, and skew is the difference
between the latest and the earliest. The check fails where a pin has no
arrival, where insertion exceeds 2.7 ns or where skew exceeds 0.6 ns. Where
the constraints set ``set_max_transition -clock_path``, it also reads the
slew at every pin of the clock network at every corner and fails on each pin
over the limit. The limits are taken from ``CLOCK_CHECK_MAX_INSERTION`` and
``CLOCK_CHECK_MAX_SKEW`` when these are set.

Measured tree
~~~~~~~~~~~~~

The synthesized netlist of 44,139 cells was taken through the tree on the
current floorplan, with parasitics estimated from the placement. Both modes
give the same figures, since ``scan_en`` only opens the clock gates.

========= ================ ========== ==========================================
Corner    Insertion (ns)   Skew (ns)  Latest and earliest pins
========= ================ ========== ==========================================
slow      2.209            0.590      codebook bank 3 ``A_CLK``, search address
                                      registers (``u_vq.u_agu``)
typical   1.522            0.435      as at slow
fast      1.130            0.346      as at slow
========= ================ ========== ==========================================

Both are within the limits, the slow-corner skew by only 0.01 ns. Figures
from extracted parasitics of the routed block are not yet available, because
global routing of this floorplan overflows at the central band (see below).

Routing
-------

Signals are routed on Metal2 to Metal5, with Metal1 used only to reach the
cell pins. The routing tracks are made in the floorplan on the cells' pin
grid, at a pitch of 0.48 um in x and 0.42 um in y on Metal1 to Metal5.
Global routing reduces the capacity of each layer as follows:

========= =========== ==================================================
Layer     Reduction   Reason
========= =========== ==================================================
Metal2    0.65        pin access from Metal1 crowds it, and a crowded
                      Metal2 slows detailed routing most
Metal3    0.5         first free horizontal layer above the pins
Metal4    0.15
Metal5    0.15        shared with the macro grid's straps
========= =========== ==================================================

Detailed routing takes over half the time of the stage, and these values
leave it about half the work of a flat reduction. The stage stops if global
routing overflows, before detailed routing starts, and leaves the congestion
report in ``congestion.rpt``. On the current floorplan it does: about 1,300
nets must leave the central band (x 0 to 821 um, y 482 to 706 um), to the
lanes round the bank ends and to the centre, where the router counts 862
tracks at these reductions and 1,047 with reductions of 0.3 on Metal2 and
Metal3 and 0.1 above. The band must grow or hold fewer of those nets.

On the global routes, slew and capacitance are repaired, then setup and hold
with 0.05 ns of hold in hand, since extracted wires read up to that much
faster at the fast corner. Antennas are repaired next, with
``sg13g2_antennanp`` diodes at a ratio margin of 30%. The gaps in the rows are then filled with ``sg13g2_fill_8``
down to ``sg13g2_fill_1``. Decap cells are left out, because next to some
cells they break the Metal1 spacing rule M1.b. Fill is placed before
detailed routing, so the router sees it. The router's own check then counts
the remaining violations into ``drc_check.rpt``.

ECO stage
---------

The ECO stage extracts the routed database and reads setup and hold at every
corner. When all are met it writes the database unchanged and says so. When
not, it removes the fill, opens an incremental global route, repairs setup
and hold as on the global routes and legalizes the new and resized cells
with all other cells locked. Every net whose pins changed or moved loses its
wires and is routed again. Fill and supply connections are then restored,
the router's check is run and the result is extracted again.

Final layout
------------

The final stage writes the database and the DEF first, because extraction
drops the router's patches from the database. It then writes two netlists:
``acx.v`` without fill and antenna cells, for equivalence and simulation,
and ``acx_physical.v`` with every cell and its supply pins.

The GDS is merged by ``scripts/merge_gds.py`` in KLayout. The DEF is read
with the kit's layer map and with every LEF named by its full path, since
LEF paths in a technology file count from the DEF's folder and a DEF read
from elsewhere then loses its vias with only a warning. Each cell's layout
is taken from the kit's GDS, the standard cells from the platform's library
and each SRAM from the memory release. Pins are written on datatype 2 and
their labels on datatype 25, which are the layers that the kit's DRC deck
reads. The script fails on a cell without layout (the empty bit-cell
placeholders inside the SRAM layouts aside), on a layout without routing
vias and on any cell of ``RM_IHPSG13_1P_1024x32_c2_bm_bist``.

The kit gives one extraction model, so the parasitics in ``acx.spef`` serve
every corner. Sign-off extracts again with its own corners.

Scan and reset simulations
--------------------------

``scripts/scan_shift_sim.py`` simulates the final netlist in shift mode
(``scan_en`` and ``test_mode`` high, both resets released). The cell models
are written from the typical Liberty, whose registers update on the clock
edge, because the kit's Verilog models can pass a bit through two registers
on one edge behind a clock tree. The clock gate models are added by hand,
since Liberty gives them no function. Both clocks run at 40 ns, and a
pseudo-random pattern is shifted into every chain. The chains are read from
the placement's ``chains.txt``. A chain passes when 64 bits leave its
``scan_out`` exactly its stated length of clock cycles after they entered
``scan_in``. A chain that is broken, or longer or shorter than stated,
fails.

``scripts/x_after_reset.sv`` runs the RTL in four states with the SRAM
models. From power-up the resets are unknown while requests, PCM, ring bytes
and ``bist_en`` are driven, and no assertion of the RTL may fire. The
assertions are checked only from the first release of the core reset,
because the flops are unknown before it. Both resets are then asserted
together, then the core reset alone and the ring reset alone, each for the
least time that the interface allows (139.1 ns and 160 ns). After each reset
the check writes every operand before its first use, and then runs every
function code, one PCM block, a packet and a lone word on the output stream,
seven ring accesses, and a BIST entry that writes every macro row and reads
one back. From the first assertion to the end, the control outputs
(``host_req_ready``, ``host_rsp_valid``, ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``bist_ready`` and
``scan_out`` at both ``core_clk`` edges, and ``ring_out_valid`` at both
``ring_clk`` edges) must never be unknown. Every request must return a known
result within 2,000 cycles, and a search within the search time plus 16
cycles. The run also fails when its counts of PCM samples, output packets,
ring frames, BIST entries or searches differ from those it sent.

Two bad inputs must fail the run. With ``+no_reset`` the resets are never
asserted. With ``+unwritten_target`` the search target register is never
written, and its unknown bits stop the search in four states. The same check
then runs three times with the block in two states from random starts and
``+unwritten_target``, without the RTL's assertions, which a random start can
enable before the first reset. Each search of the unwritten register must
complete within the search time and return the nearest codeword to the
register's contents, which the check reads back after the search.
