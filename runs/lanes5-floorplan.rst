Five-lane derivative: floorplan candidates
==========================================

The five-lane derivative's floorplan was chosen among four candidates that
differ in where codebook bank 4 and the coefficient memory stand. Each was
built from the level's synthesis through global placement, timing repair and
the place step's global route by ``make lanes5-place
LANES5_BUILD=build/acx_lanes5_NAME
LANES5_SETTINGS=flow/levels/lanes5_candidates/NAME.tcl`` (``make
lanes5-candidates`` builds all four), with the candidates' settings and the
level's placement settings of the release commit, on the working tree of
commit ``dc4de60``:

================ ======================== ===========================================
Candidate        Codebook bank 4          Coefficient memory
================ ======================== ===========================================
plan             north end of the column  middle, 40 um under the north frame-buffer
                                          row, reaching under bank 0 (the plan's
                                          first candidate)
bank4_south      south end of the column  as in plan
north_coef_east  north end of the column  east edge, midway between the
                                          frame-buffer rows
coef_east        south end of the column  as in north_coef_east (chosen,
                                          ``flow/levels/acx_lanes5.tcl``)
================ ======================== ===========================================

Everything else is common: five banks in the west column from the south
standoff to the north standoff with the central band between the backs of
banks 1 and 2, lane gaps sized from the lanes' area, the search unit's shared
logic east of the column, the ring node, core registers and BIST controller in
a region along the north edge of the middle, the frame-buffer banks as in the
released block, the derived pins, and routability-driven placement at the
route stage's capacities.

First attempt
-------------

The first builds placed at the released block's settings, whose place step
routes at full capacity. At that capacity the plan's candidate overflowed by
1,362 (summed usage over capacity) and bank 4 at the south end by 699, both
mostly vertical routes crossing a codebook bank: the target nets, which drive
all five lanes, ran straight over bank 3 between the gap of lanes 2 and 3 and
lane 4's gap (plan) or over bank 2 (bank 4 south). Bank 4 at the south end
was taken through the clock tree, where its route stage's global route, at
the reduced capacities of ``routing_adjustments``, failed: the router counted
1,321 nets that must cross the edge of the area from (0, 1087.2) to
(1339.2, 1466.6) um against 981 tracks across it. That area, the north-west
quarter, holds the gap of lanes 2 and 3, bank 3, the ring node, core
registers and BIST controller and the north pins, and its only ways out are
the 40 um west standoff, the 100 um channel between the column and the
coefficient memory, and the 44 um channel between the memory and frame-buffer
bank 0, because the memory, reaching under bank 0, closes the middle at the
height of bank 2.

Two changes followed. Placement became routability-driven at the route
stage's capacities, so that the place step's global route shows what the
route stage will find, and the candidates with the coefficient memory on the
east edge, between the frame-buffer rows beside the butterfly that reads it,
were added, so that the middle stays open from the north edge to the south
strip.

Figures
-------

The tables below are written by ``python3 scripts/floorplan_record.py
build/acx_lanes5_plan build/acx_lanes5_bank4_south
build/acx_lanes5_north_coef_east build/acx_lanes5_coef_east --names plan
bank4_south north_coef_east coef_east``. The overflow counts tracks over the
route stage's reduced capacity. Region densities are the cells' area over the
free area of each region at global placement, before repair.

.. table:: Floorplan step

   =====================  ========================  ========================  ========================  ========================
   Figure                 plan                      bank4_south               north_coef_east           coef_east
   =====================  ========================  ========================  ========================  ========================
   utilization            51.7%                     51.7%                     51.7%                     51.7%
   lane gap 0/1           202.52 um                 202.52 um                 202.52 um                 202.52 um
   lane gap 2/3           202.52 um                 202.52 um                 202.52 um                 202.52 um
   lane gap 4             115.58 um                 115.58 um                 115.58 um                 115.58 um
   central band           244.10 um                 244.10 um                 244.10 um                 244.10 um
   middle                 448.16 um                 448.16 um                 448.16 um                 448.16 um
   narrowest channel      40.32 um                  40.32 um                  40.32 um                  40.32 um
   bank 4                 north end, R0             south end, MX             north end, R0             south end, MX
   coefficient memory     (935.04, 1058.40) um, R0  (935.04, 1058.40) um, R0  (1759.68, 725.76) um, R0  (1759.68, 725.76) um, R0
   lane_gap_0_1 members   4429                      4429                      4429                      4429
   lane_gap_2_3 members   4415                      4415                      4415                      4415
   lane_gap_4 members     2211                      2211                      2211                      2211
   central_band members   1181                      1181                      1181                      1181
   search_shared members  2789                      2789                      2789                      2789
   north_middle members   1736                      1736                      1736                      1736
   =====================  ========================  ========================  ========================  ========================

.. table:: Global placement, before repair (cell area over free area)

   =============  =============================  =============================  =============================  =============================
   Figure         plan                           bank4_south                    north_coef_east                coef_east
   =============  =============================  =============================  =============================  =============================
   utilization    53.6%                          53.5%                          53.6%                          53.6%
   lane_gap_0_1   86,503 of 143,183 um2, 60.4%   87,135 of 143,183 um2, 60.9%   86,402 of 143,183 um2, 60.3%   87,383 of 143,183 um2, 61.0%
   lane_gap_2_3   87,470 of 143,183 um2, 61.1%   86,946 of 143,183 um2, 60.7%   87,162 of 143,183 um2, 60.9%   86,977 of 143,183 um2, 60.7%
   lane_gap_4     44,478 of 74,981 um2, 59.3%    43,491 of 74,981 um2, 58.0%    44,268 of 74,981 um2, 59.0%    43,685 of 74,981 um2, 58.3%
   central_band   30,801 of 184,838 um2, 16.7%   30,885 of 184,838 um2, 16.7%   30,836 of 184,838 um2, 16.7%   30,957 of 184,838 um2, 16.7%
   search_shared  49,433 of 75,100 um2, 65.8%    49,040 of 71,931 um2, 68.2%    48,630 of 75,100 um2, 64.8%    49,481 of 75,100 um2, 65.9%
   north_middle   44,097 of 114,798 um2, 38.4%   43,683 of 114,798 um2, 38.1%   43,244 of 96,062 um2, 45.0%    43,059 of 96,062 um2, 44.8%
   middle         243,028 of 569,950 um2, 42.6%  234,092 of 569,950 um2, 41.1%  273,111 of 618,246 um2, 44.2%  275,010 of 618,246 um2, 44.5%
   south_strip    15,399 of 126,531 um2, 12.2%   31,747 of 126,531 um2, 25.1%   4,883 of 126,531 um2, 3.9%     847 of 126,531 um2, 0.7%
   =============  =============================  =============================  =============================  =============================

.. table:: Placement and repair, slow corner

   =========================  ==================  ==================  ==================  ==================
   Figure                     plan                bank4_south         north_coef_east     coef_east
   =========================  ==================  ==================  ==================  ==================
   worst slack before repair  -1.92 ns            -0.51 ns            -0.49 ns            0.48 ns
   worst slack after repair   0.94 ns             0.47 ns             0.93 ns             0.86 ns
   wns after repair           0.00 ns             0.00 ns             0.00 ns             0.00 ns
   tns after repair           0.00 ns             0.00 ns             0.00 ns             0.00 ns
   design area                1,692,966 um2, 54%  1,689,971 um2, 54%  1,692,373 um2, 54%  1,691,237 um2, 54%
   =========================  ==================  ==================  ==================  ==================

.. table:: Global route of the placement

   ================  ==========================================  ==========================================  ======================================  ====================================
   Figure            plan                                        bank4_south                                 north_coef_east                         coef_east
   ================  ==========================================  ==========================================  ======================================  ====================================
   total overflow    18,348                                      19,509                                      5,039                                   2,706
   tightest area     (1296.0, 1224.0) (1324.8, 1252.8) um, 203%  (1267.2, 1123.2) (1296.0, 1152.0) um, 200%  (43.2, 1137.6) (72.0, 1166.4) um, 125%  (43.2, 374.4) (72.0, 403.2) um, 115%
   die above 100%    5.1%                                        4.5%                                        1.3%                                    0.8%
   total wirelength  7,003,281 um                                6,825,823 um                                6,627,197 um                            6,361,113 um
   ================  ==========================================  ==========================================  ======================================  ====================================

Overflow of the global route of plan, usage over capacity summed per 200 um tile, north up::

   y \ x     0  200  400  600  800 1000 1200 1400 1600 1800 2000
    1400     .    .    .  -20   37  -60  669 -106  -37    .    .
    1200   -27    1   20   49 -166  -28  623  144 1879    7    .
    1000  1578  657  596  650 4196  239 1066 -108  -43   -1    .
     800   142   -4    6  478  849  -42  -68  -65  -10    .    .
     600   117    .    9    .   -8  -25  -47   -5   -5    .    .
     400   489    .    .    .   22   -3    .    .    .    .    .
     200   203    1   -5  215  183   -3    .    .    .    .    .
       0     .    .   29   37   15    .    .    .    .    .    .
   6177 markers, 14320 tracks over capacity

Overflow of the global route of bank4_south, usage over capacity summed per 200 um tile, north up::

   y \ x     0  200  400  600  800 1000 1200 1400 1600 1800 2000
    1400     .    4    2   -8  -18  -17  664 -215  -62    .    .
    1200     .   23    1  -38   -9  -62  320   14 1759    .    .
    1000  1074   47   79  399 5000  447 1010 -104 -138   -4    .
     800   451    .    .    .  199  -10  -58   16   -3    .    .
     600   609    .    .   22  293   -7  -18   -1    .    .    .
     400   112  -10  -17  362  288   -7    .    .    .    .    .
     200  1163   12   11  267  141    .    .    .    .    .    .
       0   -10   -5    .  106   64    .    .    .    .    .    .
   6072 markers, 14138 tracks over capacity

Overflow of the global route of north_coef_east, usage over capacity summed per 200 um tile, north up::

   y \ x     0  200  400  600  800 1000 1200 1400 1600 1800 2000
    1400     .    .    .    .   36    .    .    .    .    .    .
    1200    12  -10    3  412  238  -10    2    .    .    .    .
    1000  1262    .    1  239  190  -14   -5    .    .    .    .
     800   -36    .    .  167  383   80   21   -1    .    .    .
     600    12    .    .    .   -8    .    .    1    2    .    .
     400   707    .    .    .   16    .    .    .    .    .    .
     200   143    .    .  141   86    .    .    .    .    .    .
       0     .    .    .   18   14    .    .    .    .    .    .
   1828 markers, 4102 tracks over capacity

Overflow of the global route of coef_east, usage over capacity summed per 200 um tile, north up::

   y \ x     0  200  400  600  800 1000 1200 1400 1600 1800 2000
    1400     .    .    .    .    .    .    .    .    .    .    .
    1200     .    .    .  117  108    1   -1    .    .    .    .
    1000     1    .   -7  122  147   13    .    .    .    .    .
     800     .    .    .    .   13    2   -2   -4    .    .    .
     600   302    .    .    6   46   13   -5   -1    1    .    .
     400    59    1    .   84  100    .    .    .    .    .    .
     200   668    .    .   55   32    .    .    .    .    .    .
       0     .    .    .   39   18    .    .    .    .    .    .
   1325 markers, 1928 tracks over capacity

.. table:: Worst path of the slow-corner setup report

   ==========  ===============================================================  ===============================================================  =============================================================  =============================================================
   Figure      plan                                                             bank4_south                                                      north_coef_east                                                coef_east
   ==========  ===============================================================  ===============================================================  =============================================================  =============================================================
   startpoint  ``core_rst_n`` (input port clocked by core_clk)                  ``core_rst_n`` (input port clocked by core_clk)                  ``u_xform.u_operand.operand_b[2]$_DFFE_PP_``                   ``s_axis_tvalid`` (input port clocked by core_clk)
   endpoint    ``u_stream_out.m_axis_tuser[0]$_DFFE_PN0P_``                     ``u_vq.g_lane[3].u_lane.next_parity$_DFFE_PN0P_``                ``u_xform.u_bfly.p3_q[29]$_DFFE_PP_``                          ``u_stream_in.u_queue.s_axis_tready$_DFF_PN0_``
   path group  asynchronous, recovery check against rising-edge clock core_clk  asynchronous, recovery check against rising-edge clock core_clk  core_clk, rising edge-triggered flip-flop clocked by core_clk  core_clk, rising edge-triggered flip-flop clocked by core_clk
   slack       0.94 ns                                                          0.47 ns                                                          0.93 ns                                                        0.86 ns
   ==========  ===============================================================  ===============================================================  =============================================================  =============================================================

.. table:: Clock trunk reach, Manhattan from the core centre

   ===========================  =======  ===========  ===============  =========
   Figure                       plan     bank4_south  north_coef_east  coef_east
   ===========================  =======  ===========  ===============  =========
   core_clk pin to core centre  1756 um  1756 um      1756 um          1756 um
   north-west sinks             1596     1609         1740             1685
   north-west centroid          819 um   859 um       787 um           845 um
   north-east sinks             1518     1519         1459             1519
   north-east centroid          631 um   632 um       604 um           614 um
   south-west sinks             1724     1731         1649             1847
   south-west centroid          841 um   787 um       859 um           782 um
   south-east sinks             2205     2184         2199             1996
   south-east centroid          632 um   662 um       598 um           561 um
   ===========================  =======  ===========  ===============  =========

A geometric figure of the placed layout, not of a clock tree. The sinks are the flip-flops and macros whose clock pin traces to core_clk, split at the core centre, and each centroid row gives the distance to their centroid (left out: plan 134 on ring_clk; bank4_south 134 on ring_clk; north_coef_east 134 on ring_clk; coef_east 134 on ring_clk).

.. table:: Search distances, Manhattan

   ========================================  ===============  ===============  ===============  ===============
   Figure                                    plan             bank4_south      north_coef_east  coef_east
   ========================================  ===============  ===============  ===============  ===============
   target trunk reach, global placement      1317 um, lane 4  1269 um, lane 3  1316 um, lane 4  1340 um, lane 4
   target trunk reach, after repair          1315 um, lane 4  1261 um, lane 3  1311 um, lane 4  1316 um, lane 4
   lane 4 to running best, global placement  927 um           853 um           953 um           804 um
   lane 4 to running best, after repair      927 um           853 um           953 um           805 um
   ========================================  ===============  ===============  ===============  ===============

The trunk reach is the longest distance from an output pin of a target register (u_vq.target* or u_vq.g_lane*.u_lane.target*) to an input pin of a lane cell that it drives through buffers and inverters alone, scan inputs left out, with the lane of that cell. The distance to the running best is between the centroids of lane 4's result key registers and of the registers of u_vq.u_best.*.

The global router's own count of gcell edges short of free tracks, after its
last iteration, was 3,655 for plan, 2,365 for bank4_south, 17 for
north_coef_east and 1 for coef_east. It judged plan and bank4_south unlikely
to close (5% of the die over what detailed routing can fill, up to 203% and
200%) and said nothing of the two others.

Pictures
--------

Each candidate's global placement, before repair, drawn by
``scripts/floorplan_image.py``:

.. image:: ../doc/images/lanes5-plan.png
   :width: 600
   :alt: global placement of the plan's candidate

.. image:: ../doc/images/lanes5-bank4_south.png
   :width: 600
   :alt: global placement with bank 4 at the south end

.. image:: ../doc/images/lanes5-north_coef_east.png
   :width: 600
   :alt: global placement with the coefficient memory on the east edge and bank 4 at the north end

.. image:: ../doc/images/lanes5-coef_east.png
   :width: 600
   :alt: global placement of the chosen candidate

Choice
------

Both candidates with the coefficient memory in the middle cannot be routed.
The memory is 416.64 um wide in a middle of 448.16 um, so beside the codebook
column it forms a wall across the block at the height of bank 2 or 3, and the
north-west quarter keeps about 180 um of exits for the nets of lanes 2, 3 and
4, the ring, the registers, the BIST controller and the north pins. Both
overflow by more than 14,000 tracks, with thousands of gcell edges short.

With the memory on the east edge the middle is open, and the overflow falls
to 4,102 tracks (bank 4 north) and 1,928 tracks (bank 4 south). The chosen
candidate, bank 4 at the south end, has the least overflow, one gcell edge
short, no region over 61% except the search unit's shared logic at 65.9%, and
the shortest distance from lane 4 to the running best, 805 um after repair
against 953 um with bank 4 at the north end, because lane 4's gap then lies
under the south pair's gap, next to the shared logic's south end. Its worst
slack after repair, +0.86 ns, is a port path of the PCM input
(``s_axis_tvalid`` to ``s_axis_tready``) that the floorplan does not touch,
0.07 ns under north_coef_east's, whose worst is the butterfly. The targets
reach 1,316 um to lane 4 after repair in both, since the column is five banks
long either way.

The chosen arrangement leaves bank 4 1,200 um from the BIST pins on the north
edge. The BIST read multiplexer's inputs are registered at each macro, so the
long wires sit between registers with a full cycle, and the BIST families of
``runs/lanes5-paths.rst`` keep more than 3.8 ns.
