Search unit
===========

The search unit (``acx_vq``) holds the codebook and executes ``VQ_SEARCH``.
It contains ``VQ_LANES`` codebook banks, one search lane beside each bank,
the codebook address generator (``acx_vq_agu``) and the running best
(``acx_vq_best``). The banks and lanes are placed in the west column, the
address generator in the band between the backs of the bank pairs, and the
running best at the east end of the column. Its ports are listed in
:doc:`../units`.

Codebook
--------

Codeword ``i`` is held in bank ``i mod VQ_LANES`` at row ``i div VQ_LANES``,
so bank ``l`` row ``r`` holds codeword ``r * VQ_LANES + l``. Dimension ``d``
of a codeword is the signed byte in bits ``[8d+7:8d]`` of the row. Half 0
(dimensions 0 to 3) is the lower 32 bits and half 1 the upper 32 bits.

========== ============================================ ========================
Lanes      Banks                                        Rows used per bank
========== ============================================ ========================
3          3 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``      342, 341, 341
4          4 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``      256
5          5 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``      205, 205, 205, 205, 204
========== ============================================ ========================

At three lanes the banks are instantiated through ``acx_sram_512x64``, a
wrapper of the same form as ``acx_sram_256x64`` with a 9-bit address.

``VQ_LANES`` is a parameter of ``acx_pkg`` and may be 3, 4 or 5. It is 4
unless the define ``ACX_VQ_LANES`` gives another value to the simulator or to
synthesis. Any other value stops elaboration. The layout is built at four
lanes only.

Lane pipeline
-------------

Each lane reads the rows of its bank in order and computes the squared
distance of each codeword to the target, four dimensions per cycle. The
address generator keeps one row counter per lane, which is also that bank's
address register, and issues a read whenever the lane has room for it.

===== ==========================================================================
Cycle Stage
===== ==========================================================================
0     the address generator issues a read and loads the bank address register
1     macro access (5.2 ns at the slow corner)
2     the codeword enters the read register beside the macro
3     compute step of the lane, if the codeword is taken at once
===== ==========================================================================

A codeword that is not taken at once waits in the lane's queue. The read
register holds the youngest codeword and is copied into a two-entry queue
only when the next read would overwrite it, so three reads can be
outstanding. A read is issued while fewer than three codewords are
outstanding, or when one is taken in the same cycle. This keeps up with one
codeword per cycle, the rate at which a lane consumes codewords that are all
abandoned.

Interleave
~~~~~~~~~~

The loop over one codeword (difference, square, sum, compare with the best
and select of the next half) takes about 9.8 ns at the slow corner and does
not fit in one cycle. Each lane therefore works on two codewords at once.
In every cycle one of them is in the compute step and the other in the
decide step, and on every edge they trade places.

=========== ====================================================================
Step        Action
=========== ====================================================================
Compute     the difference and square of four dimensions against the target of
            the codeword's search, summed in two pairs. A new codeword is
            taken from the queue head (half 0) unless the codeword in this
            step goes on to half 1, which was kept from its first step.
Decide      the two pair sums are added. After half 0 the sum is the partial
            distance, which is compared with the running best: the codeword
            is abandoned, or it goes on to half 1 in its next compute step.
            After half 1 the partial is added and the distance goes to the
            lane result register.
=========== ====================================================================

A codeword that runs to the end uses two of the lane's compute cycles, and
one that is abandoned uses one. The last add of the half sum
belongs to the decide step because the compute step is the longest path of
the lane.

Abort rule
~~~~~~~~~~

Candidates are ordered by their key, the distance in bits 29 to 10 and the
index in bits 9 to 0, so of equal distances the lower index comes first, in
any lane. A codeword is abandoned after half 0 when early termination is
enabled (``abort_enable``) and the key of its partial distance and its index
is greater than the running best of its search.

The result is the same as that of an exhaustive search. Half 1 adds a sum of
squares, so the full distance is at least the partial and the full key at
least the partial key. The running best is the key of a codeword of the same
search that has been completed, and it never increases. An abandoned
codeword's key is therefore greater than the key of a completed codeword and
cannot be the least key of the search. The running best starts at all ones,
above every real key, so nothing is abandoned before the first result.

The tie case shows why the index takes part. With codeword 8 at distance 100
as the running best, codeword 5 with halves 100 and 0 has the partial key
(100, 5), which is below (100, 8). It goes on, completes at 100 and wins.
Had codeword 5 been abandoned on an equal distance, codeword 8 would be
returned.

Running best
------------

The lane result registers feed the running best, which is updated in one
cycle, so every lane's decide step compares against the new best in the next
cycle. All lane results are compared with each other in parallel, and each
lane result with both running bests. A lane result wins for its search when
it is below that search's best and below every other lane result of the same
search. The winners are one-hot, and an and-or select loads the best. A
serial minimum tree over the lanes does not fit in one cycle and is not
used.

============ ================================ ============================
Lanes        Compares between lane results    Compares with the bests
============ ================================ ============================
3            3                                6
4            6                                8
5            10                               10
============ ================================ ============================

The path from the lane result registers to the running best has no timing
exception. An assertion in ``acx_vq_best`` checks on every edge that neither
best increases except when a search starts, and that each lane result is
reflected in its search's best on the next edge.

Overlapped searches
-------------------

Two searches can be in progress at once. Each has a parity bit, and there
are two target registers, two running bests and two counts of retired
codewords, one per parity. A codeword carries the parity of its search from
the queue head through the lane. A codeword is retired when it is abandoned
or when its distance is taken into the running best. The count is updated on
the same edge as the best, so a count of 1,024 means that the best is final.

A search is accepted (``vq_start`` and ``vq_start_ready`` high) when its
parity is free, that is, when the search two before it has moved its result
out. The target is registered, the best set to all ones and the count
cleared. When a lane has issued the last row of one search it starts the
rows of the next search at once if that search has been accepted. A search
is accepted only after the search two before it is complete, so no lane runs
more than one search ahead of the slowest lane. The results
leave in order through the result register, which holds each result until
``vq_result_ready`` is high and frees its parity on loading. ``vq_busy`` is
high from the acceptance of a search until its result is loaded into the
result register.

Search time
-----------

Without abandoned codewords each lane spends two cycles per row, so a search
takes ``2 * ceil(1024 / VQ_LANES)`` cycles of the unit. The result of a lone
search is valid 6 cycles later than that at three and four lanes and 7 cycles
later at five, counted from the accepting edge. The first codeword is in the
compute step three cycles after that edge, and the decide step, the running
best and the result register follow the last compute step.

====== ================ ================ ========================
Lanes  Rows per lane    Search cycles    Lone search latency
====== ================ ================ ========================
3      342              684              690
4      256              512              518
5      205              410              417
====== ================ ================ ========================

Back-to-back searches complete at one per search time. At five lanes the
codeword count per lane is odd, so the spacing of results alternates between
409 and 411 cycles. Abandoned codewords shorten the search down to one cycle
per row. A lone search at four lanes in which codeword 0 matches the target
has its result valid 264 cycles after the accepting edge.

Host codebook access
--------------------

``CB_WRITE`` and ``CB_READ`` reach the banks through the ``cb_seq_`` port.
The port grants a request only while no search is in progress, no host
access is in flight and ``vq_start`` is low. Only a started request raises
``cb_seq_req``, so the grant ignores ``mem_hold`` and the access of a started
``CB_WRITE`` or ``CB_READ`` takes place before BIST. The request is
registered, the bank and row are decoded from the codeword number, and the
bank's address register is loaded in the next cycle. A write presents the data
word in both halves and sets the macro's bit mask for the addressed half only.
The read data of the addressed half is registered, and ``cb_seq_rvalid`` is
high ``READ_LATENCY`` = 5 cycles after the granting edge. A new request is
granted after ``cb_seq_rvalid``, or after the same number of cycles for a
write.

Release 1.2 (``rtl/``) also withheld the grant while ``mem_hold`` was high.
The ECO's RTL patch (``eco/rtl.patch``) removes that term.

Hold and BIST
-------------

While ``mem_hold`` is high the unit accepts no search, so a ``VQ_SEARCH``
that holds ``vq_start`` waits through BIST. Searches in progress run to their
end, and a host access that the sequencer has started is granted and
completes. The BIST bus is common to all banks and each bank has its own
enable.

================================== =============================================
Signal                             Use in the search unit
================================== =============================================
``mem_idle``                       no search in progress and no host access in
                                   flight, whether or not a result waits in the
                                   result register
``bist_mode``                      ``bist_en`` of every bank wrapper
``bist_macro_men[VQ_LANES-1:0]``   bit ``l`` is the ``bist_men`` of bank ``l``
``bist_bus_addr[8:0]``             bank address, bit 8 used at three lanes only
``rdata_cb[VQ_LANES-1:0]``         element ``l`` is the read register of bank
                                   ``l``
================================== =============================================

Verification
------------

``model/acxmodel/vq.py`` gives the result of ``VQ_SEARCH`` and a cycle model
of the unit, which ``model/check_vq.py`` compares with an exhaustive search
at three, four and five lanes. ``model/gen_vq_cases.py`` writes codebooks and
searches with their expected results and cycles into ``tests/cases``, and the
unit testbench ``tb/unit/vq_tb.sv`` checks every result and the cycles of
every acceptance and result against them.

=========== ====================================================================
Case        Content
=========== ====================================================================
noabort     every first half equals the target's, so nothing is abandoned,
            five searches back to back give the search time
forced      codeword 0 matches the target, so every other codeword is
            abandoned and the search is shorter than a full one
disabled    random codebook with early termination off
random      random and near targets, each result held for three cycles
equal       every codeword equal, so the least index wins
lastrow     the winner in the last row of each lane
drift       one lane abandons nearly every codeword of the first search and
            runs ahead into the second, where codeword 8 sets the best to 100
            before codeword 5 (halves 100 and 0) is decided. At three lanes
            both codewords lie in one bank, and the case shows the drift alone.
idle        four searches of the random codebook, each accepted on an edge
            where every lane's pipeline gate is closed. The previous target of
            the same parity gives another winner, so a lane that kept it
            returns a wrong result.
lastidle    one search per lane, each won by that lane's last codeword, after
            which the lane idles. Row 0 sets a best that every later first
            half exceeds, so the lanes keep pace and the winner is taken while
            its lane's gate is closed.
=========== ====================================================================

In ``idle`` and ``lastidle`` each search after the first is offered 16 cycles
after the previous result is taken, and the bus carries the inverted target
while no search is offered. The cycle model takes the same gap. The
testbench reads the enable of every lane's pipeline gate
(``u_vq.g_lane[n].u_lane.u_gate``) and fails a case that does not reach its
situation in both parities: a search accepted with every lane's gate closed
and a target other than the parity's previous one, and for ``lastidle`` also
a winner taken while its lane's gate is closed.

The testbench also reads back codewords through ``CB_READ`` and checks the
read latency, holds the memories during a search, and writes and reads one
row over the BIST bus. Its file list is ``tb/unit/vq_tb.f`` and its top
``vq_tb``.
