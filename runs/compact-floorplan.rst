Compact derivative: floorplan candidates
========================================

The derivative's floorplan was chosen between three candidates that differ
only in what the central band holds. Each was built with the derivative's
settings of commit ``4dc6f2e`` through global placement, timing repair and the
place step's global route, which for this level runs at the route stage's
capacities (``make compact-candidates`` for ``plan`` and ``released_band``,
``make compact-place`` for the chosen one):

============== ==============================================================
Candidate      Central band
============== ==============================================================
plan           host interface, search address generator and sequencer, the
               plan's first candidate (``flow/levels/candidates/plan.tcl``)
released_band  host interface and search address generator, the released
               block's contents (``flow/levels/candidates/released_band.tcl``)
chosen         host interface, search address generator and butterfly
               (``flow/levels/acx_compact.tcl``)
============== ==============================================================

Everything else is common: the codebook column west, the frame-buffer banks
stacked east in facing pairs across two pin channels, the coefficient memory
at the north edge of the middle, the strips kept free of cells beside and
above the column and in the back channel, routability-driven placement at the
route stage's capacities, and the frozen pin table.

Floorplan step
--------------

The floorplan step prints, before the spares (chosen candidate)::

    floorplan: cells 731660 um2 after scan replacement, macros 741090 um2
    floorplan: core 1854.24 x 1236.06 um, 2291952 um2, utilization 64.3%
    floorplan: lanes 0 and 1, 85930 um2, need a gap of 202.56 um
    floorplan: lanes 2 and 3, 85734 um2, need a gap of 202.15 um
    floorplan: pin channel of banks 0 and 1, 7085 um2 of read registers, needs 44.29 um, has 103.12 um
    floorplan: pin channel of banks 2 and 3, 6991 um2 of read registers, needs 43.97 um, has 103.12 um
    floorplan: lane gaps 206.30 and 202.52 um, central band 266.78 um, middle 612.80 um
    floorplan: pin channels 99.72 and 103.50 um, back channel 43.02 um, south strip 181.44 um
    spares: 29 groups, 406 cells, 58 flops on core_clk; 14 grid points on macros, 0 without room
    spares: cells 739395 um2 with the spares, utilization 64.6%

The patched synthesis counts 731,660 um2 of cells, a little more than the
731,334 um2 of the 1.3 netlist that the outline was derived from, so the start
is 64.3%. The spares and their ties add 7,735 um2. The central band is
266.78 um after row rounding on this netlist's lane areas.

Figures
-------

The tables below are written by ``python3 scripts/floorplan_record.py
build/acx_compact_plan build/acx_compact_released_band build/acx_compact
--names plan released_band chosen`` from the three builds. The overflow
counts tracks over the route stage's reduced capacity; what decides whether
the router can finish is the global router's own count of gcell edges short
of free tracks, quoted after the tables.

.. table:: Floorplan step

   =======================  =========  =============  =========
   Figure                   plan       released_band  chosen
   =======================  =========  =============  =========
   utilization              64.3%      64.3%          64.3%
   lane gap 0/1             206.30 um  206.30 um      206.30 um
   lane gap 2/3             202.52 um  202.52 um      202.52 um
   central band             266.78 um  266.78 um      266.78 um
   middle                   612.80 um  612.80 um      612.80 um
   pin channel 2/3          99.72 um   99.72 um       99.72 um
   pin channel 0/1          103.50 um  103.50 um      103.50 um
   back channel             43.02 um   43.02 um       43.02 um
   south strip              181.44 um  181.44 um      181.44 um
   lane_gap_0_1 members     4481       4481           4481
   lane_gap_2_3 members     4450       4450           4450
   central_band members     5059       1046           7300
   search_shared members    2094       2094           2094
   pin_channel_0_1 members  376        376            376
   pin_channel_2_3 members  363        363            363
   =======================  =========  =============  =========

.. table:: Global placement, before repair (cell area over free area)

   ===============  =============================  =============================  =============================
   Figure           plan                           released_band                  chosen
   ===============  =============================  =============================  =============================
   utilization      66.3%                          66.3%                          66.3%
   lane_gap_0_1     87,338 of 146,149 um2, 59.8%   87,770 of 146,149 um2, 60.1%   87,015 of 146,149 um2, 59.5%
   lane_gap_2_3     87,456 of 143,183 um2, 61.1%   87,750 of 143,183 um2, 61.3%   87,309 of 143,183 um2, 61.0%
   central_band     104,404 of 204,151 um2, 51.1%  29,117 of 204,151 um2, 14.3%   105,350 of 204,151 um2, 51.6%
   middle           413,738 of 672,139 um2, 61.6%  476,561 of 672,139 um2, 70.9%  413,277 of 672,139 um2, 61.5%
   pin_channel_0_1  8,372 of 34,789 um2, 24.1%     8,413 of 34,789 um2, 24.2%     8,344 of 34,789 um2, 24.0%
   pin_channel_2_3  8,096 of 33,215 um2, 24.4%     8,214 of 33,215 um2, 24.7%     8,150 of 33,215 um2, 24.5%
   south_strip      47,340 of 71,429 um2, 66.3%    52,371 of 71,429 um2, 73.3%    47,437 of 71,429 um2, 66.4%
   ===============  =============================  =============================  =============================

.. table:: Placement and repair, slow corner

   =========================  ==================  ==================  ==================
   Figure                     plan                released_band       chosen
   =========================  ==================  ==================  ==================
   worst slack before repair  -1.22 ns            -1.16 ns            -2.44 ns
   worst slack after repair   1.17 ns             0.14 ns             0.80 ns
   wns after repair           0.00 ns             0.00 ns             0.00 ns
   tns after repair           0.00 ns             0.00 ns             0.00 ns
   design area                1,534,863 um2, 67%  1,536,055 um2, 67%  1,534,823 um2, 67%
   =========================  ==================  ==================  ==================

.. table:: Global route of the placement

   ================  ======================================  ======================================  ======================================
   Figure            plan                                    released_band                           chosen
   ================  ======================================  ======================================  ======================================
   total overflow    36,382                                  960                                     2,611
   tightest area     (734.4, 460.8) (763.2, 489.6) um, 881%  (849.6, 849.6) (878.4, 878.4) um, 122%  (792.0, 878.4) (820.8, 907.2) um, 133%
   die above 100%    24.6%                                   11.0%                                   8.0%
   total wirelength  7,362,466 um                            5,631,720 um                            5,879,600 um
   ================  ======================================  ======================================  ======================================

Overflow of the global route of plan, usage over capacity summed per 200 um tile, north up::

   y \ x     0  200  400  600  800 1000 1200 1400 1600 1800
    1200     .    .    .    .    .    .   -7   85    .    .
    1000     .   38   31  586  309    .   88  231    .  119
     800   938  349  455 1427 1874   -4   -5    5    .  115
     600   589  249  319 2818 6754  136   -3    .    .  176
     400  1999 1406 1411 3230 5575  149  -15    7    .  145
     200   675  448  427  464  380    2    5    .   50    .
       0    16  102   61   98   47    .    .    .    4    .
   10515 markers, 34358 tracks over capacity

Overflow of the global route of released_band, usage over capacity summed per 200 um tile, north up::

   y \ x     0  200  400  600  800 1000 1200 1400 1600 1800
    1200     .    .    .    .    .    .    4   26    .    .
    1000     .    .    .   27   73    .   60   58    .   46
     800     .    .    .   38  123   13    .    2    .   39
     600     .    .    .    .   -1   -1    9    1    .   77
     400     .    .    .    .   82   37   46   13    .   64
     200     .    .    .    .   24    .    .    .    .    .
       0     .    .    .    .  -12    .    .    .    .    .
   615 markers, 848 tracks over capacity

Overflow of the global route of chosen, usage over capacity summed per 200 um tile, north up::

   y \ x     0  200  400  600  800 1000 1200 1400 1600 1800
    1200     .    .    .    .    .    .    .   26    .    .
    1000     .    .    .  306  280    .  190  198    .   92
     800     .    .    1  393  331    .    .    .    .    .
     600     .    .    .    .   14    3    4    .    .    .
     400   466    .    .    .   31    .    .    .    .    .
     200   151    .    .    5    3    .    .    .    .    .
       0     .    .    .    1    .    .    .    .    .    .
   909 markers, 2495 tracks over capacity

.. table:: Worst path of the slow-corner setup report

   ==========  =============================================================  =============================================================  =============================================================
   Figure      plan                                                           released_band                                                  chosen
   ==========  =============================================================  =============================================================  =============================================================
   startpoint  ``u_fbuf.g_bank[3].u_sram.u_macro``                            ``u_fbuf.g_bank[3].u_sram.u_macro``                            ``u_fbuf.g_bank[3].u_sram.u_macro``
   endpoint    ``u_fbuf.g_bank[3].u_sram.u_guard.rdata[13]$_DFF_P_``          ``u_fbuf.g_bank[3].u_sram.u_guard.rdata[26]$_DFF_P_``          ``u_fbuf.g_bank[3].u_sram.u_guard.rdata[31]$_DFF_P_``
   path group  core_clk, rising edge-triggered flip-flop clocked by core_clk  core_clk, rising edge-triggered flip-flop clocked by core_clk  core_clk, rising edge-triggered flip-flop clocked by core_clk
   slack       1.17 ns                                                        0.14 ns                                                        0.80 ns
   ==========  =============================================================  =============================================================  =============================================================

.. table:: Clock trunk reach, Manhattan from the core centre

   ===========================  =======  =============  =======
   Figure                       plan     released_band  chosen
   ===========================  =======  =============  =======
   core_clk pin to core centre  1496 um  1496 um        1496 um
   north-west sinks             1549     1171           1332
   north-west centroid          693 um   711 um         696 um
   north-east sinks             1096     1334           1348
   north-east centroid          565 um   512 um         603 um
   south-west sinks             1645     1420           1465
   south-west centroid          741 um   771 um         734 um
   south-east sinks             2322     2687           2467
   south-east centroid          759 um   748 um         748 um
   ===========================  =======  =============  =======

A geometric figure of the placed layout, not of a clock tree. The sinks are the flip-flops and macros whose clock pin traces to core_clk, split at the core centre, and each centroid row gives the distance to their centroid (left out: plan 134 on ring_clk; released_band 134 on ring_clk; chosen 134 on ring_clk).

The global router's judgement of each candidate (``GRT-9012`` of the place
step's log; the released band's run printed none)::

    plan:   25% of the die asks for more than detailed routing can fill, up to 881% near (734.4, 460.8) um.
            With 31208 tracks over 115% and 8460 gcell edges short of free tracks, it is unlikely to close
    chosen: 8% of the die asks for more than detailed routing can fill, up to 133% near (792.0, 878.4) um.
            With 840 tracks over 115% and 0 gcell edges short of free tracks, most such dies close

Pictures
--------

Each candidate's global placement, before repair, drawn by
``scripts/floorplan_image.py``:

.. image:: ../doc/images/compact-plan.png
   :width: 600
   :alt: global placement of the plan's candidate

.. image:: ../doc/images/compact-released_band.png
   :width: 600
   :alt: global placement with the released band's contents

.. image:: ../doc/images/compact-chosen.png
   :width: 600
   :alt: global placement of the chosen candidate

Choice
------

The plan's candidate cannot be routed. The sequencer shares 1,116 nets with
the register file, which stays in the middle, and the band opens only to the
east, through a mouth of 267 um. The global route overflows around that mouth
and over the codebook banks on either side of it by tens of thousands of
tracks, with 8,460 gcell edges short of free tracks.

The released block's band holds 29,000 um2 of cells in 204,000 um2, and the
cells outside the regions then need 73% of their free area. The placer cannot
place them at the derivative's density, the middle reaches 70.9% and the
south strip 73.3% at global placement, both over the 70% ceiling, and its
worst slack after repair is 0.14 ns.

The chosen candidate puts the butterfly in the band. Of the units, it is the
largest that has few nets to the rest (about 74,000 um2 and 327 nets), so the
band's mouth carries them and the host interface's nets without crowding.
Every region stays at or under 66.4% at global placement, the middle at
61.5%, no gcell edge is short of free tracks, and the worst slack after
repair is 0.80 ns. Its clock trunk reaches the same centre as the others
(1,496 um from the pin) and its quadrants' sinks lie 603 to 748 um from the
centre.

Arrangements tried and not kept
-------------------------------

Three settings were tried in development runs whose settings are not kept, so
their figures are not given here. With the butterfly in the middle and no
strips kept free, the route stage's global route of the first routed attempt
failed on the standoffs west of and above the codebook column and in the back
channel, where the placer had stranded sequencer, ring and transform cells;
the strips kept free of cells come from that run. A strip above the codebook
column for the ring node, the core registers and the BIST controller crowded
the routes over the column toward the memories. A band fenced only at its
west end, with the rest left to the middle's cells, crowded the band's mouth
as the plan's candidate does.
