Lockstep of the 1.3 RTL with release 1.2
========================================

``make lockstep-eco`` simulates the patched RTL of release 1.3 (a copy of
``rtl/`` with the ECO's RTL patch applied) beside the RTL of release 1.2.
The 1.2 copy is ``rtl/`` itself, which must match commit ``c747286``, with
every ``acx`` module and package renamed by
``tb/lockstep_eco/release12_names.sed``. The module
``tb/lockstep_eco/acx_lockstep_eco.sv`` is bound into the patched block,
feeds the 1.2 copy from the same input nets and compares every output of the
two on both edges of both clocks, once each domain's reset has been asserted.
The testbench sees only the patched block, so every handshake, the BIST bus
included, follows the patched block's outputs.

Before ``mem_hold`` first rises the patch changes nothing that reaches a
port, so every run must be equal while the block has not been asked to enter
BIST. After a rise that finds a request in progress the two designs part, as
the design review expects in its section *Review of the release 1.3 plan*
(case E5). A run is therefore judged over its whole length only if each of its
rises of ``bist_en`` finds the block idle. The tests named in
``LOCKSTEP_ECO_UNTIL_BIST`` (``bist`` and ``bist_busy``) are judged up to the
first clock edge that samples ``bist_en`` high (plusarg
``+lockstep_until_bist``), and a second pass of each compares to the end and
lists where the copies differ without judging it.

Which runs raise bist_en
------------------------

The benches raise ``bist_en`` only through the BIST driver's entry task, and
the gating testbench once of its own. For each rise the bench was read to see
what is still running, and the lockstep module printed the entry time of
each copy (rising ``core_clk`` edges from the first edge that samples
``bist_en`` high to ``bist_ready``, as the bench counts it). An idle entry
takes 4 cycles in both releases.

.. list-table::
   :header-rows: 1

   * - Run
     - Rises
     - State of the block at each rise
   * - ``workload``, both ``resets``, both ``ring``, ``scaling``, ``frames``
     - 0
     - ``workload`` loads its codebook through the host port
   * - ``protocol`` (seed 2)
     - 1
     - idle, after the tables are loaded and every result has arrived, to
       load the codebook through the bus (4 cycles in both)
   * - ``search`` (seed 8)
     - 18
     - idle, each to load a codebook after every search result and output
       word has arrived (4 cycles in both, at every rise)
   * - gating testbench
     - 1
     - idle, after a search has returned its result (4 cycles in both)
   * - ``bist`` (seed 7)
     - 15
     - idle at rises 1 to 3 and 14, busy at the others (an ``MDCT``, two
       searches, a ``CB_WRITE`` at six offsets from its start, an ``MDCT``
       with a PCM sample waiting)

Results
-------

The rule was run on a patched copy made by its own two commands
(``cp -r rtl ECO/rtl`` and ``patch -p1 -d ECO`` with the ECO's RTL patch),
with the locked top testbench, as the ECO's patched bench did not exist::

    make lockstep-eco THREADS=4 LOCKSTEP_ECO_RTL=ECO/rtl LOCKSTEP_ECO_DIR=OUT

Thirteen simulations ran four at a time in 5 to 7 s of wall-clock time in
each of four runs of the rule, each simulation taking 1 to 3 s. Every judged run
passed. The figures below are those that ``make lockstep-eco`` printed in
one of them, and the edges and differences were the same in all four.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` edges
     - ``ring_clk`` edges
     - Rises of ``bist_en``
     - Differences
     - Time
   * - ``workload`` seed 1
     - 148,461
     - 32,271
     - 0
     - 0
     - 2 s
   * - ``protocol`` seed 2
     - 32,834
     - 7,185
     - 1
     - 0
     - 1 s
   * - ``resets`` seed 3
     - 51,001
     - 11,087
     - 0
     - 0
     - 1 s
   * - ``resets`` seed 4
     - 51,160
     - 11,018
     - 0
     - 0
     - 1 s
   * - ``ring`` seed 5
     - 81,981
     - 17,820
     - 0
     - 0
     - 1 s
   * - ``ring`` seed 6
     - 81,275
     - 17,840
     - 0
     - 0
     - 2 s
   * - ``bist`` seed 7, up to 6,995.128 ns
     - 1,608
     - 350
     - 15
     - 0
     - 2 s
   * - ``search`` seed 8
     - 101,028
     - 21,961
     - 18
     - 0
     - 1 s
   * - ``scaling`` seed 9
     - 57,768
     - 12,557
     - 0
     - 0
     - 1 s
   * - ``frames`` seed 10
     - 93,622
     - 20,203
     - 0
     - 0
     - 1 s
   * - gating testbench
     - 180,237
     - 39,179
     - 1
     - 0
     - 1 s
   * - ``bist`` seed 7, second pass to the end
     - 50,116
     - 10,894
     - 15
     - 317 (not judged)
     - 2 s

Every run ended with ``BENCH PASS`` on the patched block. The judged runs
compared 880,975 ``core_clk`` and 191,471 ``ring_clk`` edges with no
difference.

The bist run after its first rise of bist_en
--------------------------------------------

The second pass stays equal through the first seven rises, those of the idle
block, of both ``MDCT`` rounds and of both search rounds. The copies differ
only from 148,693.195 ns to 149,358.363 ns, around rises 8 and 9, and agree
again from there to the end of the run at about 218 us, rise 15 included::

    lockstep-eco run7-after (+test=bist +seed=7): compared throughout, 50116 core_clk edges and 10894 ring_clk edges compared, 317 differences, 2 s
        lockstep: difference at 148693.195 ns (core_clk fall) on host_rsp_valid: 1.3 1'h1, 1.2 1'h0
        lockstep: difference at 148693.195 ns (core_clk fall) on host_rsp_tag: 1.3 5'h0d, 1.2 5'h08
        lockstep: difference at 148701.890 ns (core_clk fall) on bist_ready: 1.3 1'h0, 1.2 1'h1
        lockstep: bist_en rise 8 at 148662.763 ns, bist_ready after 11 cycles in 1.3 and 5 cycles in 1.2
        lockstep: bist_en rise 9 at 148975.783 ns, bist_ready after 8 cycles in 1.3 and 9 cycles in 1.2
        lockstep: bist_dout differs at 161 edges, from 148785.550 ns to 149358.363 ns
        lockstep: bist_ready differs at 17 edges, from 148701.890 ns to 149045.343 ns
        lockstep: host_rsp_data differs at 62 edges, from 148693.195 ns to 148984.478 ns
        lockstep: host_rsp_tag differs at 62 edges, from 148693.195 ns to 148984.478 ns
        lockstep: host_rsp_valid differs at 15 edges, from 148693.195 ns to 148993.173 ns

.. list-table::
   :header-rows: 1

   * - Rise
     - Step of the ``bist`` test
     - Entry in 1.3
     - Entry in 1.2
   * - 1 to 3
     - bus operations, read-back and unused selects, block idle
     - 4, 5 and 7
     - 4, 5 and 7
   * - 4 and 5
     - during an ``MDCT``
     - 492 and 392
     - 492 and 392
   * - 6 and 7
     - two searches in flight
     - 468 and 256
     - 468 and 256
   * - 8
     - ``CB_WRITE``, ``bist_en`` raised as it starts
     - 11
     - 5
   * - 9
     - ``CB_WRITE``, one cycle later
     - 8
     - 9
   * - 10 to 13
     - ``CB_WRITE``, two to five cycles later
     - 7, 6, 5 and 4
     - 7, 6, 5 and 4
   * - 14
     - requests and samples held, block idle
     - 4
     - 4
   * - 15
     - during an ``MDCT`` with a PCM sample waiting
     - 642
     - 642

The cause was traced in a separate simulation of the same run with a
temporary monitor of the codebook port's grant and the BIST bus, which is not
part of the rule.

At rise 8 the sequencer raises its codebook request for the low half of
codeword 782 on the edge where ``mem_hold`` first is high. In 1.2 the host
grant has a ``mem_hold`` term, so the write waits, and as the sequencer's
``mem_idle`` counts only reads, ``bist_ready`` rises 5 cycles after
``bist_en`` with the write held. The patched design grants the write on that
edge, keeps the search unit's idle flag low until the write has passed the
unit's five-stage host pipeline, and raises ``bist_ready`` after 11 cycles.
Its result reaches the host port at 148,693 ns, during the entry, where 1.2
returns it after BIST exit.
The bus read of codeword 782 (select 6, row 195) then returns
``0xd49945bf_b4df9ae9`` in 1.3, with the new low half, and
``0xd49945bf_93a2e824`` in 1.2, with the old one. This is the difference of
case E5, and it is the fix.

Rise 9 follows from rise 8. In 1.2 the held write and the bench's next
``CB_READ`` of codeword 782 run after exit, the read is granted 5 cycles later
than in 1.3, and the following ``CB_WRITE`` (codeword 111) starts one cycle
later. Both copies write it before ``mem_hold`` rises, and 1.2 is ready one
cycle later (9 cycles against 8). The bench drives the bus from the patched
block's ``bist_ready``, so its read of codeword 111 reaches 1.2 one cycle
before 1.2 is ready and is dropped. ``bist_dout`` of 1.2 keeps the word of
codeword 782 until the first read of rise 10 replaces it. This part of the
difference comes from one bench driving both copies, not from either design.

With the ECO's patched bench
----------------------------

Once ``make eco-copy`` had written ``build/acx_eco1/tb``, the rule took the
patched bench, whose run list adds ``bist_busy`` (seed 11). One run of
``make lockstep-eco THREADS=4`` on commit ``aafc61d`` with that copy passed
every judged run with the same edge counts as above, and::

    lockstep-eco run11 (+test=bist_busy +seed=11 +lockstep_until_bist): PASS, 1740 core_clk edges and 379 ring_clk edges compared, 0 differences, compared up to 7568.998 ns, 291 rises of bist_en, 3 s
    lockstep-eco run11-after (+test=bist_busy +seed=11): compared throughout, 115900 core_clk edges and 25194 ring_clk edges compared, 207555 differences, 3 s
    lockstep-eco: 15 simulations in 10 s

``bist_busy`` raises ``bist_en`` on a busy block on purpose at most of its
291 rises, so after its first rise the copies part wherever 1.2 cuts the
request (every output differs, from 13,859.830 ns on, as release 1.2 sends
BIST patterns and returns data from after BIST). Its first rise finds the
block idle, and up to it the copies agree.

Bad copy
--------

``tests/cases/lockstep_eco_bad/late_ready.sed`` makes the controller's
quiet state wait for ``bist_mode`` in a copy of the patched RTL, so
``bist_ready`` rises one cycle late at every entry. The bench passes that
copy, as its idle limit is 20 cycles, and the rule requires the lockstep to
find it in the ``protocol`` run::

    lockstep: difference at 7016.865 ns (core_clk fall) on bist_ready: 1.3 1'h0, 1.2 1'h1
    lockstep-eco bad: the copy with a late bist_ready differs, as expected (exit 1, 1 s)

The rule itself was seen to fail on a patched copy with a host result bit
inverted (every run and the bad case failed), on a copy that does not
compile (no summary in any run), on a patched copy path that does not
exist, on a patched copy that already holds the bad edit (the bad edit
changes nothing), and with ``LOCKSTEP_ECO_UNTIL_BIST=workload``, whose run
never raises ``bist_en`` and so never stops comparing.

Not run
-------

The ECO's patched bench and its ``bist_busy`` run did not exist, so only the
locked bench ran. The rule takes the patched bench from the ECO's build
folder when it is there, and compares ``bist_busy`` up to its first rise.
Netlists were not run in lockstep. Every run was at the 8.695 ns clock
period, with ``scan_en`` and ``test_mode`` held low by the benches. An
unknown value that both copies hold counts as equal. The judged part of the
``bist`` run covers only power-on and the table load (1,608 ``core_clk``
edges), as its first rise comes at 6,995 ns, and the equality of its next six
busy entries rests on the second pass, which is not judged.
