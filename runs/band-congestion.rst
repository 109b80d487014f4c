Central band congestion
=======================

The first full layout (commit ``1a107ad``, 8 threads) placed and built its
clock tree cleanly but stopped in global routing:

.. code-block:: text

   [WARNING GRT-1285] 1369 nets must cross the edge of the area from (0.0, 482.4)
   to (820.8, 705.6) um, but at these settings the router counts 862 tracks
   across it, so the route can't finish.
   [ERROR GRT-0232] Routing congestion too high.

That area is the west column's central band, 202.5 um tall between the backs
of codebook banks 1 and 2 and open only to the east. Placement had filled it
with whatever was near: the host interface, the shared logic of the search
unit (address generator, running best, target registers) and the BIST
controller. About 1,216 nets left the band, 360 north and 415 south round the
bank ends to the lanes and 363 east. The search unit owned 617 of them, the
host interface 177 and the BIST controller 119. Lighter layer adjustments
(0.3, 0.3, 0.1, 0.1) raised the count of tracks only to 1,047, so no routing
setting could cure it.

The floorplan now follows the plan more closely. The band is an exclusive
fence that holds only the host interface and the search address generator,
whose nets run east. The rest of the search unit, with the running best, has
a region of its own east of the bank ends, sized from its area at the lane
density (154 um wide), so the lane results come round the bank ends into it.
The BIST controller is free to sit near its pins on the north edge.

================================ ================= =================
Figure                           Before            After
================================ ================= =================
Nets leaving the band            1,369             393
Global-route overflow            GRT-0232, stopped 0
Clock skew at the slow corner    0.590 ns          0.451 ns
Router violations                not reached       0
Setup WNS, slow, routed          not reached       +0.384 ns
Hold WNS, fast, routed           not reached       +0.023 ns
================================ ================= =================

The skew gain comes from a second change in the same run: the tree builder
kept its cells out of every fence, which left the lane and band buffers
beyond the bank ends. The clock step now lifts the fences before it builds
the tree, and placed cells keep their places.
