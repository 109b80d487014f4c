Pincoya-ACX specification
=========================

Pincoya-ACX is the audio codec coprocessor of a wireless intercom headset SoC.
It computes the MDCT of stereo PCM, normalizes coefficients to block floating
point, and quantizes them against a 1,024-entry vector codebook. The RV32
application core issues its operations over the host port, PCM arrives on an
AXI4-Stream input from the audio front end, and coefficients and codeword
indices leave on an AXI4-Stream output to the bitstream packer. The chip holds
one instance.

The block is built flat on IHP SG13G2 at 115 MHz with nine single-port SRAM
macros and about 33,000 standard cells. What the ports and registers show is
specified in :doc:`interface`. This document gives the organization behind
it: units, memories, pipelines, clocks, floorplan and power grid.

.. toctree::
   :maxdepth: 1

   interface
   units
   spec/sequencer
   spec/transform
   spec/streams
   spec/search
   spec/ring
   spec/constraints
   spec/layout
   integration
   pin_map
   rebank
   design_review

Memories
--------

The frame buffers were first planned on two ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
macros. That macro is withdrawn from the current memory release, so the
frame buffer is rebanked onto four ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros
with the same logical address space of 2,048 words and the same read latency
in cycles. No netlist, database, LEF list or GDS of this design holds the
withdrawn macro. The kit set-up of the layout flow builds its macro list from
the installed kit at run time and leaves the withdrawn macro out, and a project
script checks the netlist, the DEF and the GDS against that list.

================================ ========================================= =====================================
Function                         Before the rebank                         After the rebank
================================ ========================================= =====================================
Frame buffer, 2,048 x 32         2 x ``RM_IHPSG13_1P_1024x32_c2_bm_bist``  4 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``
Codebook, one bank per lane      4 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``   unchanged
Window and twiddles              1 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``   unchanged
================================ ========================================= =====================================

The frame-buffer bank of an 11-bit word address is the pair (parity of the
whole address, address bit 0), and its row is address bits 10 to 2. Two words
whose addresses differ in exactly one bit always lie in different banks, which
is what a radix-2 butterfly reads. The read path from the address register to
the butterfly operand register takes exactly four cycles, as before the
rebank:

===== ==========================================================================
Cycle Stage
===== ==========================================================================
0     address register, with the bank bits computed one cycle earlier
0-1   bank steering multiplexer into the macro pins
1-2   macro access (6.4 ns at the slow corner) into the read register beside the macro
2-3   bank-to-operand steering by the delayed bank bits
3-4   operand source multiplexer (frame buffer, register file, coefficient memory)
===== ==========================================================================

Each macro has ``A_DLY`` tied to 1 and its BIST clock on the same branch as its
functional clock. Macro sizes from the kit's LEF:

=================================== =============== =========== ========
Macro                               Size (um)       Area (um2)  Count
=================================== =============== =========== ========
``RM_IHPSG13_1P_512x32_c2_bm_bist`` 416.64 x 191.34 79,720      4
``RM_IHPSG13_1P_256x64_c2_bm_bist`` 784.48 x 118.78 93,181      4
``RM_IHPSG13_1P_256x32_c2_bm_bist`` 416.64 x 118.78 49,488      1
=================================== =============== =========== ========

The macros take 741,090 um2 in all. The table holds the four codebook banks
of the four-lane levels. The search unit is also specified for three banks of
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and for five of
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (:doc:`spec/search`), with the BIST select
of each bank given in :doc:`interface`. The five-lane derivative is built
with five banks and ten macros (`Five-lane derivative`_).

Clocks and resets
-----------------

``core_clk`` runs at 115 MHz (8.695 ns) in functional mode and is timed at the
slow corner (1.08 V, 125 C) for setup and at the fast corner for hold, with
260 ps of setup and 50 ps of hold uncertainty and 5% on-chip variation.
``ring_clk`` runs at 25 MHz and is asynchronous to ``core_clk``. Signals cross
between them only through two-flop synchronizers (``acx_sync``) and the ring's
request and acknowledge handshake with held data. Each reset is asserted
asynchronously and released through ``acx_reset_sync`` in its own domain.

In scan shift mode both clocks run at 25 MHz with ``scan_en`` and
``test_mode`` high. The design is full scan. Chains 0 to 6 hold the
``core_clk`` flops and chain 7 the ``ring_clk`` flops, so no chain needs a
lockup latch. In ``test_mode`` the reset synchronizers are bypassed and the
reset pins drive the flops. Clock gates are ``sg13g2_slgcp_1`` cells behind
``acx_clock_gate`` with ``scan_en`` on their test enable.

``core_clk`` enters at the south-east corner and reaches nine macros, the
lanes at the far west and 78 clock gates. A pre-placed trunk of strong buffers
carries it along a repeated spine to the centre of the core, and from there on
a separate arm for each quadrant to a tap at the centre of that quadrant's
clock pins. Each clock gate is placed at the centre of its registers and
drives its subtree through one buffer. The taps and the macro clock pins are
padded on global-route estimates, so that the gated and ungated branches
arrive together. Insertion delay must stay at or below 2.7 ns and skew at or
below 0.6 ns at every corner, macro clock pins and gated registers included.
Clock slew must stay at or below 150 ps at each pin of the tree at the typical
corner. The tree is timed with the parasitic corners of sign-off, which scale
the capacitance by 1.12 at the slow corner and by 0.88 at the fast corner.

Clock gating
------------

Every unit that idles for long stretches has its clock gated, so the block
draws little more than its clock trunk and ungated control while it waits for
PCM. Each gate is an ``acx_clock_gate`` with ``scan_en`` on its test enable, so
every gate is open in scan shift. A gate covers at least 16 flops, and smaller
groups keep their enable multiplexer. Its enable covers every cycle in which a
flop of its group loads a value that is read later, and is built from
registers, or from an input port through a few gates. Flops of one group that
load on different conditions keep their own data enables behind the gate. A
gate over flops with an asynchronous reset is also open while that reset is
asserted, so the flops see clock edges during reset as ungated ones do.

The table counts the flops of the four-lane netlist behind each gate. 78 gates
cover 6,095 of the 6,679 flops.

=============================================== ===== ===== ===============================================================
Gate (instance below ``acx``)                   Gates Flops Open
=============================================== ===== ===== ===============================================================
``u_vq.g_lane[n].u_lane.u_gate``                4     332   from the cycle after the lane's first fetch of a search until
                                                            its fetch, held, queue, continuing and half-valid flags are all
                                                            low, and in reset
``u_vq.g_lane[n].g_bank.u_bank.u_guard``        4     64    in the cycle after any read of the codebook bank (search,
                                                            ``CB_READ`` or BIST)
``u_vq.g_target[p].u_gate``                     2     64    on the start of a search of parity ``p``
``u_vq.u_gate``, ``u_vq.u_agu.u_gate``,         3     218   on ``start_accept``, while a search is active, while a host
``u_vq.u_best.u_gate``                                      codebook access is granted or staged, and in reset
``u_xform.u_pass_gate``                         1     195   from ``xform_start`` until ``done`` has fallen, and in reset
``u_xform.u_datapath_gate``                     1     406   while a pass runs, and from ``vb_valid`` until the butterfly
                                                            result has left, and in reset
``u_norm.u_gate``                               1     132   while a normalize step enters
``u_stream_in.u_fold_gate``                     1     242   from a fold sample's start until its fold words are written
``u_stream_in.u_queue.g_entry[n].u_gate``       16    33    on the write of the input-queue entry
``u_stream_out.g_entry[n].u_gate``              8     35    on the write of the output-queue entry
``u_seq.u_request_gate``                        1     78    on the acceptance of a request, and in reset
``u_seq.u_operand_gate``                        1     96    on the issue of a ``VBFLY`` operand set
``u_seq.u_target_gate``                         1     64    on the read of a search target
``u_seq.u_fb_gate``                             1     43    while a frame-buffer access is requested or read
``u_seq.u_result_gate``                         1     37    while a result is formed
``u_seq.u_words.g_entry[n].u_gate``             8     34    on the push of the word-buffer entry
``u_seq.u_tags.u_gate``                         1     20    on a push of the tag queue
``u_host_if.u_main_gate``, ``u_skid_gate``      2     55    on the load of the request entry
``u_host_if.g_entry[n].u_gate``                 3     37    on the push or shift of the result-queue entry
``u_bist_ctrl.u_gate``                          1     218   while ``bist_en`` is high or the controller is out of idle
                                                            (``bist_ready``, entry and exit), and in reset
``u_fbuf.g_bank[n].u_sram.u_guard``             4     32    in the cycle after any read of the frame-buffer bank
``u_fbuf.u_request_gate``                       1     45    on a grant of either request port
``u_fbuf.u_read0_gate``, ``u_read1_gate``       2     32    when read data of that port reaches the steering register
``u_coefmem.u_sram.u_guard.u_read_gate``        1     32    in the cycle after any read of the coefficient memory
``u_coefmem.u_input_gate``                      1     40    on any grant of the coefficient memory
``u_vrf.g_entry[n].u_gate``                     8     128   on a write of the register-file entry
=============================================== ===== ===== ===============================================================

The remaining 584 flops run on the free clocks. The ring node, the ring side
of the core registers and the ``ring_clk`` reset synchronizer (136 flops) stay
ungated because nothing in that domain idles for long. The synchronizers and
the reset synchronizers stay ungated so that their settling time is never cut.
The host result and the stream output registers (``host_rsp_*``, ``m_axis_*``)
load on their ``*_ready`` input and stay ungated. The macro clock pins stay
ungated, because a macro with ``A_MEN`` low draws no energy from its clock.
State machines, counters, valid flags and the flags that drive the gate
enables stay on the free clock, as do groups under 16 flops and the search
result register, whose load follows the sequencer's ready.

Registers that loaded on every cycle in release 1.0 now hold their value while
their gate is closed, so their idle content differs from 1.0. None of them is
read while its gate is closed: each is read only together with a valid flag or
enable that is low whenever the gate is closed. They are the lane pipeline
(``compute_*``, ``decide_*``, ``half_*``, ``result_key``, ``result_parity``),
the transform's address, bank and operation registers, the coefficient
memory's address, the BIST bus registers and the host interface's request
entry.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as tall, sized for 52% starting
utilization. Utilization counts the synthesized standard-cell area after scan
replacement (every flop at the area of its scan twin) plus the macro area, over
the core area. The planning estimate of 680,000 um2 of cells and 741,090 um2
of macros gave a core of about 2,020 by 1,350 um.

The outline is the locked die derived from the frozen netlist, which is the
signed-off netlist of release 1.0. The floorplan step prints 772,746 um2 of
cells after scan replacement and 741,090 um2 of macros for it (``make
floorplan`` at commit ``493a923``). At 52% their sum of 1,513,836 um2 asks for
a core of 2,911,223 um2, which is 1,393.13 um high at 1.5 to 1. The height is
rounded up to whole rows (369 rows of 3.78 um) and the width, 1.5 times the
height, up to whole sites (4,359 sites of 0.48 um). Core margins of 10.08 um
(21 sites) on the west and east and 11.34 um (3 rows) on the south and north
then give the die.

==================== ========================================
Figure               Value
==================== ========================================
Core                 2,092.32 x 1,394.82 um, 2,918,410 um2
Starting utilization 51.9%
Die                  2,112.48 x 1,417.50 um, 2,994,440 um2
==================== ========================================

The outline is fixed at these figures in the flow settings, so that an ECO or
a new synthesis cannot move it, and the die area is a goal of the
specification's limits (2,994,400 to 2,994,500 um2). The floorplan step and
the floorplan check compute the starting utilization of the current netlist
against the fixed core, and the check also confirms that the core of the
settings is the one derived above. The step stops and the check fails above
53%. Below 51% both only print a note that the netlist is smaller than the one
the outline was derived from, because the outline belongs to the chip and
cannot shrink.

Clock gating removes the enable multiplexers of most gated registers, so the
netlist of release 1.1 needs 731,334 um2 of cells after scan replacement.
With the 741,090 um2 of macros it fills 50.5% of the 2,918,410 um2 core. The
floorplan step of the current build (commit ``c836a1f``) prints:

.. code-block:: text

   floorplan: cells 731334 um2 after scan replacement, macros 741090 um2
   floorplan: core 2092.32 x 1394.82 um, 2918410 um2, utilization 50.5%
   floorplan: note, the netlist is smaller than the one the outline was derived from, 50.5% against 51.9%

============================ ====================================================
Region                       Contents
============================ ====================================================
West column                  two pairs of codebook banks, each pair facing each
                             other across a lane gap that holds its two lanes;
                             bank pins lie on the long edge facing the gap
West central band            between the backs of the two pairs: host interface,
                             host pins and the search address generator
East end of the column       running best, where the lane results come round the
                             bank ends
North, above the column end  coefficient memory, pins down
Centre                       sequencer and register file
East                         frame-buffer banks 0 and 1 along the north edge with
                             pins down, banks 2 and 3 above the south strip with
                             pins up, and between them the read registers,
                             steering, butterfly, overflow detector and normalizer
South strip                  stream input and output and their pins
North edge                   ring node and ring pins, BIST multiplexer, test pins
============================ ====================================================

Each lane gap is sized from the synthesized area of its two lanes and their
banks' read registers at 60% density, plus a 10 um halo on each side. The
first full netlist gives 206 um and the netlist of release 1.1 gives
202.52 um in whole rows, against the plan's early figure of about 115 um,
which is kept as the least gap. Macro channels are at least 40 um wide, and
macros stand off every edge that carries pins. Signals route on Metal1 to
Metal5. The macro coordinates and the derivation of each size are given in
Layout flow, section Macro placement.

Compact derivative
~~~~~~~~~~~~~~~~~~

Release 1.4 adds a derivative of the block, level ``acx_compact``, for a
chip with a smaller slot. It carries the function of release 1.3, the
synthesis of the RTL with the ECO's patch applied, on a die of 1,874.40 by
1,258.74 um (2,359,382 um2), which is 21.2% less area than the released
2,994,440 um2. The plan for release 1.4 sets this outline for area recovery.
The derivative does not keep the requirements' 52% starting utilization, and
that is the one requirement it does not keep. The block delivered for the
requirements remains the released levels ``acx`` (the rebuilt 1.2 database)
and ``acx_eco1`` (the 1.3 function, from release 1.6.1 with the stream status
mend in a new run) on the 52% outline, and one sign-off run covers every
level.

The outline is derived in the same way as the released block's. The
released netlist's 731,334 um2 of cells after scan replacement and the
741,090 um2 of macros, 1,472,424 um2 together, fill a core of 2,291,711 um2
at the plan's 64.25%, which is 1,236.04 um high at 1.5 to 1. The height is
rounded up to whole rows (327 rows of 3.78 um) and the width, 1.5 times the
height, up to whole sites (3,863 sites of 0.48 um). The margins are the
released block's, 10.08 um on the west and east and 11.34 um on the south
and north.

==================== ========================================
Figure               Value
==================== ========================================
Core                 1,854.24 x 1,236.06 um, 2,291,952 um2
Starting utilization 64.2% for the cells of the derivation
Die                  1,874.40 x 1,258.74 um, 2,359,382 um2
==================== ========================================

The floorplan step of the derivative reads the synthesis of the patched RTL
and prints:

.. code-block:: text

   floorplan: cells 731660 um2 after scan replacement, macros 741090 um2
   floorplan: core 1854.24 x 1236.06 um, 2291952 um2, utilization 64.3%

The floorplan step stops above 66%. The floorplan check also fails below
63%, because this outline was sized for this netlist. The die area is a goal
of the derivative's limits (2,359,330 to 2,359,430 um2). The spares step
then adds 29 groups and prints 739,395 um2 of cells, 64.6% of the core.

The codebook column is the released block's, stacked from the south standoff
to the north one, with lane gaps of 206.30 and 202.52 um. The frame-buffer
banks stand in a column of their own on the east edge, and the coefficient
memory stands at the north edge of the middle between the two columns:

============================== ===================================================
Region                         Contents
============================== ===================================================
West column                    two pairs of codebook banks facing each other
                               across their lane gaps, as in the released block
Central band                   266.78 um between the backs of banks 1 and 2: host
                               interface, host pins, search address generator and
                               the butterfly (``u_xform.u_bfly``)
Middle                         612.80 um between the columns: coefficient memory
                               at the north edge with its pins down, the search
                               unit's shared logic east of the bank ends, and
                               every unit without a region of its own, such as the
                               sequencer, register file, ring node and BIST
                               controller
East column                    from the south, frame-buffer bank 3 (pins up), a
                               pin channel of 99.72 um, bank 2 (pins down), a back
                               channel of 43.02 um, bank 1 (pins up), a pin channel
                               of 103.50 um, and bank 0 (pins down) under the north
                               standoff
Pin channels                   the read registers of the two banks that face across
                               the channel
South strip                    181.44 um under the east column (180 um rounded up
                               to whole rows), mostly stream input cells
North edge                     ring, BIST, scan and test pins, centred on the
                               middle
============================== ===================================================

The butterfly is a large unit with few nets to the rest (about 74,000 um2
and 327 nets), so moving it into the band leaves the middle room for its
routes. The sequencer stays in the middle, because it shares 1,116 nets with
the register file, and with the sequencer in the band the global route
overflowed at the band's mouth, which opens only to the east. Unlike the
released block's, the band is not exclusive. Other cells may use the room
that its units leave, but at least 99% of the band units' cells must lie in
it. Each pin channel is sized from its two banks' read registers at 70%
density and takes half of the height that the stack leaves after the back
channel, so it is more than twice what the registers need (44.29 um for
banks 0 and 1 and 43.97 um for banks 2 and 3). Placement blockages keep
cells out of the standoff west of the codebook column outside the band, the
standoff above the column and the back channel. The placer stranded
sequencer, ring and transform cells in these narrow rows, and their wires
overflowed the few tracks beside them.

The floorplan check holds the standard-cell density of every region above,
measured at global placement before repair, to at most 70%, and the whole
core to the same figure. At global placement the derivative fills the whole
core to 66.3%, the lane gaps to 59.5% and 61.0%, the central band to 51.6%,
the middle to 61.5%, the pin channels to 24.0% and 24.5% and the south strip
to 66.4%. These figures, and the candidates that were compared before this
arrangement was chosen, are recorded in ``runs/compact-floorplan.rst``.

========================================== =================================== ========= ========= ===========
Instance                                   Macro                               x (um)    y (um)    Orientation
========================================== =================================== ========= ========= ===========
``u_vq.g_lane[0].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     52.92     MX
``u_vq.g_lane[1].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     378.00    R0
``u_vq.g_lane[2].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     763.56    MX
``u_vq.g_lane[3].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     1,084.86  R0
``u_coefmem.u_sram.u_macro``               ``RM_IHPSG13_1P_256x32_c2_bm_bist`` 932.64    1,084.86  R0
``u_fbuf.g_bank[0].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,447.68  1,013.04  R0
``u_fbuf.g_bank[1].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,447.68  718.20    MX
``u_fbuf.g_bank[2].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,447.68  483.84    R0
``u_fbuf.g_bank[3].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,447.68  192.78    MX
========================================== =================================== ========= ========= ===========

The coordinates are the lower-left corners of the macros on the die, as the
floorplan step of the derivative prints them.

130 MHz grade
~~~~~~~~~~~~~

Release 1.5 adds a faster grade of the block, level ``acx_fast``, for a chip
that clocks it at 130 MHz (``core_clk`` at 7.692 ns). It carries the
function of release 1.3 on the released outline, pins, pin order, macros and
orientations, so either grade drops into the same slot. Every other target of
the block holds for it unchanged, among them the port budgets in ns, the
uncertainty and OCV, insertion, skew and clock slew, IR drop, power (48 mW
workload and 15 mW idle, now at 130 MHz) and the cycle goals.

The frame-buffer read sets the clock. The 512x32 macro reads in 6.43 to
6.46 ns at the slow corner at the block's clock slew and loads, 6.77 ns with
the 5% late derate, and its read register, a scan flop, needs about 0.33 ns
of setup. After the 0.26 ns of uncertainty a 7.692 ns cycle leaves about
0.33 ns for wires and clock skew on that path, and 135 MHz would leave
nothing. The codebook and coefficient macros read in about 5.2 ns.

==================== ====================== ===========================================
Port group           Budget (ns)            Note
==================== ====================== ===========================================
Host port            3.5 in, 3.9 out        as the 115 MHz block
BIST bus             3.5 in, 3.9 out        timed like the host port
PCM and coefficient  4.7 in and out         the neighbour is far
streams
Register ring        16 in and out          ``ring_clk``, unchanged
Scan ports           40% of the chain's     3.08 ns at 7.692 ns; the functional
                     clock                  constraints keep the block's 3.5 ns
==================== ====================== ===========================================

The budgets stay in ns because the flight time to a neighbour does not
shrink with the block's clock. The shift mode is unchanged, since neither
clock moves in shift.

The grade's RTL is the 1.3 RTL with a timing patch of its own
(``fast/rtl.patch``), applied to a copy. It changes structure, not behaviour.
Each search lane holds its own copy of both search targets
(``u_vq.g_lane[l].target_copy``, 2 x 64 flops), and the central target
register is gone. The 64-bit target otherwise fans out from one register to
all four lanes across up to 930 um of the codebook column, and that net and
its buffers started the lanes' compute step late. A copy loads on exactly
the edges where the released target loaded. Each parity has a clock gate of
its own in each lane (``u_vq.g_lane[l].g_target[p].u_gate``) whose enable is
the accepting edge's ``search_load[p]``. The lane's pipeline gate must not
clock a copy, because it is still closed on the edge that accepts a search
on idle lanes. Like the released target, a copy has no reset and takes the
target input as its next state, and an assertion checks the four copies
equal on every edge after reset. Two target gates shared by the four lanes
were tried first and gave 2.80 ns of clock insertion at the tree step, over
the 2.7 ns limit, because their trees spanned the column.

The released floorplan rules hold for the grade. The floorplan step counts
757,102 um2 of cells after scan replacement and 741,090 um2 of macros, 51.3%
of the core against the limit of 53%, and the placed layout fills 53.4%
against 60%. The target copies add about 16,600 um2 to each pair of lanes, so each
lane gap is 240.32 um at the released 60% density (101,977 and 101,935 um2
of lanes) against 202.52 um in the released block. Banks 1 and 2 move 37.8 um
towards the middle, and the central band between them is 134.48 um. The
grade therefore sets the band's least width to 130 um instead of 150 um
(``flow/levels/acx_fast.tcl``). The band holds the same host interface and
address generator, which fill under a third of it.

Each frame-buffer macro's clock arrives no later than the earliest of its
read registers at the slow corner. The tree step pads the grade's
frame-buffer clock pins only up to half a buffer and 30 ps short of that
arrival (``macro_read_registers``), and ``make paths`` on the grade fails if
a bank's clock is later.

========================================== =================================== ========= ========= ===========
Instance                                   Macro                               x (um)    y (um)    Orientation
========================================== =================================== ========= ========= ===========
``u_vq.g_lane[0].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     52.92     MX
``u_vq.g_lane[1].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     412.02    R0
``u_vq.g_lane[2].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     665.28    MX
``u_vq.g_lane[3].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     1,024.38  R0
``u_coefmem.u_sram.u_macro``               ``RM_IHPSG13_1P_256x32_c2_bm_bist`` 567.84    1,243.62  R0
``u_fbuf.g_bank[0].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,209.12  1,171.80  R0
``u_fbuf.g_bank[1].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,685.76  1,171.80  R0
``u_fbuf.g_bank[2].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,209.12  162.54    MX
``u_fbuf.g_bank[3].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,685.76  162.54    MX
========================================== =================================== ========= ========= ===========

The path families of the grade, before and after the patch and at each stage,
are recorded in ``runs/fast-paths.rst``.

Five-lane derivative
~~~~~~~~~~~~~~~~~~~~

Release 1.6 adds the level ``acx_lanes5`` for a chip that searches a larger
share of each frame and needs a full search of the codebook in at most 410
cycles instead of 512. The requirements accept three to five search lanes,
with one codebook bank for each lane and the search at ``VQ_LANES / 2``
codewords per cycle. Five lanes search 2.5 codewords per cycle, which covers
the 1,024 codewords in 410 cycles. The level runs at 115 MHz (8.695 ns) like
the released block and is a new abstract for another slot, with ten macros on
an outline of its own.

The level carries the function of release 1.3, which is the released RTL
with the ECO's patch (``eco/rtl.patch``) applied to a copy. It is built with
the define ``ACX_VQ_LANES`` = 5 and no other RTL change, and the level's
design description passes the define to synthesis and to the simulator.
Codeword ``i`` is held in codebook bank ``i mod 5`` at row ``i div 5``. The
lane count in the ``ID`` result, the BIST selects of the codebook banks and
the measured search times are given in :doc:`interface`.

The level signs off against locked limits of its own. The clocks and their
uncertainty, the host, stream, ring and scan budgets, IR drop, the
workload power of at most 48 mW, the MDCT in at most 800 cycles per channel
and the search at 2.0 cycles per lane codeword are those of the released
block. These limits differ:

============================== ============================ =======================================
Limit                          Five-lane derivative         Released block
============================== ============================ =======================================
Standard cells                 at most 72,000               at most 66,000
Die area                       3,206,600 to 3,206,720 um2   2,994,400 to 2,994,500 um2
``FIGURE vq_search_cycles``    at most 410                  no goal of its own, 512 at four lanes
BIST bus                       3.5 ns in, 3.9 ns out,       the same budget, set in the functional
                               locked like the host port    constraints only
============================== ============================ =======================================

The ten macros are the four frame-buffer banks and the coefficient memory of
the released block and five codebook banks of
``RM_IHPSG13_1P_256x64_c2_bm_bist``. They take 834,271 um2, against
741,090 um2 in the released block.

The outline is derived in the same way as the released block's. The plan
estimated 787,000 um2 of cells after scan replacement, which is the
731,334 um2 of the release 1.1 netlist and one more lane of about
55,500 um2. With the 834,271 um2 of macros the sum of 1,621,271 um2 asks for
a core of 3,117,828 um2 at 52%, which is 1,441.72 um high at 1.5 to 1. The
height is rounded up to whole rows (382 rows of 3.78 um) and the width, 1.5
times the height, up to whole sites (4,513 sites of 0.48 um). The margins are
the released block's, 10.08 um on the west and east and 11.34 um on the south
and north.

==================== =========================================================
Figure               Value
==================== =========================================================
Core                 2,166.24 x 1,443.96 um, 3,127,964 um2
Starting utilization 51.8% for the cells of the derivation
Die                  2,186.40 x 1,466.64 um, 3,206,661.7 um2, 7.1% above the
                     released die
==================== =========================================================

The outline is fixed in the level's settings (``flow/levels/acx_lanes5.tcl``),
and the die area is a goal of the level's limits. The synthesized netlist has
41,977 cells, 7,095 of them registers, and 783,090 um2 of cells after scan
replacement, 0.5% under the estimate (run record "Sizing at first synthesis",
section "Release 1.6: the 1.3 copy at five lanes"). The floorplan step of
``make lanes5-floorplan`` prints:

.. code-block:: text

   floorplan: cells 783090 um2 after scan replacement, macros 834271 um2
   floorplan: core 2166.24 x 1443.96 um, 3127964 um2, utilization 51.7%

With the 504 spare cells and their ties the netlist fills 52.0% of the
core. The floorplan rules of the block hold for the level. The floorplan step
stops above 53%, and the floorplan check fails outside 51 to 53% at the
floorplan step's count, because this outline was sized for this netlist. The
placed layout must fill at most 60% of the core, and every region below must
be at most 70% dense at global placement before repair.

The macro places and regions are set by ``flow/floorplan_lanes5.tcl`` with the
settings above, and the stage scripts are those of the released levels. The
five codebook banks fill the west column from the south standoff to the north
standoff, with bank 4 at the south end. The frame-buffer banks stand as in the
released block, and the coefficient memory stands on the east edge between the
frame-buffer rows:

============================== ===================================================
Region                         Contents
============================== ===================================================
West column                    from the south, bank 4 (pins up), the gap of lane 4
                               (115.58 um), bank 0 (pins up, its back toward lane
                               4's gap), the gap of lanes 0 and 1 (202.52 um),
                               bank 1 (pins down), the central band, bank 2 (pins
                               up), the gap of lanes 2 and 3 (202.52 um) and bank 3
                               (pins down) under the north standoff
Lane gaps                      a suggested region for the lanes of each gap
Central band                   244.10 um between the backs of banks 1 and 2: host
                               interface, host pins and the search address
                               generator, in an exclusive region
Search shared logic            running best and targets (``search_shared``),
                               155.92 um wide east of the column from the lower
                               edge of bank 1 to the top of bank 2
Middle                         448.16 um between the column's east edge (834.88 um)
                               and frame-buffer bank 0 (1,283.04 um), open from the
                               north edge to the south strip: the units without a
                               region of their own
North edge of the middle       ring node, core registers and BIST controller level
                               with the north frame-buffer row, under their pins
                               (``north_middle``)
East                           frame-buffer banks 0 and 1 under the north standoff
                               with pins down, banks 2 and 3 above the south strip
                               with pins up, a 60 um channel between the banks of
                               each row, banks 1 and 3 on the east edge, which
                               carries no pins, and the coefficient memory on the
                               east edge midway between the rows, pins down
South strip                    151.20 um under the south frame-buffer row (150 um
                               rounded up to whole rows), stream input and output
                               and their pins
============================== ===================================================

Each lane gap is sized from the cell area of its lanes at 60% density plus a
10 um halo on each side, and is at least 115 um. Lane 4 alone needs less than
that, so its gap takes the least width, 115.58 um on the row grid. The
coefficient memory cannot stand on the north edge as in the released block,
because the middle is 448.16 um wide and the memory needs 496.64 um with a
40 um channel on either side. It stands on the east edge midway between the
frame-buffer rows, 371.88 um above the south row and 376.40 um under the north
row, beside the butterfly that reads it, so that the middle stays open for the
routes between the north edge and the rest of the block.

The arrangement derives every channel between two facing macros and every
standoff from a macro to the west, south or north edge from the macro places,
prints them, and stops when one is under 40 um. The narrowest is the west
standoff of the column, 40.32 um. The floorplan step prints the sizes:

.. code-block:: text

   floorplan: lane gaps 202.52, 202.52, 115.58 um, central band 244.10 um, middle 448.16 um, narrowest channel 40.32 um

``make lanes5-channel-bad`` runs the floorplan step with the coefficient
memory in the middle 30 um under the frame buffers (32.42 um after row
rounding) and fails unless the step stops. The plan's first candidate put bank
4 at the north end of the column and the coefficient memory in the middle under
the north frame-buffer row, and the run record of the five-lane floorplan
compares it with the arrangement taken and two others.

========================================== =================================== ========= ========= ===========
Instance                                   Macro                               x (um)    y (um)    Orientation
========================================== =================================== ========= ========= ===========
``u_vq.g_lane[0].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     287.28    MX
``u_vq.g_lane[1].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     608.58    R0
``u_vq.g_lane[2].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     971.46    MX
``u_vq.g_lane[3].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     1,292.76  R0
``u_vq.g_lane[4].g_bank.u_bank.u_macro``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 50.40     52.92     MX
``u_coefmem.u_sram.u_macro``               ``RM_IHPSG13_1P_256x32_c2_bm_bist`` 1,759.68  725.76    R0
``u_fbuf.g_bank[0].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,283.04  1,220.94  R0
``u_fbuf.g_bank[1].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,759.68  1,220.94  R0
``u_fbuf.g_bank[2].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,283.04  162.54    MX
``u_fbuf.g_bank[3].u_sram.u_macro``        ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1,759.68  162.54    MX
========================================== =================================== ========= ========= ===========

The coordinates are the lower-left corners of the macros on the die, as the
floorplan step of the level prints them.

Every signal pin keeps the edge, layer, size and order that it has in the
released pin table (``flow/pins.tsv``). Until the first routed layout the pin
step takes them from ``flow/pins_derive.tcl``, which derives them for the new
outline. The host pins on the west edge are centred on the central band, the
stream pins on the south edge keep their released distance from the
south-east corner, and the ring, BIST and test pins on the north edge are
centred on the middle, with ``core_clk`` at the south-east corner. The table
is then frozen from the first routed layout in
``flow/levels/acx_lanes5_pins.tsv``, and ``make lanes5-pins`` compares its
edges and order with the released table. The clock trunk, quadrant taps,
spare grid, power straps and feed points follow the outline, because the
stage scripts find them by query and derivation.

Pins
----

From release 1.2 the pins are frozen at the positions of the release 1.1
abstract, which the chip holds. ``scripts/pin_freeze.py`` wrote
``flow/pins.tsv`` from the final DEF of release 1.1 (commit ``a4bf730``): the
die outline and the layer and rectangle of each of the 438 signal pins and of
the ``VDD`` and ``VSS`` shapes on TopMetal1. The pin step places every signal
pin from the table and stops if one lands elsewhere or if a port and a row do
not match. The floorplan check compares the placed pins with the table, and
the hand-off check compares the abstract's pins and outline with it. A new
pin, or a moved one, therefore needs a new table and a new abstract for the
chip.

Spare cells
-----------

Spare cells let the chip team make a metal-only ECO. Each group holds the
cells below, and every spare instance is named with the prefix ``spare_``
(``spare_K_MEMBER`` for group ``K``).

=================== ======= =====================================
Cell                Members Inputs
=================== ======= =====================================
``sg13g2_inv_2``    2       tied low
``sg13g2_nand2_2``  1       tied low
``sg13g2_nor2_2``   1       tied low
``sg13g2_mux2_2``   1       tied low
``sg13g2_xor2_1``   1       tied low
``sg13g2_a21oi_2``  1       tied low
``sg13g2_buf_4``    1       tied low
``sg13g2_sdfrbp_1`` 2       D, SCD and SCE tied low, RESET_B
                            tied high, CLK on ``core_clk``
``sg13g2_tielo``    3       none, at most 8 loads each
``sg13g2_tiehi``    1       none, at most 8 loads
=================== ======= =====================================

The groups are laid by ``flow/spares.tcl`` after the power grid and before
global placement, fixed, on a grid of 270 um over the rows. The centre
channel (between the codebook column and frame-buffer bank 0, the core's full
height) and the central band of the host interface take a grid of their own
at 270 / sqrt(2) = 191 um spread evenly over each region, for twice the
density, because the sequencer and the host interface hold most of the
control logic that an ECO is likely to touch. Both regions are found from the
macro places and the floorplan's ``central_band`` region, since no cell is
placed when the grid is laid. Grid points on a macro or its halo are left
out. The layout holds 38 groups (27 on the base grid, 7 in the centre channel
and 4 in the central band), 532 cells of which 76 are flops, about 1% of the
block's cells. ``runs/spares-1.2.rst`` lists them by cell and by place.

The spare flops are clocked, so that one can be used without a clock edit.
Their clock pins join ``core_clk`` before the tree is built, and the tree
builder clusters and balances them with the other ungated sinks under the
fanout limit of 8. They are left out of the scan chains, so that the chains
and the test patterns built on them stay the same whether or not an ECO takes
a spare into use. A spare stitched into a chain with its scan enable tied low
would also cut the chain.
Stitching and the floorplan check's chain rule skip the ``spare_`` prefix, and
the check holds each spare flop's D, scan input and scan enable on tie cells,
its reset inactive and its outputs open.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 straps that also cross the
SRAMs' vertical Metal4 supply pins, and vertical TopMetal1 straps, which are
the block's supply pins. TopMetal2 belongs to the chip and carries nothing of
this block. The supplies are ``VDD`` (with each macro's ``VDDARRAY!``) and
``VSS``. Static drop must stay within 3% per rail. The feed points lie where
the chip's TopMetal2 straps cross the block's TopMetal1 straps, at the pitch
that :doc:`integration` states.

Verification
------------

=============================================== ==========================================================
Target                                          How it is shown
=============================================== ==========================================================
MDCT at most 800 cycles per channel             the testbench's workload run prints ``FIGURE mdct_cycles``
Search at ``VQ_LANES / 2`` codewords per cycle  the workload run prints ``FIGURE vq_search_cycles`` and
                                                ``FIGURE vq_lane_codewords``; the search run shows fewer
                                                cycles when codewords are abandoned
Read latency of 4 cycles                        the frame-buffer unit testbench prints the latency of every
                                                bank and steering case
Running best in one cycle                       assertion in the running-best unit, and the slow-corner
                                                timing report with no exception on that path
Only released SRAM shapes                       ``scripts/check_sram_release.py`` on the netlist, DEF and GDS
Insertion delay, skew, utilization, pin sides,  project scripts, in CI up to placement and on the final
macro orientation, chains, layers               layout
=============================================== ==========================================================

The reference model in ``model/acxmodel`` is bit-exact for every result the
ports show. It writes the testbench's expected results into ``tests/cases``
and is itself checked against a floating-point MDCT and an exhaustive search.
