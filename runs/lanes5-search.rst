Search time at five lanes
=========================

The search time of the five-lane level ``acx_lanes5`` was measured in the
simulator with the top testbench, and the 1.3 block at four lanes was measured
beside it in the same run. The command was ``make lanes5-search-time`` on
commit ``d15996a`` with the level's copy rule as it stood in the working tree.
The five-lane copy had no patch of its own, so its RTL and bench equal the 1.3
copy's apart from the file lists, and ``ACX_VQ_LANES`` = 5 is passed as a
define. Each copy ran the ``search``, ``workload`` and ``bist_busy`` lines of
its own runs file at 8.695 ns. All six runs ended ``BENCH PASS``, and the six
simulations took 3 s.

Measurement
-----------

A monitor module (``search_time_monitor``) is compiled beside the bench as a
second top. It reads the block's host port by hierarchical reference on every
rising edge of ``core_clk`` and counts edges as the bench does. For each
``VQ_SEARCH`` it takes the edge that accepts the request and the first edge at
which its result is valid, so spacings are between completions at the host
port. It also takes the edges on which the search unit takes the search and
loads its result, from the unit's own signals. A search is lone when no
request is waiting at its acceptance, and back-to-back when the request ahead
of it is a search whose result is not yet valid.

The rule checks the monitor against the bench. The floor of the mean spacing
of the last eight back-to-back searches of the workload run must equal
``FIGURE vq_search_cycles``, the longest lone search of the search run must
equal ``FIGURE vq_full_cycles``, and ``FIGURE vq_lane_codewords`` must match
the lane count that the ``ID`` result gave the bench. A missing figure or a
failed run fails the rule.

Results
-------

============================================ ============== ============ ===========
Figure                                       Plan           Five lanes   Four lanes
============================================ ============== ============ ===========
back-to-back result spacings (cycles)        409 and 411    409 and 411  512
``FIGURE vq_search_cycles``                  at most 410    409          512
mean of the seven spacings                                  409.857      512.000
lone search, acceptance to result            417            424          525
lone search, in the search unit                             417          518
longest BIST entry with searches in flight                  813          1,017
============================================ ============== ============ ===========

At five lanes the gaps between the results of back-to-back full searches
alternate between 409 and 411 cycles, starting with 409, in every train of
the search and workload runs, as planned. Four gaps of 409 and three of 411
give the figure of 409, within the goal. The
workload run gives the figure, since the search run prints only
``vq_full_cycles`` and ``vq_abort_cycles``.

The plan's 417 cycles for a lone search is the time inside the search unit,
from the edge that takes the search to the edge that loads its result. At the
host port a lone search takes 424 cycles, four before the unit takes it and
three after the load. That is within the interface's bound of 426
(``2 * ceil(1024 / 5) + 16``). The longest BIST entry with searches in
flight, 813 cycles, is within the interface's bound of 872 for five lanes, so
that bound stands.

::

    lanes5-search-time: 5 lanes: FIGURE vq_search_cycles 409, FIGURE vq_lane_codewords 205, FIGURE vq_full_cycles 424
    search_time: train 1 of 8 searches, result spacings 409 411 409 411 409 411 409, mean 409.857, floor 409
    search_time: search 0 (lone) edges: accepted 1117, taken 1121, loaded 1538, result 1541; 424 cycles
    acx_tb: longest entries in cycles: idle 5, request 39, packet 265, MDCT 744, searches 813

Bad cases
---------

The goal check reads ``FIGURE vq_search_cycles`` from a workload log and
passes only on a single figure of at most 410 in a log whose bench lines end
with ``BENCH PASS``. The rule applies it to the four-lane workload log (512)
and to the three logs of ``tests/cases/lanes5_search_bad``. These are a figure
of 411, a log with no figure, and a figure of 409 with ``BENCH FAIL``. It
failed on all four, as expected. The rule itself was seen to fail with the
simulations cut by a short time-out (every figure missing) and with the goal
set to 408.

Not checked
-----------

Only the seeds of the runs files were run, and only on the RTL. Searches that
abandon codewords give other spacings (204 to 253 cycles in the search run),
and the goal concerns full searches only. The ``ID`` word at five lanes was
checked only through the lane count that the bench reads from it. The ``bist``
run, which checks the BIST select and row map of every memory, was run by
hand once at five lanes and ended ``BENCH PASS`` with 66,526 checks. It is not
part of the rule.
