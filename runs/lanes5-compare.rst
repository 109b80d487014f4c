Result comparison of the five-lane RTL with release 1.3
=======================================================

The five-lane level ``acx_lanes5`` has the function of release 1.3. The host
should see one difference: bits 7:0 of the ``ID`` result hold the lane count,
which reads 5 on the level and 4 on release 1.3. ``make lanes5-compare``
checks this on the RTL. The locked top testbench runs once on the 1.3 copy
(``build/acx_eco1``) at its default of four lanes and once on the level's copy
(``build/acx_lanes5``) with ``ACX_VQ_LANES=5``, the define that the level's
design description passes to the design and the bench. Each run uses that
copy's own bench, run list and core clock period.

A monitor (``tb/compare_lanes/lanes_monitor.sv``) is compiled beside the bench
as a second top and reads the block's ports by hierarchical reference. It
records every host result taken on a rising ``core_clk`` edge, with its tag,
its data and the function of the oldest request in flight, and every output
word taken, with ``tuser`` and ``tlast``. ``scripts/lanes_compare.py`` then
compares the two records entry by entry, with results in the order they were
taken and packets compared word by word. An ``ID`` result whose tag and bits
31:8 agree and whose bits 7:0 read 4 and 5 is counted as the expected
difference. Any other difference fails the run. A run also fails on a missing
or unfinished record, a nonzero exit or a bench that did not end with
``BENCH PASS``. Data that reads unknown, such as a read of a word that the host
never wrote, is compared as printed. In the protocol run 333 entries were
unknown on each side, and all of them matched.

Runs and ports left out
-----------------------

The comparison covers the runs ``workload``, ``protocol``, ``search``,
``scaling`` and ``frames``, each with the plusargs from the run list. The make
rule's comment gives the same reasons for what is left out.

.. list-table::
   :header-rows: 1

   * - Left out
     - Reason
   * - ``bist_dout``, runs ``bist`` and ``bist_busy``
     - BIST select 9 reads codebook bank 4 at five lanes and bank 0 at four.
       Every codeword also lies in a different bank and row.
   * - ``ring_out_valid``, ``ring_out_data``, run ``ring``
     - The ring's periodic status reads see fewer frames because searches end
       sooner at five lanes. In the workload run the bench counted 346 ring
       frames at four lanes and 308 at five.
   * - Run ``resets``
     - A reset cuts requests at points that depend on the search time.

Unlike the other lockstep benches, this comparison does not drive a four-lane
copy from the five-lane block's inputs. That method is not valid here because
the ``*_ready`` outputs and the BIST codebook map differ. Each copy therefore
runs the bench on its own, and only the order and content of the results and
packets are compared, not their timing.

Results
-------

The figures come from ``make lanes5-compare THREADS=4``, run on the working
tree of ``d15996a`` with the level's files and with the copies that
``make eco-copy`` and ``make lanes5-copy`` had made. The eleven simulations
took 2 s of wall-clock time, four at a time, and the whole rule took 3.8 s.
All ten runs of the two copies ended with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Results compared
     - Packets (words) compared
     - Expected ``ID`` differences
     - Other differences
     - Verdict
   * - ``workload`` seed 1
     - 4,217
     - 24 (1,974)
     - 1
     - 0
     - pass
   * - ``protocol`` seed 2
     - 1,754
     - 79 (1,171)
     - 39
     - 0
     - pass
   * - ``search`` seed 8
     - 351
     - 0
     - 1
     - 245
     - listed miss
   * - ``scaling`` seed 9
     - 2,592
     - 12 (1,536)
     - 1
     - 0
     - pass
   * - ``frames`` seed 10
     - 1,992
     - 14 (1,792)
     - 2
     - 0
     - pass

Of the compared runs, only the workload run issues searches (104 of them), so
the search results that this comparison checks all come from that run. The
protocol, scaling and frames runs issued none.

The search run is a listed miss
-------------------------------

The bench builds the search run's codebooks from the lane count that the
``ID`` result gives (``codeword % lanes``). It also searches once for each lane
and once for each ordered pair of lanes. The five-lane run therefore loads
different codebooks from the first search on and makes 436 requests against
351. Its differences start at result 25, the first search, and come from the
stimulus, so they say nothing about the design::

   search: 351 results, 0 packets (0 words) compared, 1 expected ID differences, 245 other differences, BENCH PASS at both, listed miss
     result 25 VQ_SEARCH tag 4: 0x0005f0a6 at 4 lanes, VQ_SEARCH tag 4 0x00078273 at 5

The run is still simulated, compared and reported. It must end with
``BENCH PASS`` at both lane counts, and the bench checks every search result
against its own model. It does not fail the rule while it is named in
``LANES5_COMPARE_MISSES``. The bench is locked, so this comparison cannot pass
until the bench's search stimulus no longer depends on the lane count.

Bad case
--------

``tests/cases/lanes5_compare_bad/lane4_index.sed`` makes lane 4, which only the
five-lane block has, report every codeword one index too high
(``result_key[9:0]`` in ``acx_vq_lane.sv``). The rule applies this change to a
copy of the level's RTL in ``build/acx/lanes5-compare/bad``, runs the workload
run on it, and requires the comparison to fail with a differing
``VQ_SEARCH`` result. In the final run, 23 of the 104 workload searches found
their codeword in lane 4, and each of them differed::

   workload: 4217 results, 24 packets (1974 words) compared, 1 expected ID differences, 23 other differences, 1 bench problems, FAIL
     result 2688 VQ_SEARCH tag 13: 0x00e3604f at 4 lanes, VQ_SEARCH tag 13 0x00e36050 at 5

The bench also failed on this copy, with 23 errors. The packets still matched,
because the workload packs the indices that the bench expects and not the ones
that the block returns.

Not checked
-----------

The comparison does not check the BIST bus, the ring or the resets run, as
described above, and the search run counts only as a listed miss. It was run
on the RTL alone. It compared neither the level's netlist nor its layout, and
it did not compare result latencies, which differ by design. The monitor
pairs each result with the function of the oldest request in flight. Its own
record of the requests is not compared.

Command::

   make lanes5-compare THREADS=4
