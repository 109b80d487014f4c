Clock tree, routing and final layout
====================================

The layout stages after placement build the clock trees (``flow/cts.tcl``),
route the block (``flow/route.tcl``), repair the last timing misses on the
routed database (``flow/eco.tcl``) and write the final database, netlists,
parasitics and GDS (``flow/finish.tcl``). Each script reads the database of
the stage before it and the flow constraints, and writes ``acx.odb``,
``acx.def`` and ``acx.v``. Timing is read at the slow, typical and fast
corners in one session.

Parasitic corners
-----------------

Sign-off extracts the routed wires once and times each corner with the
capacitance scaled by a factor of its own and the resistance unchanged. The
flow takes the same factors for its wire estimates and its extraction:

====== ================== ===========
Corner Capacitance factor Timed for
====== ================== ===========
slow   1.12               setup
typ    1.0
fast   0.88               hold
====== ================== ===========

The platform's estimates are read once for each corner with the corner's
factor on every capacitance, so placement and global-route estimates are
slowest at the slow corner. They also write their own via resistances into
the database, where extraction would find them, so the cut resistances of the
technology LEF are restored before every extraction, as sign-off does. The
wires are then extracted once into the typical corner's file (``NAME.spef``),
and the slow and fast corners read copies (``NAME_slow.spef``,
``NAME_fast.spef``) whose capacitance unit carries the factor. Extraction
uses the router's default engine, which on the first gated layout read
+0.493 ns of setup slack at the slow corner on the path where sign-off read
+0.512 ns.

Clock structure
---------------

``core_clk`` enters at the south-east corner and reaches every unit, the nine
macros and the 78 clock gates (``sg13g2_slgcp_1`` behind ``acx_clock_gate``),
while the codebook banks and their lanes sit at the far west. The upper levels
are a trunk of ``sg13g2_buf_16`` cells that the script places itself:

========================== ===================================== ===========================
Cell                       Place                                 Drives
========================== ===================================== ===========================
``clk_trunk_root``         at the ``core_clk`` pin               the spine
``clk_trunk_repeater_N``   evenly along the line from the pin    the next piece of the spine
                           to the centre of the core
``clk_trunk_arm_QUADRANT`` centre of the core                    its own arm
                                                                 (``clk_arm_QUADRANT``)
``clk_trunk_tap_QUADRANT`` centre of the clock pins of its       ``clk_tap_QUADRANT``
                           quadrant (``sw``, ``se``, ``nw``,
                           ``ne``)
========================== ===================================== ===========================

The spine is cut into pieces of at most 1,000 um (``trunk_segment``), because
a single buffer left 0.36 ns of slew at its far end. It runs about 1,700 um
from the pin to the centre, so one repeater stands halfway. Each arm is a net
of two pins, which the router takes straight to its tap. When the four arms
shared one net, the router built them as a single Steiner tree and led the
south-west arm round the west end of the codebook column, where it arrived
0.9 ns after the centre against the 0.2 ns of the placement estimate.

The quadrants are divided at the centre of the core. Each tap stands at the
mean position of the register, macro and clock gate clock pins of its
quadrant, so the arms differ in length. A point that falls on a macro is moved
to the nearest side of that macro, 5 um clear of it, and detailed placement
then legalizes the cell.

Every register and macro clock pin (``A_CLK``, ``A_BIST_CLK``) on
``core_clk`` joins the tap of its quadrant, the 76 spare flops included,
whose clock pins the spares step put on ``core_clk`` before placement. Each clock gate is first moved to
the centre of the registers that it drives and then joins the tap of the
quadrant where it stands. The tree builder runs twice with the nets given
explicitly. The first run builds one tree below each gate, and an
``sg13g2_buf_4`` is then inserted beside every gate to drive the root of its
tree. Repair sized these roots up to ``sg13g2_buf_16``, and a gate that drove
one directly had up to 0.18 ns of slew at its output at the slow corner. The
second run builds the trees below the four taps and ``ring_clk``. Because the
gated trees exist by then, the builder sees their delay at each gate's clock
pin and balances the rest of the tap against it.

========================= ============ ===================================================
Tree setting              Value        Reason
========================= ============ ===================================================
sinks of a leaf cluster   at most 8    Liberty's fanout limit of 8 binds clock nets too
span of a leaf cluster    100 um       ``cluster_span``
distance between buffers  250 um       longer upper nets left 0.16 ns of slew at the
                                       typical corner, and the limit costs about 0.2 ns
                                       of insertion (``tree_buffer_distance``)
skew of each tree         0.2 ns       set in ``tools/hooks/cts.tcl``, since the limit is
                                       an option that OpenROAD's tree builder lacks
tree buffers              size 4 to 16 ``sg13g2_buf_2`` was used above the leaves on nets of
                                       up to 450 um, one of which reached 0.24 ns at the
                                       slow corner, and its stages added insertion
transition aim of trees   0.11 ns      the builder aims its leaves at about three quarters
                                       of the clock-path limit, and under the constraints'
                                       0.2 ns the leaves came out weak enough to add three
                                       levels and about 0.2 ns of slow insertion
                                       (``tree_build_transition``)
clock routing layers      Metal4,      nets above the leaves, the trunk included, on the
                          Metal5       layers with a quarter of Metal2's resistance
========================= ============ ===================================================

The lane, band and shared-logic fences are lifted at the start of the step,
and the cells keep their places. The builder keeps its cells out of every
fence, and with the fences in place the clock cells of those regions landed
beyond the bank ends with long wires and 0.66 ns of skew at the slow corner.
Each leaf buffer of registers is moved to the centre of its registers before
legalization.

The upper nets of the trees are routed round the macros and the crowded lane
gaps, which placement estimates do not see. The step therefore routes the
design globally, with the capacities of the route stage, and pads the tree on
the global-route estimates. On the release 1.0 layout these came within 0.1 ns
of the extracted arrivals, where placement estimates were up to 0.6 ns early.
Padding cells are ``sg13g2_buf_8``, about 0.1 ns each at the slow corner, and
each round of padding is routed incrementally:

* A tap whose registers' middle arrival at the slow corner (halfway between
  the earliest and the latest) lies 0.05 ns or more before that of the latest
  tap gets one more delay buffer ahead of its tap buffer in each round, for at
  most eight rounds.
* The builder drives the macro clock pins from a level above the registers'
  leaves. Each macro clock pin that arrives 0.05 ns or more before the middle
  arrival of all registers at the slow corner gets one more delay buffer
  beside it in each round, for at most six rounds.

A level can pair macros with their read registers (``macro_read_registers``,
a pattern of macro instances and one of registers beside each). A paired
macro clock pin is then padded only up to half a buffer and
``macro_read_margin`` before the earliest arrival of its read registers,
where that lies before the middle arrival, and the step stops if a paired
macro has no read registers. The 130 MHz grade pairs the frame-buffer macros
(``u_fbuf.g_bank*.u_sram.u_macro``) with ``u_guard.rdata*`` at a margin of
0.03 ns, because the frame-buffer read takes most of its 7.692 ns cycle. The
released levels leave the setting unset.

The constraints are read again after the padding, so the repairs and end
checks run under the 0.2 ns clock-path limit. The trunk, the gate buffers and
the padding are kept under ``dont_touch``, so
no later repair resizes or removes them. A clock port that still drives a
register directly after the builder gets one ``sg13g2_buf_8``, since the
builder can leave a clock of ten registers or fewer without a tree.

After the tree the flow constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival at the registers. Slew and capacitance are then repaired, and
setup and hold after them, on placement estimates. Hold keeps 0.03 ns in hand
at the registers. The SRAM data and address inputs need 0.1 ns more, so the
macro clock pins get 0.1 ns more hold uncertainty while the repairs of this
and the later stages run. The constraints themselves leave it out. Slew is
repaired once more, followed by a last setup repair, because legalization can
move hold cells away from a crowded lane gap and leave a long wire behind a
weak cell. Every cell that alone drives a macro input pin from more than
100 um away is then moved beside that pin, and hold is repaired once more.
Such a repair cell on a codebook pin was otherwise legalized out of the lane
gap, and a weak one broke the slew limit at the pin. The route stage moves
these drivers again after its own repair.

Clock measurements
~~~~~~~~~~~~~~~~~~

The clock tree check (``scripts/check_clock_tree.tcl``) reads a layout, the
constraints of one mode and the parasitics of every corner. It is given the
typical corner's SPEF, whose name gives the other corners' files, or
``placement`` for placement estimates. The check walks the tree of
``core_clk`` from the port through buffers, inverters and clock gates and
takes every register and macro clock pin at its ends, counting those behind
clock gates. Any register that the timer clocks by ``core_clk`` besides is
added to them, and the macro clock pins belong to the clock whose tree reaches
them. ``CLOCK_CHECK_CLOCK`` names the clock (``ring_clk`` the same way).
Insertion is the latest late arrival of the rising edge at these pins, and
skew is the difference between the latest and the earliest. Slew is read at
every pin of the trees of both clocks.

========= ==================================================================
Rule      Fails when
========= ==================================================================
tree      a register that the timer clocks by ``core_clk`` is not on the
          tree, or the walk reaches a cell that is not a register, macro,
          buffer, inverter or clock gate
arrival   a register or macro clock pin has no arrival at some corner
insertion insertion exceeds 2.7 ns at any corner
          (``CLOCK_CHECK_MAX_INSERTION``)
skew      skew exceeds 0.6 ns at any corner (``CLOCK_CHECK_MAX_SKEW``)
slew      a tree pin exceeds 0.15 ns at the typical corner
          (``clock_slew_max``, ``CLOCK_CHECK_MAX_SLEW``), or exceeds a
          ``set_max_transition -clock_path`` of the constraints at any corner
========= ==================================================================

The slew limits are the 150 ps that sign-off allows at the clock pins at the
typical corner, held at every pin of the trees, and the 0.2 ns of
``set_max_transition -clock_path`` that the constraints of both modes set on
``core_clk`` and ``ring_clk`` at every corner. The check prints the
insertion, skew and worst slew of every corner with the pin where each is
found. ``make clock-tree`` runs it on the final layout in both modes for both
clocks. On the release 1.1 layout it fails, with three tree pins over 0.2 ns
at the slow corner (0.239 ns at the input of a tree buffer below the
north-east tap). ``make check-tests`` shows it failing with a
skew limit of 0.01 ns and with constraints that set a clock-path slew limit
of 0.01 ns (``tests/cases/clock_slew_limit.sdc``).

Tree figures
~~~~~~~~~~~~

The figures below are the global-route estimates that the tree step of the
release 1.2 layout (commit ``565a3db``, equal to the release build of
``c747286``) prints over the 6,639 register and macro clock pins of
``core_clk``: 6,095 behind the 78 clock gates and 76 on spare flops.

========= ============== ==========
Corner    Insertion (ns) Skew (ns)
========= ============== ==========
slow      2.549          0.198
typical   1.658          0.134
fast      1.159          0.099
========= ============== ==========

The taps were placed and padded as follows, with the middle arrivals of their
registers at the slow corner:

==== ================ ===== ============= ==================
Tap  Centre (um)      Pins  Delay buffers Middle arrival (ns)
                                          before / after
==== ================ ===== ============= ==================
sw   648.0, 462.1     173   1             2.370 / 2.472
se   1,266.9, 467.9   256   3             2.135 / 2.440
nw   603.2, 1,079.1   145   0             2.450 / 2.450
ne   1,375.4, 976.9   48    1             2.314 / 2.417
==== ================ ===== ============= ==================

The pins of a tap are those it receives ahead of the tree builder, the clock
gates among them. The centres of the south-west and north-west taps fall on
codebook banks 1 and 3, so these tap buffers stand beside the banks. The 27
padding buffers, 5 ahead of taps and 22 ahead of macro clock pins, take
637 um2.

The clock tree check of the final layout reads the figures below on the
extracted wires, the same in both modes. It counts 6,639 clock pins on
``core_clk``, 18 of them on macros, and 11,185 pins on the trees of both
clocks. ``ring_clk`` reads 0.488, 0.308 and 0.210 ns of insertion with at
most 0.012 ns of skew.

========= ============== ========== ================ ============================ ==========================
Corner    Insertion (ns) Skew (ns)  Worst slew (ns)  Latest pin                   Earliest pin
========= ============== ========== ================ ============================ ==========================
slow      2.575          0.236      0.178            codebook bank 0 read         spare flop ``spare_21``
                                                     register
typical   1.684          0.177      0.140            search lane 0 register       spare flop ``spare_21``
fast      1.189          0.135      0.115            search lane 0 register       spare flop ``spare_21``
========= ============== ========== ================ ============================ ==========================

Against the estimates of the tree step, insertion is 0.026 to 0.030 ns
larger and skew 0.036 to 0.043 ns larger at every corner. The worst slew at
every corner lies at the input of a buffer below the south-west tap, whose
net runs from the central band round the east end of codebook bank 1, since
clock nets stay on Metal4 and Metal5. On the release 1.1 layout the same
check read 2.539 ns of insertion, 0.203 ns of skew and 0.239 ns of slew at
the slow corner.

Routing
-------

Signals are routed on Metal2 to Metal5, with Metal1 used only to reach the
cell pins. The routing tracks are made in the floorplan on the cells' pin
grid, at a pitch of 0.48 um in x and 0.42 um in y on Metal1 to Metal5.
Global routing reduces the capacity of each layer as follows, in the route
stage and in the global routes of the tree step:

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
report in ``congestion.rpt``. The central band of the west column, which is
open only to the east, overflowed on the first full layout. It now holds only
the host interface and the search address generator, whose nets run east
(Layout flow, section Keep-outs and fences).

The compact derivative reduces Metal2 by 0.4, Metal3 by 0.3 and Metal4 and
Metal5 by 0.1 each. Its middle between the codebook column and the
frame-buffer banks holds more than half of the standard cells, and its
global routes overflowed at the released reductions. Its placement is
routability-driven at the same reductions, so that placement spreads the
cells for the capacities that the route stage will find. The five-lane
derivative keeps the released reductions, and its placement is
routability-driven at them for the same reason.

On the global routes, slew and capacitance are repaired with 10% of every
capacitance limit in hand, because the extracted wires of the first gated
netlist loaded four nets up to 7% past their limit at the slow corner where
the global routes had met it. Setup and hold follow, with 0.05 ns of hold in
hand, since extracted wires read up to that much faster at the fast corner,
and 0.3 ns of setup in hand (``route_setup_margin``). Without the setup
margin the placement of release 1.2 routed to +0.29 ns of setup on extracted
wires, against +0.50 ns in release 1.1, on a path from a lane-3 result
register through the running best's comparator chain.
Antennas are repaired next, with ``sg13g2_antennanp`` diodes at a ratio
margin of 30%. The gaps in the rows are then filled with ``sg13g2_fill_8``
down to ``sg13g2_fill_1``. Decap cells are left out, because next to some
cells they break the Metal1 spacing rule M1.b. Fill is placed before
detailed routing, so the router sees it. The router's own check then counts
the remaining violations into ``drc_check.rpt``.

The stage ends by extracting its wires at every corner and reporting their
slack. It judges neither timing nor the capacitance, slew and fanout limits,
which the ECO stage reads and repairs on the extracted wires.

ECO stage
---------

The ECO stage extracts the routed database at every corner and reads the
port budgets again from the extracted clock arrivals, as sign-off takes them.
It then reads setup and hold at every corner and counts the pins over a
capacitance, slew or fanout limit. When setup has 0.5 ns in hand
(``eco_setup_margin``), hold has 0.05 ns in hand (``eco_hold_margin``) and no
pin is over a limit, the routed database is copied unchanged, because
extraction drops the router's patches from the session.

Otherwise the fill is removed and an incremental global route is opened.
The limits are repaired first, with the 10% capacitance margin of the route
stage, since extraction can load a repair buffer past a limit that its global
route met. Setup and hold are repaired next, with hold aimed 0.03 ns above
``eco_hold_margin``, because the new cells' wires are estimated during the
repair and read about that much faster once extracted. The new and resized
cells are legalized with all other cells locked. Every net whose pins changed
or moved loses its wires and is routed again. Fill and supply connections are
then restored, the router's check and the antenna check are run, and the
result is extracted again at every corner.

The step runs twice, the second time (``flow/eco2.tcl``) on the first one's
result in a session of its own, and only the second judges setup, hold and
the limits in its end checks. A round's new routes can load a net that they
did not touch before: on the release 1.2 layout the first round left five
pins over a limit, among them an inverter's net at 0.40 pF against 0.30 pF,
and the second round repaired them.

Metal-only ECO
--------------

From release 1.2 the base layers carry spare cells, so a later change of
function can be made in metal on the routed database. The ECO of release 1.3
(``make eco-metal-gds``, outside ``make signoff`` and CI) reads the final
1.2 database and a patch derived from the netlists: ``scripts/eco_patch.py``
simulates the 1.2 final netlist and the synthesis of the patched RTL on the
same random values at their registers, macros and ports, rectifies the
endpoints that differ with as few new cones as it finds, maps those onto the
spare gates of the DEF and holds every net to the fanout limit.
``flow/eco_bist.tcl`` puts each patch cell into the nearest free spare of its
master, takes a constant from a spare tie cell with room, rewires, destroys
the wires of every touched net and routes them again incrementally, and
stops if any cell was added, removed, moved or changed. The finish step then
runs unchanged on the result. ``runs/eco-1.3.rst`` records the patch. The
stream status of release 1.6.1 derived the same way needed 81 spare cells up
to 917 um from their pins and missed setup by 3.809 ns, so the ECO level is
laid out as a new run from release 1.6.1 (``runs/repairs-1.6.1.rst``).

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

The parasitics are written for the three corners as described under
Parasitic corners (``acx.spef``, ``acx_slow.spef`` and ``acx_fast.spef``).
Sign-off extracts the layout again in its own run.

Levels
------

The flow builds five levels from the same stage scripts: ``acx``, the
released block, ``acx_eco1``, the function of release 1.3 with the stream
status of release 1.6.1 laid out on the released outline and pins,
``acx_compact``, the compact derivative of release 1.4,
``acx_fast``, the 130 MHz grade of release 1.5, and ``acx_lanes5``, the
five-lane derivative of release 1.6. The compact derivative lays out the
synthesis of the RTL with the ECO's patch applied on an outline of its own
(Floorplan in :doc:`../spec`). The grade lays out the synthesis of the same
RTL with a timing patch of its own on top (``fast/rtl.patch``), with
``core_clk`` at 7.692 ns, on the released outline, pins and macro
arrangement. The five-lane derivative lays out the synthesis of the same RTL
at 8.695 ns with the define ``ACX_VQ_LANES`` = 5 and the released
constraints, on an outline of its own with a die of 2,186.40 x 1,466.64 um
(Floorplan, Five-lane derivative, in :doc:`../spec`). The ECO level lays out
the synthesis of the ECO's RTL with the released constraints, outline, pins
and macro arrangement. Each level builds into ``build/LEVEL``.

The grade's patch gives each search lane its own copy of both targets
(``u_vq.g_lane[l].target_copy``, 2 x 64 flops without reset, as the released
target register had none), so that a lane's compute step starts at a local
register. Each parity of a copy is loaded through a clock gate of its own in
the lane (``u_vq.g_lane[l].g_target[p].u_gate``), whose enable is that of the
accepting edge (``search_load[p]``). The lane's pipeline gate must not clock
the copies, because it is still closed on the edge that accepts a search on
idle lanes. The central target register and its two gates are removed, and an
assertion checks that the four copies are equal on every edge after reset.
Every port is cycle-exact with the 1.3 RTL. ``make fast-copy`` applies the
patch to a copy of the ECO's RTL (``build/acx_eco1/rtl``) in
``build/acx_fast/rtl``. The grade's constraints
(``constraints/acx_fast/func.sdc``, ``flow.sdc`` and ``crossings.sdc``) are
the block's files with ``core_clk`` at 7.692 ns, and the shift mode keeps
``constraints/shift.sdc``.

The five-lane derivative has no RTL patch of its own. ``make lanes5-copy``
copies the ECO's RTL (``build/acx_eco1/rtl``) and top testbench to
``build/acx_lanes5`` and writes a design description that passes
``ACX_VQ_LANES`` = 5 to the design and the bench, and synthesis takes the same
define. A patch in ``lanes5/rtl.patch`` would be applied to that copy, and
none exists.

The stage scripts find their macros, regions and cells by query and take
every size, margin and option from the settings. ``flow/settings.tcl`` holds
the settings of the released block, which ``acx`` uses. The other levels name
their own file in ``LEVEL_SETTINGS`` (``flow/levels/acx_eco1.tcl``,
``flow/levels/acx_compact.tcl``, ``flow/levels/acx_fast.tcl``,
``flow/levels/acx_lanes5.tcl``), which ``flow/settings.tcl`` reads after its
own, so that each overrides only what it names. The ECO level sets
``fence_units_out``, so that legalization moves cells of other units out of
the central band's fence instead of joining them to it, and the compact
derivative's tree settings (``tree_buffer_distance`` of 350 um and
``tree_max_skew`` of 0.35 ns). The grade keeps every released setting but
five. It lowers
``central_band_min`` from 150 to 130 um, because the lane gaps take 38 um
more each for the target copies and the central band gives that up, and it
sets ``macro_read_registers`` and ``macro_read_margin`` for the clock tree
(Clock structure) and takes the compact derivative's tree settings. The
five-lane derivative sets its outline, its
arrangement, routability-driven placement, its pin tables and the compact
derivative's tree settings (``tree_buffer_distance`` of 350 um and
``tree_max_skew`` of 0.35 ns).

The macro placement of each level is the script that
``floorplan_arrangement`` names (``flow/floorplan_acx.tcl``,
``flow/floorplan_compact.tcl`` and ``flow/floorplan_lanes5.tcl``), and
``flow/floorplan.tcl`` sources it and places the codebook column, the lane
fences, the central band and the search region for every level. The lane
count comes from the netlist and may be three to five, with one codebook bank
for each lane. Each pair of lanes shares a lane gap, and with an odd count
the last lane has a gap of its own. An arrangement for another lane count
gives each bank's orientation (``codebook_orients``) and the banks on either
side of each gap (``lane_gap_banks``), and the others keep the released two
facing pairs. The floorplan DEFs of ``acx``, ``acx_compact`` and ``acx_fast``
were byte-equal before and after this change.

``flow/floorplan_lanes5.tcl`` stacks the five banks in the west column from
the south standoff to the north standoff, with bank 4 at the end that
``last_bank_end`` names, where it shares the gap of lane 4 with the back of
bank 0 or bank 3. The coefficient memory stands at the place that
``coefficient_place`` names, either in the middle under the north
frame-buffer row or on the east edge between the frame-buffer rows, which the
level takes. A suggested region, ``north_middle``, keeps the ring node, the
core registers and the BIST controller at the north edge of the middle. The
arrangement derives every channel and standoff from the macro places and
stops when one is under 40 um, and ``make lanes5-channel-bad`` shows it
stopping. Its candidates are in ``flow/levels/lanes5_candidates`` (``plan``,
``bank4_south``, ``north_coef_east`` and ``coef_east``), and ``make
lanes5-candidates`` builds each through placement into
``build/acx_lanes5_NAME``.

Up to its first routed layout that closed, the compact derivative's pin step
derived its pins from ``flow/pins.tsv`` (``flow/pins_derive.tcl``), keeping
each pin's edge, layer, size, order and pitch. From that layout they are
frozen in ``flow/levels/acx_compact_pins.tsv``. The five-lane derivative took
its pins in the same way up to its first routed layout, and they are frozen
since in ``flow/levels/acx_lanes5_pins.tsv``. Both levels keep
``flow/pins.tsv`` as their ``pin_template``. ``make lanes5-pins`` writes the
table again from the final DEF, compares it with the frozen one, and holds
each signal pin's direction, layer, size and edge and each edge's order to
``flow/pins.tsv`` (``scripts/pin_table_compare.py --edges``).
``tests/cases/pin_table_compare_bad`` with ``--edges`` must fail on two pins
swapped, a pin on another layer and a pin on another edge.

==================================== ======================================================
Make target                          Work
==================================== ======================================================
``eco-place``                        the ECO level's floorplan (``eco-floorplan``) and
                                     placement on the ECO copy's synthesis
``eco-gds``                          the ECO level's clock tree, route and final layout,
                                     stage by stage (``eco-cts``, ``eco-route``)
``eco-equiv``                        equivalence of the ECO level's placed or final netlist
                                     (``ECO_EQUIV_STAGE``) with the ECO's RTL
``eco``                              the ECO level's part of CI
``eco-metal-gds``,                   the metal-only route of release 1.3 on the final
``eco-metal-record``                 ``acx`` database and its record, outside
                                     ``make signoff`` and CI
``status-bench``                     the stream status testbench, which must fail on the
                                     release 1.2 RTL and pass on the ECO's and the grade's
                                     RTL
``compact-place``                    the derivative's floorplan (``compact-floorplan``) and
                                     placement
``compact-gds``                      the derivative's clock tree, route and final layout,
                                     stage by stage (``compact-cts``, ``compact-route``)
``compact-candidates``               each floorplan candidate of ``flow/levels/candidates``
                                     to placement and a global route, for the floorplan
                                     record
``signoff-compact``                  sign-off of the derivative's final layout with the
                                     project's checks
``handoff``, ``handoff-check``       the views of the other levels, each in
                                     ``build/LEVEL/handoff`` beside the ECO's, and their
                                     read-back
``fast-copy``                        the grade's RTL and design description in
                                     ``build/acx_fast``
``fast-synth``                       synthesis of the grade's copy at 7.692 ns, from its
                                     functional constraints flattened into one file
                                     (``scripts/sdc_flatten.py``)
``fast-place``                       the grade's floorplan (``fast-floorplan``) and
                                     placement
``fast-gds``                         the grade's clock tree, route and final layout, stage
                                     by stage (``fast-cts``, ``fast-route``)
``fast-equiv``                       equivalence of the grade's placed or final netlist with
                                     its RTL
``fast-check``, ``fast-early``       the floorplan check, released SRAMs and feed points on
                                     the grade's placed layout, and its early sign-off
``fast-paths-place``                 the path families on the grade's placed database with
                                     estimated wires
``fast``                             the grade's part of CI
``signoff-fast``                     sign-off of the grade's final layout with the
                                     project's checks (``fast-checks``)
``fast-unit``, ``lockstep-fast``,    the grade's RTL under the unit testbenches, in lockstep
``fast-mutants``                     with release 1.3, and with one fault at a time in the
                                     patch's logic
``lanes5-copy``                      the five-lane derivative's RTL, testbench and design
                                     description in ``build/acx_lanes5``
``lanes5-synth``                     synthesis of the five-lane copy at 8.695 ns
``lanes5-place``                     the five-lane floorplan (``lanes5-floorplan``) and
                                     placement
``lanes5-gds``                       the five-lane clock tree, route and final layout,
                                     stage by stage (``lanes5-cts``, ``lanes5-route``)
``lanes5-candidates``                each candidate of ``flow/levels/lanes5_candidates``
                                     through placement and a global route
``lanes5-equiv``                     equivalence of the placed or final netlist
                                     (``LANES5_EQUIV_STAGE``) with the RTL at five lanes
``lanes5-check``, ``lanes5-early``   the floorplan check with its bad cases and
                                     ``lanes5-channel-bad``, released SRAMs and feed points
                                     on the placed layout, and its early sign-off
``lanes5-paths-stage``               the path families on the placed or clock tree database
                                     (``LANES5_PATHS_STAGE``)
``lanes5``                           the five-lane derivative's part of CI, with
                                     ``lanes5-compare``
``signoff-lanes5``                   sign-off of the five-lane final layout with the
                                     project's checks (``lanes5-checks``) and
                                     ``lanes5-compare``
``lanes5-pins``                      the five-lane pin table against its frozen copy and,
                                     by edge and order, against ``flow/pins.tsv``
``lanes5-compare``                   the top testbench's results and output words at five
                                     lanes against the four-lane 1.3 RTL
``lanes5-search-time``               the search time at five lanes against the level's goal
``handoff-lanes5``,                  the five-lane views in ``build/acx_lanes5/handoff``,
``handoff-check-lanes5``             and their read-back against its frozen pin table
``released-compare``                 the final files of ``acx`` against the digests of
                                     release 1.3
==================================== ======================================================

A change to a shared script must leave the released levels exactly as they
are. ``make released-compare`` compares the final DEF, netlist and GDS of
``acx`` with the digests in ``tests/fixtures/released/digests.txt``, which
come from the clean build of release 1.3 (commit ``638b004``). The other
levels carry the stream status of release 1.6.1, so their files differ from
those of their releases. The DEF and netlist are compared by md5. The GDS bytes carry the time of writing, so the
GDS is compared by a sha256 over its layout content
(``scripts/gds_digest.py``). The digest covers the database unit and every
cell with its shapes by layer and datatype and its instances, each group
sorted, and reads neither the dates nor the record order. A missing file, an
unreadable GDS or an unreadable line of the list fails. The DEF alone would
not do, because an edit to the finish step or the GDS merge could change the
GDS while the DEF stays equal.

``tests/cases/released_bad`` passes only if the comparison fails on a copy of
the ``acx`` DEF with one component moved by 0.48 um, a copy of its GDS with
one shape moved by 0.48 um, a copy of its netlist with one cell of another
drive strength, a missing netlist and a GDS cut off after 1 MB, and passes
the unchanged files beside them, among them the GDS written again (run record
"Released files held by digests").

``make signoff`` builds the five layouts ``LEVEL_JOBS`` at a time (3 by
default) with ``make -j LEVEL_JOBS layouts`` and runs the comparison. It then
runs the five sign-offs (``signoff-base``, ``signoff-eco``,
``signoff-compact``, ``signoff-fast`` and ``signoff-lanes5``), again
``LEVEL_JOBS`` at a time with ``-k``, so that one failure does not stop the
others, and ends with ``fast-pins`` and ``lanes5-pins``. A failure of any of
them fails the run.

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
and ``bist_en`` are driven. The RTL's assertions are off until each reset has
been low at a rising edge of its clock (``tb/reset_window.sv``), and they
check only from the first release of the core reset, because the flops are
unknown before it. Both resets are then asserted together, then the core
reset alone and the ring reset alone, each for the least time that the
interface allows (139.1 ns and 160 ns). After each reset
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
``+unwritten_target``, with the RTL's assertions off until both resets have
acted, since a random start can enable them before the first reset. Each
search of the unwritten register must complete within the search time and
return the nearest codeword to the register's contents, which the check reads
back after the search.
