Design review
=============

The plan was reviewed before design work against the requirements, with cases
worked through using the kit's Liberty and LEF figures. A second reading of the
plan added cases S1 to S3. Each row gives the failing case, its severity, the
fix taken into the specification, and the test or run in this repository that
covers it. A row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - FFT stage 0 to stage 1 bank conflict. A stage-1 read pair shares address
       bit 0 and takes both banks of that bit, while each stage-0 write pair
       takes one bank of each, so every overlapping cycle conflicts.
     - serious
     - stage 1 starts only when stage 0's last write is issued (drain of
       ``D`` = 7 cycles in the budget)
     - bank assertion in ``acx_fbuf``, on in ``tb/unit/xform_agu_tb.sv``
       through a whole MDCT and in every top testbench run
   * - R2
     - Overlapped searches mix candidates when lanes drift apart through
       different abort rates, or when banks hold unequal counts at 3 or 5
       lanes.
     - serious
     - search parity bit on every codeword, two running bests, no lane more
       than one search ahead; search time ``2 * ceil(1024 / VQ_LANES)``
     - ``tb/unit/vq_tb.sv`` and the ``search`` run of ``tb/acx_tb.sv``:
       drifting lanes, winner in each lane's last row, tie case against the
       model
   * - R3
     - Fold terms overflow 16 bits: ``x[127] = x[128] = -32768`` gives a fold
       term of 46,341.
     - serious
     - fold terms at half scale, block exponent starts at 1, one-bit
       pre-twiddle scale
     - ``model/check_fold.py``, ``model/check_mdct.py``, and the ``scaling``
       run (full-scale DC and low-frequency sine)
   * - R4
     - A registered ready on a sending handshake repeats every beat (A A B B).
     - serious
     - ``host_rsp_ready`` and ``m_axis_tready`` drive the output registers'
       load enable directly
     - protocol checkers in the ``protocol`` run, ``tb/unit/host_if_tb.sv``,
       ``tb/unit/stream_out_tb.sv``
   * - R5
     - BIST takes the macros from under live traffic, and in shift mode the
       BIST pin registers toggle ``A_BIST_EN`` every cycle.
     - serious
     - entry and exit sequence with ``bist_ready``, idle cycles around the
       change, macro enables held low while ``scan_en`` is high
     - assertion in ``acx_sram_guard`` (every wrapper); ``bist`` run raises
       ``bist_en`` during an FFT stage, a search and a codebook write;
       ``tb/unit/bist_ctrl_tb.sv``
   * - R6
     - A ring reset during a configuration write could write zeros or
       metastable bits into the core, and the mirror case for status during a
       core reset.
     - serious
     - held-data registers without reset, requester waits for acknowledge low
       after its reset, minimum reset lengths that cover the handshake
     - ``tb/unit/ring_tb.sv`` sweeps ``ring_rst_n`` over every core-clock
       phase of a write and ``core_rst_n`` over a status read; ``ring`` run
   * - R7
     - The VQ lane loop (difference, square, sum, compare, select) is about
       9.8 ns at the slow corner.
     - serious
     - two codewords interleaved in each lane, so the compare and select have
       their own cycle
     - slow-corner timing of the lane paths on the routed layout
       (``scripts/report_paths.tcl``, ``runs/paths.rst``); ``search`` run with
       a search of 271 cycles where every codeword is abandoned
   * - R8
     - BIST read path from the south frame-buffer banks to registers at the
       north pins misses the slow corner by 0.2 to 0.4 ns.
     - serious
     - BIST read data taken from the read registers beside each macro, one
       more cycle of BIST read latency (3 cycles)
     - func-mode slow-corner report on the routed layout: no path from a
       macro's ``A_DOUT`` reaches the BIST read multiplexer, and the read
       registers reach it with slack to spare (``runs/paths.rst``); ``bist``
       run checks the latency
   * - R9
     - Pre-twiddle bank conflict with fold words at ``base + p``: no visiting
       order avoids it.
     - moderate
     - fold word ``p`` at ``base + (p XOR 1)``, fold areas of opposite parity,
       ``n`` visited alternately from the two halves
     - bank assertion through the pre-twiddle pass in
       ``tb/unit/xform_agu_tb.sv`` and the top testbench
   * - R10
     - A stage's scale cannot depend on the whole stage if the next stage
       starts before the last result is written.
     - moderate
     - overflow detector beside the butterfly and a gap at each stage boundary
       (20 cycles in the budget, total 767)
     - ``tb/unit/xform_scale_tb.sv``: the stage's only large value comes from
       its last butterfly
   * - R11
     - A core reset alone loses accepted host requests and cuts output packets
       without ``tlast``.
     - moderate
     - accepted requests are discarded by specification, a sticky flag in the
       ring domain records the reset, the first word of every packet is marked
       in ``m_axis_tuser``
     - ``resets`` run: core reset in each cycle of a request and mid-packet on
       both streams, first access after release
   * - R12
     - The west column did not fit as drawn: lanes need about 115 um, outer
       lanes cannot route across a bank, and the 256x32 macro does not fit the
       centre.
     - moderate
     - codebook pairs facing each other across lane gaps, running best at the
       east end, coefficient memory at the north edge above the column
     - ``scripts/check_floorplan.py`` in CI (pin-edge facing, gap widths);
       the routing overflow that the first floorplan met in the central band
       and its fix (``runs/band-congestion.rst``)
   * - R13
     - A tree from the south-east corner to the north-west sinks through one
       clock gate reaches about 2.9 ns against 2.7 ns.
     - moderate
     - pre-placed trunk to the four quadrant centres, tree builder spans about
       500 um, gates near their leaves
     - ``scripts/check_clock_tree.tcl`` (``make clock-tree``) at every corner
       and mode over every register and macro clock pin
   * - R14
     - The standard-cell area estimate was 10 to 15% low.
     - moderate
     - planning figure 680,000 um2, outline derived from the frozen netlist
       at 52% and then fixed in the floorplan settings
     - synthesis area report by unit (``runs/sizing.rst``), starting
       utilization band of the floorplan step and check
   * - S1
     - A one-bit scale per FFT stage with a free-top-bit threshold overflows:
       a butterfly can grow a component by 1 + sqrt(2), so two 0.98+0.98j
       words meeting with twiddle exp(-j pi/4) give 1.18 after the scale.
     - serious
     - a stage is scaled unless every input component is below 11,264
       (0.34375 of full scale), which keeps ``|z| <= 1``; rounding excess
       saturates
     - directed case in ``tb/unit/xform_scale_tb.sv`` and the ``scaling`` run
   * - S2
     - A late host lets the next block's fold words overwrite the previous
       block's before the second channel's MDCT has read them, with no error.
     - serious
     - the first fold write of a block waits while the frame before is pending
       on either channel; ``FRAME_DONE`` releases a frame the host skips
     - ``tb/unit/stream_in_tb.sv`` and the ``frames`` run (delayed and skipped
       MDCTs)
   * - S3
     - An asynchronous core reset during a macro access can corrupt SRAM
       contents, which RTL simulation does not show.
     - moderate
     - the specification leaves every SRAM undefined after a core reset; the
       PCM input stays disabled until the host reloads the tables and enables
       it, and PCM history restarts
     - ``frames`` run reloads the tables after a core reset; the testbench
       cannot scramble the macros because it may not reach inside the design,
       so the corruption itself is not simulated

Release 1.1
-----------

The clock-gating plan of release 1.1 was read in the same way against the
released RTL, with cases worked through by hand and no flow or simulation run.
Rows P1 to P6 give what was found and where it is covered.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A search gate open only during a search loses every ``CB_WRITE``,
       which loads the address generator with no search active, and the
       third lone search never starts, because ``search_load`` clears
       ``issued`` and loads the start best while ``active`` is still low.
     - serious
     - the address generator and running-best gates also open on
       ``start_accept`` and while a host codebook access is granted or staged
     - ``tb/unit/gating_tb.sv``: ``CB_WRITE`` then ``CB_READ`` of every bank
       with no search, and three lone searches in a row; the ``workload``
       and ``search`` runs of the top testbench; assertion in ``acx_vq``
   * - P2
     - A transform gate open only during a pass hangs a ``VBFLY``, whose
       operands and butterfly must load outside any pass.
     - serious
     - the datapath gate is also open from ``vb_valid`` until the result
       has left the butterfly
     - ``tb/unit/gating_tb.sv``: ``VBFLY`` after an MDCT and right after a
       reset; the ``scaling`` and ``protocol`` runs; assertions in
       ``acx_xform``
   * - P3
     - A codebook read register gated with its lane returns a stale
       codeword to BIST or ``CB_READ`` with no search running, and a lane
       gate that closes when no rows are left scores the last three
       codewords from stale registers.
     - serious
     - each read register has its own gate, open in the cycle after any read
       of its macro, and a lane gate stays open until the lane's fetch,
       held, queue, continuing and half-valid flags are all low
     - ``tb/unit/gating_tb.sv``: BIST read-back of every codebook bank right
       after a search, and searches won by the last codeword of a lane; the
       ``bist`` and ``search`` runs; assertion in ``acx_vq_lane``
   * - P4
     - Registers that loaded every cycle in 1.0 hold while gated, so the
       next-state functions differ from 1.0 in idle cycles and a register by
       register equivalence cannot pass.
     - serious
     - equivalence with 1.0 is shown at the ports with registers unpaired,
       and every register whose idle content differs is listed with the
       reason that nothing reads it
     - ``make equiv-release`` and ``make lockstep`` (``runs/equiv-release.rst``);
       the top testbench on the RTL and on every netlist that sign-off
       simulates
   * - P5
     - A gate and the buffer it needs put gated leaves about 0.29 ns after
       ungated ones at the slow corner, which takes the skew from 0.445 ns
       to about 0.73 ns against 0.6 ns.
     - moderate
     - the tree is rebalanced for the gate stage: gates below the quadrant
       taps beside their groups, one subtree a gate, early sinks delayed
     - ``scripts/check_clock_tree.tcl`` (``make clock-tree``) at every corner
       and mode, gated leaves and macro clock pins included, with the clock
       slew at every tree pin
   * - P6
     - Removing about 1,630 enable multiplexers takes the starting
       utilization below 51%, where the floorplan step stopped.
     - moderate
     - the outline stays the locked die; the check holds it to its 1.0
       derivation, fails above 53% and reports a lower figure without
       failing
     - ``scripts/check_floorplan.py`` in ``make check``, with the bad input
       ``tests/cases/utilization_doubled`` (cells counted twice)

Release 1.2
-----------

The plan for the tape-out database (frozen pins, spare cells, a clock-path
transition limit, timing models of both modes, the ``resets`` run and a
second equivalence attempt) was reviewed before layout work, and gave cases
Q1 to Q5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - Spare scan flops are caught by scan stitching, which takes every scan
       flop after the first global placement. A spare on ``core_clk`` would
       be stitched with its scan enable tied, so every bit behind it reads a
       constant in shift, and one left out fails the floorplan check's rule
       that every scan flop is in a chain.
     - serious
     - spares are named ``spare_``; stitching and the chain rule skip the
       prefix, and the floorplan check holds each spare's inputs on tie
       cells and its outputs open
     - ``make scan-shift`` through all eight chains with the spares in;
       ``scripts/check_floorplan.py`` on ``tests/cases/spare_in_chain``
   * - Q2
     - A spare flop hung on the nearest ungated leaf buffer takes a clock net
       past the fanout limit of 8, which sign-off holds on clock nets, and
       adds about 35 ps of slew at the slow corner.
     - serious
     - spare flop clock pins join ``core_clk`` before the tree is built, so
       the tree builder clusters and balances them with the other sinks
     - sign-off ``electrical``; ``make clock-tree`` with skew and insertion
       counted over the spare clock pins
   * - Q3
     - The clock-path transition limit has no insertion budget. Slow-corner
       insertion is 2.539 ns against 2.7 ns, and one more ``sg13g2_buf_8``
       stage costs 0.1 to 0.19 ns there.
     - moderate
     - the slew is cut at the same tree depth by larger drivers and shorter
       upper nets, and the tap padding is derived again
     - ``make clock-tree`` at every corner and mode: insertion, skew and
       slew at every tree pin, with the slow-corner insertion in the record
   * - Q4
     - The second equivalence attempt cannot close as first worded. Equality
       while a gate's enable is set is false for ``bist_bus_addr`` in the
       first cycle after ``bist_en`` rises, and five units differ at their
       own ports in idle traces, so plain unit port checks do not compose.
     - moderate
     - a relation holds while the read qualifier is set and in the cycle
       after the gate's enable was set; unit outputs are compared under
       their qualifier; only relations proved inductive reach the checker
     - ``runs/equiv-release.rst``, second attempt, with each relation's
       proof and a planted wrong relation that fails
   * - Q5
     - Twice the spare density over the sequencer cannot be found by query
       before global placement, since the sequencer has no region and its
       cells are not placed when the spare grid is laid.
     - moderate
     - the dense grid covers the centre channel that the floorplan derives
       between the codebook column and frame-buffer bank 0, and the central
       band of the host interface
     - spare report by type and location (``runs/spares-1.2.rst``) beside
       the floorplan picture

Functional review of release 1.2 against the interface
------------------------------------------------------

Release 1.2 is the tape-out database. Each row below is a case in which its
RTL, and so its silicon, departs from the interface, with the fix taken into
release 1.3 and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - BIST entry cuts a request in progress, where the interface and the
       integration notes have it finish first. Every memory grant stops as
       soon as ``mem_hold`` rises, and the sequencer's ``mem_idle`` counts
       only reads already granted, so ``bist_ready`` rises inside a started
       request, which resumes after BIST on the BIST patterns. A ``SEND_FB``
       of 128 words with ``bist_en`` raised at its tenth grant sends words 10
       to 127 from the patterns, with ``tlast`` on word 127 and nothing
       flagged. A ``VLOAD``, a read waiting for its grant (``FB_READ``,
       ``CM_READ``, ``CB_READ``, returning data from after BIST) and a write
       waiting for its grant (``FB_WRITE``, ``VSTORE``, ``CM_WRITE``,
       ``CB_WRITE``, landing on the pattern) fail the same way.
     - serious
     - release 1.3, a metal-only ECO made by the ECO's RTL patch. A started
       request with a memory access keeps its grants, the PCM input's
       request is masked by ``mem_hold``, every arbiter select follows the
       grant, and ``mem_idle`` stays low until the started request has no
       access left. The integration notes ask a chip with 1.2 silicon to let
       the block go idle before it raises ``bist_en``.
     - ``bist_busy`` run of the top testbench in the ECO's test patch, which
       fails on the 1.2 RTL and netlist and passes on the patched RTL and
       the ECO netlist (``make eco-busy``, ``runs/eco-1.3.rst``)
   * - F2
     - A host ``FB_WRITE`` or ``FB_READ`` of a word that the PCM input is
       staging or folding (``0x000`` to ``0x27F``), or a ``CM_WRITE`` of the
       window word that the input is reading, can land before or after the
       input's access. The interface stated neither the outcome nor that the
       order is free, so a host could not tell, for example, which word a
       staging word written during a block is folded from.
     - moderate
     - The frame-buffer and coefficient-memory maps of the interface state
       the order as free and what holds either way. A read returns the word
       from before or after the input's write, the word ends as the later of
       the two writes, a pair is folded from the word that the read-back
       finds, and a window word written during its read folds the pair with
       the old or the new word for both channels. The RTL is unchanged.
     - ``tb/unit/pcm_host_tb.sv``, which sweeps each kind of request over the
       input's access, accepts only those outcomes and requires both orders.
       It fails on RTL copies that drop a host write meeting the input
       (``tests/cases/stream_edges_bad``)
   * - F3
     - Three same-edge events of the stream control have an outcome in the
       streams section of the specification and none in the interface:
       ``FRAME_DONE`` on the edge that grants a block's last fold write, a
       PCM word transferred on the edge that applies a restart, and a framing
       error found on the edge of its clear. The specification gave the last
       of these only by implication.
     - low
     - The interface gives the edge on which ``STREAM_CTRL`` and
       ``FRAME_DONE`` act, which is the edge from which their result is
       presented when no earlier result waits, and the three outcomes. The
       new frame stays pending, the word is discarded with the queue, and the
       flag is cleared with the word's error lost. The streams section now
       states the last outcome. The RTL is unchanged.
     - ``tb/unit/stream_edges_tb.sv`` drives each case on its exact edge and
       the edges on either side, and fails on an RTL copy edited to give the
       other outcome (``tests/cases/stream_edges_bad/run.sh``).
       ``pcm_host_tb`` checks the restart's edge at the ports

Review of the release 1.3 plan
------------------------------

Release 1.3 is a metal-only ECO of the BIST entry on the routed 1.2 database.
The RTL stays that of 1.2, and the ECO's RTL and test changes are kept as
patches. The review of its plan gave cases E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The idle flag can be stale on the edge where a request starts.
       ``start`` is computed with ``mem_hold`` still low, so when that edge
       also samples ``bist_en`` the controller reads ``mem_idle`` in the next
       cycle, which still shows the cycle before the start. ``VSTORE`` raises
       its request a cycle after ``start``, which widens the window to two
       edges.
     - serious
     - ``mem_idle`` is cleared on the edge that starts a request with a
       memory access and in the cycle in which ``VSTORE`` reads its
       register, and stays low while an access is left or a read is
       outstanding
     - ``bist_busy`` run steps the rise of ``bist_en`` one cycle at a time
       from acceptance to the last access, for every request kind
       (``runs/eco-1.3.rst``)
   * - E2
     - Arbiter selects that follow the PCM input's request instead of the
       grant misroute a started request once the input is held. A
       ``SEND_FB`` granted while a PCM read is held returns its word as PCM
       data, and a held PCM write turns a granted read into a write.
     - serious
     - every select of the frame-buffer and coefficient-memory arbiters
       (write enable, address, data, read-return tag) follows the PCM
       request masked by ``mem_hold``, which also gates the grant, and
       ``mem_hold`` leaves the grant condition. The codebook port's host
       grant loses its ``mem_hold`` term.
     - ``bist_busy`` run with PCM arriving so that a read and a write of the
       input are both held at entry
   * - E3
     - The plan does not say exactly what runs under the hold and what
       waits. A ``VQ_SEARCH`` that the sequencer holds but the search unit
       has not taken cannot count as work to finish, because the unit takes
       no search under ``mem_hold`` and the entry would never end. The
       transform cannot wait, because its ports bypass the arbiter and its
       coefficient reads always win.
     - serious
     - a started request with a memory access, the transform and a search
       already taken run to completion. The PCM input, a ``VQ_SEARCH`` not
       yet taken and every request not started wait through BIST, and new
       requests are queued up to the queue's depth. The interface states
       both groups.
     - ``bist_busy`` run: entry during an ``MDCT``, with a search waiting to
       be taken, and with three back-to-back searches
   * - E4
     - Two searches in flight take about
       ``2 * 2 * ceil(1024 / VQ_LANES) + 19`` cycles to finish (about 1,040
       at four lanes), more than the 1,000 cycles that the interface gave as
       the longest entry.
     - moderate
     - the interface gives the bound of each case: 20 cycles for an idle
       block, 1,000 during an ``MDCT``, 280 for any other request with
       ``m_axis_tready`` high, and 1,420, 1,076 and 872 cycles with two
       searches in flight at three, four and five lanes
     - ``bist_busy`` run measures every entry against its stated bound
   * - E5
     - A lockstep of the patched RTL against 1.2's cannot be equal over the
       ``bist`` run. Where 1.2 entered with a codebook write held, the
       patched design writes first and raises ``bist_ready`` later, and a
       bus read returns the new codeword.
     - moderate
     - none in the design, because the difference is the fix. The lockstep
       runs over the runs that raise ``bist_en`` only on an idle block, and
       over the ``bist`` run up to its first rise of ``bist_en``, with the
       expected difference recorded.
     - lockstep of the patched RTL against 1.2's (``runs/lockstep-1.3.rst``)

Review of the release 1.4 plan
------------------------------

Release 1.4 adds the compact derivative ``acx_compact``, the function of
release 1.3 on a smaller outline, beside the two released levels. The review
of its plan gave cases G1 to G6. For G1 the fix taken in the layout differs
from the plan's, and the row gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The middle region is over its own 70% ceiling. On the 1.1 netlist
       after scan replacement the units placed there take about
       535,000 um2 of about 741,600 um2 of free area (72%) before any
       buffer, and the cells of release 1.2 grew by 22.5% from floorplan to
       final. The central band holds 26,600 um2 in 200,349 um2 (13%), and
       the block's 60% rule on placed utilization fails at once at 64.2%.
     - serious
     - The plan moved the sequencer into the central band. Laid out, that
       candidate overflowed the global route at the band's mouth by
       tens of thousands of tracks, with 8,460 gcell edges short of free
       tracks, because the sequencer shares 1,116 nets with the register
       file in the middle and the band opens only east through its 267 um
       mouth. The butterfly (``u_xform.u_bfly``, about 74,000 um2 with 327
       nets to the rest) went into the band instead. As the plan asked,
       region density is measured at global placement before repair, and
       the level has its own whole-core ceiling of 70% in place of the 60%
       rule. The middle is then 61.5% and no region is over 66.4%.
     - ``region_density`` and ``utilization_global`` of the floorplan check
       on the derivative (``make compact-check``), which fail on the bad
       copies ``dense_region`` and ``doubled_cells`` of
       ``tests/cases/compact_floorplan_bad``. The region densities are in
       ``runs/compact-floorplan.rst``
   * - G2
     - The rebuild rule proves too little. The ECO level reruns the finish
       step and the GDS merge, so a shared edit to either leaves the md5 of
       the 1.2 DEF equal while the GDS and the 1.3 database change.
     - serious
     - the final DEF, netlist and GDS of both released levels (the 1.2
       database and the 1.3 ECO) are compared with release 1.3's, the DEF
       and netlist by md5 and the GDS by a sha256 over its layout content
       (``scripts/gds_digest.py``), since the GDS bytes carry the time of
       writing. Release 1.4 compared the GDS with ``strmcmp`` against stored
       copies, and from release 1.5 the derivative's files are held the
       same way to release 1.4's
     - ``make released-compare``, which ``make signoff`` runs first, against
       ``tests/fixtures/released/digests.txt``. ``tests/cases/released_bad``
       shows it failing on a DEF with one component moved, a GDS with one
       shape moved, a missing file and a cut-off GDS. The release 1.4 result
       is in ``runs/release-1.4.rst`` and the digests in
       ``runs/released-digests.rst``
   * - G3
     - The derivative does not keep the requirements' outline (52% starting
       utilization, fixed at RTL freeze), and the plan called this only the
       die-area goal.
     - serious
     - the plan names the 52% outline as the one requirement that
       ``acx_compact`` does not keep, and the block delivered for the
       requirements stays ``acx`` and ``acx_eco1``
     - stated in the README, in the Floorplan section of the specification
       and in this table. ``make signoff`` signs off both released levels
       in the same run as the derivative (``runs/release-1.4.rst``)
   * - G4
     - The plan's second candidate (frame-buffer pairs north and south,
       sequencer and register file in the central band) cannot hold its
       contents, which need 108% of the band.
     - moderate
     - The plan's first candidate and two arrangements of the designers'
       own are compared at global placement and global route. With the
       sequencer in the band the route overflows at the band's mouth (G1).
       With the released block's band contents, the host interface and the
       address generator alone, the cells outside the regions fill 73% of
       their free area, more than the derivative's placement density allows,
       and the middle and the south strip reach 70.9% and 73.3%. The
       butterfly in the band is the arrangement taken.
     - ``make compact-candidates`` with the settings of
       ``flow/levels/candidates``, and the floorplan record
       ``runs/compact-floorplan.rst`` with each candidate's figures and
       pictures
   * - G5
     - In the stacked east column the frame-buffer pins lie up to 413 um
       inside the column, and a 40 um pin channel keeps 20 um of rows after
       the halos. Its read registers (64 scan flops, 4,413 um2) fill 53% of
       it.
     - moderate
     - The banks face in pairs across two pin channels that open west and
       take the stack's spare height. The floorplan step sizes each channel
       from its two banks' read registers at 70% density
       (``pin_channel_density``) and stops if the share is short. The
       channel of banks 0 and 1 is 103.50 um against the 44.29 um that its
       registers need, and that of banks 2 and 3 is 99.72 um against
       43.97 um.
     - ``region_density`` of both pin channels at global placement, and
       ``orientation`` with the bad copy ``flipped_macro``
       (``make compact-check``). The four-cycle path from the frame buffer
       to the operand register and its slack on the derivative come from
       ``make paths`` in ``make signoff-compact``: the frame-buffer macro
       into its read register keeps 1.189 ns at the slow corner, and the
       channels are 24.0% and 24.5% at global placement
       (``runs/release-1.4.rst``)
   * - G6
     - Three figures of the plan were wrong. The floorplan step runs before
       the spares, so it counts 1,472,424 um2 and 64.2%. The spares and
       their ties take 10,135 um2. The central band is 263.0 um after row
       rounding.
     - low
     - restated from the derivative's own run. On the synthesis of the
       patched RTL the floorplan step prints 731,660 um2 of cells,
       741,090 um2 of macros, 64.3% and a central band of 266.78 um. The
       spares step prints 29 groups and 739,395 um2 of cells with them, so
       they take 7,735 um2 with their ties
     - the floorplan step's printed figures in the floorplan record and in
       the Floorplan section of the specification. ``outline`` and
       ``utilization_start`` of the floorplan check, with the bad copy
       ``small_core``

Review of the release 1.5 plan
------------------------------

Release 1.5 adds the grade ``acx_fast``, the function of release 1.3 at
130 MHz on the released outline and pins. The review of its plan gave cases
H1 to H6. For H3 and H5 the layout closed the paths without the fix that the
plan names, and the rows give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - Port budgets scaled with the period (host 3.10/3.45 ns, streams
       4.16 ns) would let the grade sign off while a chip that delivers PCM
       at 4.7 ns fails at integration, because a flight time does not shrink
       with the block's clock.
     - serious
     - the grade's locked limits keep host 3.5/3.9, streams 4.7 and ring
       16 ns, lock the BIST bus at 3.5/3.9 ns like the host port, and keep
       scan at 40% of its chain's clock. The grade's functional constraints
       (``constraints/acx_fast/func.sdc``) source the block's port file
       unchanged. The PCM input and ``m_axis_tready`` are rows of the path
       report
     - sign-off ``timing`` and ``constrained`` on ``acx_fast`` with the
       locked limits. At sign-off the PCM input keeps +0.468 ns and
       ``m_axis_tready`` +0.606 ns (``runs/fast-paths.rst``)
   * - H2
     - A copy behind the wrong clock gate gives wrong results: a target copy
       on a lane's own gate misses the load on the edge that accepts a
       search on idle lanes, and a best copy on a lane's or pair's gate
       misses the INIT load and a lane's last winning codeword.
     - serious
     - each lane's target copy sits behind a gate of its own whose enable
       is the accepting edge's ``search_load[p]``, has no reset as the
       released target had none, and takes the same next state. No lane's
       pipeline gate clocks a copy. The grade makes no copy of the best
       (H3)
     - an assertion holds the four copies equal on every edge after reset.
       ``vq_tb`` gains the cases ``idle`` and ``lastidle``, which fail
       unless they reach their situation in both parities. ``make
       lockstep-fast`` finds every port equal to the 1.3 RTL's on every
       edge of all 11 top testbench runs, and ``make fast-mutants`` catches
       four mutants of the copies, a copy on its lane's gate among them
       (``runs/lockstep-1.5.rst``)
   * - H3
     - The running-best fix worked on the wrong half: the limiting path runs
       from a lane's ``result_key`` into ``best_key``, copies of
       ``best_key`` only split the load of the abort compares, and a serial
       tree of two-input minima does not fit the cycle.
     - moderate
     - the all-pairs compare with a one-hot select stays as released, and
       no copy of ``best_key`` is made, because both halves keep over 0.7 ns
       at sign-off without one. The path report splits the running best at
       its register
     - ``make paths`` and ``make fast-paths-place``: key to best +0.745 ns
       and best to decide +0.831 ns at sign-off, with no exception on these
       paths (``runs/fast-paths.rst``)
   * - H4
     - A 55% starting utilization would break the released rules that it
       claimed to keep (start at most 53%, placed at most 60%).
     - moderate
     - the released rules hold unchanged for the grade, and the growth is
       measured at its first placement: 51.3% at the floorplan step and
       53.4% placed, so neither rule binds
     - ``utilization_start`` and ``utilization_placed`` of the floorplan
       check on ``acx_fast`` (``make fast-check``, ``make signoff-fast``)
   * - H5
     - The path table began with the wrong family: the worst sign-off path
       of 1.2 was the BIST bus clock-gate enable from ``bist_en``, predicted
       at -0.34 ns at 130 MHz.
     - low
     - the gate-enable family is the first row of the path report. The
       tree step places the gate at the centre of its registers, 190 um west
       of the BIST pins, and the enable keeps +0.734 ns at sign-off, so the
       gate was not moved and ``bist_en`` is not registered
     - ``make paths`` with the gate-enable row, and sign-off's gating check
       (``runs/fast-paths.rst``)
   * - H6
     - CI was allowed about 25 minutes against the requirements' aim of 20.
     - low
     - the grade's steps run in CI beside the others, within about 20
       minutes in all
     - CI wall time in the release record (``runs/release-1.5.rst``)

Review of the release 1.6 plan
------------------------------

Release 1.6 adds the five-lane derivative ``acx_lanes5``, the function of
release 1.3 at five search lanes with ten macros on an outline of its own.
The review of its plan gave cases J1 to J3. For J1 the comparison of the
``search`` run cannot pass on the locked testbench and stays in as a listed
miss, and for J2 the plan's fix could not be routed, so the layout takes an
alternative with the coefficient memory on the east edge and bank 4 at the
south end of the column. The rows give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - The planned comparison with the four-lane 1.3 RTL fails on a correct
       design. A four-lane copy driven from the five-lane block's inputs
       drops or repeats requests, because the ``*_ready`` outputs and the
       BIST codebook map differ. BIST select 9 reads codebook bank 4 at five
       lanes and bank 0 at four, the ring's status reads see fewer frames
       because searches end sooner, and the requests that a reset cuts
       depend on the search time.
     - serious
     - the locked testbench runs once on each RTL at its own lane count, and
       the host results and output packets are compared in the
       ``workload``, ``protocol``, ``search``, ``scaling`` and ``frames``
       runs. The lane count in the ``ID`` result is the one stated
       difference. The BIST bus and the ring's status reads are left out,
       with their reasons in the rule and its record
     - ``make lanes5-compare`` (run record "Result comparison of the
       five-lane RTL with release 1.3"). It fails on
       ``tests/cases/lanes5_compare_bad``, which makes lane 4 report every
       codeword one index too high, with 23 differing search results. The
       ``search`` run cannot be compared, because the locked testbench
       builds its search codebooks and requests from the lane count, so it
       stays in as a listed miss with 245 differences, and the only searches
       compared are the 104 of the ``workload`` run. The BIST lanes bench
       reads bank 4 through select 9 at five lanes and fails on a controller
       without that select (``make lanes-check``)
   * - J2
     - The coefficient memory does not fit on the north edge east of the
       column. The middle between the column's east edge (834.88 um) and
       frame-buffer bank 0 (1,283.04 um) is 448.16 um wide, and the memory
       needs 496.64 um with its 40 um channels.
     - serious
     - the plan's fix, the memory under the north frame-buffer row reaching
       under bank 0, closed the middle beside the column, and its route
       stage failed (1,321 nets across an edge of 981 tracks around the
       north-west quarter). The memory stands instead on the east edge
       midway between the frame-buffer rows, pins down, beside the butterfly,
       with 371.88 and 376.40 um to the rows, and bank 4 at the south end of
       the column. The ring node, core registers and BIST controller have a
       region along the north edge of the middle, under their pins. The
       arrangement derives every channel and standoff from the macro places
       and stops when one is under 40 um
     - the floorplan step's channel figures on ``acx_lanes5``, narrowest
       40.32 um (the column's west standoff). ``make lanes5-channel-bad``
       requires the step to stop on a coefficient memory 30 um under the
       frame buffers (32.42 um after row rounding). The five-lane floorplan
       record compares four candidates at global placement and its global
       route at the route stage's capacities: the plan's first candidate
       overflows by 14,320 tracks with 3,655 gcell edges short, the chosen
       one by 1,928 tracks with 1 edge short
   * - J3
     - Two figures of the plan were loose. The central band is not about
       250 um, and the 410 cycles hold for the testbench figure, not for a
       lone search.
     - low
     - restated. The band is the width that the floorplan step derives from
       the lane areas, and the search time is given as the spacing of
       back-to-back results, the testbench figure and the time of a lone
       search, at the host port and inside the search unit. The plan's 417
       cycles are the time inside the search unit
     - the floorplan step prints a band of 244.10 um on this netlist's lane
       areas, with gaps of 202.52, 202.52 and 115.58 um. The plan's
       240.32 um came from its gaps of 206.30, 202.52 and 115 um. ``make
       lanes5-search-time`` (run record "Search time at five lanes") gives
       spacings of 409 and 411 cycles and ``FIGURE vq_search_cycles`` 409,
       the floor of the mean of 409.857 over seven spacings, and a lone
       search of 424 cycles from its acceptance at the host port to its
       result, 417 of them inside the search unit. :doc:`interface` gives
       these figures

One more case came up at the level's first sign-off, outside the review. The
locked top testbench's two ``resets`` runs check the first accesses after the
first reset, among them an ``ID`` request and a ring read of ``ID``, against
the testbench's default of four lanes, because that run reads the lane count
only after them. At five lanes both runs failed on a correct block, in
sign-off's bench and gate simulation and in every random start of ``make
resets-starts``, on the lane count field alone. The locked files stay as they
are. The level's copy of the testbench takes ``lanes5/tb.patch``, which sets
the default to ``ACX_VQ_LANES`` where the build defines it, and the level is
signed off with that copy. ``make lanes5-locked-resets`` runs the locked
testbench's two runs at five lanes, passes only while each fails on the lane
count field and nothing else, and keeps them as a listed miss
(``signoff/pending``, row ``lanes5-locked-resets``).
