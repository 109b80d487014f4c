Resets from random starts
=========================

The ``resets`` run of the top testbench starts the block with neither reset
asserted, offers host requests, PCM samples and ring frames at once, and
applies both resets 2.6 to 4.4 us later. Its host monitor compared every
result with the requests it had seen the block take, before the first core
reset too, and its ring monitor paired what the node sent on with the frames
sent to it and timed each, before the first ring reset too. A block whose
random state answers a request or sends a frame before any reset therefore
failed whatever its design. Sign-off's gate runs of release 1.1 failed this
way, as the record "Sign-off of the gated layout" describes in its section
"Gate runs from a random start".

Fix
---

The host monitor now marks a request that the block takes before the first
core reset as discarded at once, so no result is compared with it. The ring
monitor gathers no byte that the node sends on before the first ring reset.
The PCM monitor counts samples from the first core reset on, so a stream check
that takes its block count from that count cannot include samples taken in
the random state. The output monitor already compared no word before the
first reset, and the BIST monitor issues nothing while ``bist_en`` is low, so
neither changed. The checks of levels in and after each reset still apply
from the first assertion. The testbench notes list the changed lines in their
section "Random start".

Runs
----

``make resets-starts`` runs both ``resets`` lines of the run list from random
starts 1 to N, first on the RTL and then on the netlist, two simulations at a
time here. Start N gives every register and memory of the block the random
values of seed N in the simulator, which does this for a netlist's cells as
well as for the RTL, so the Verilator flow of sign-off's gate runs was not
needed. Netlists run with the kit's cell and SRAM models and no timing. The
bench before the fix is the bench of release 1.1, run from a copy whose file
list is given as ``RESETS_BENCH``::

    make resets-starts THREADS=2 RESETS_STARTS=40 RESETS_NETLIST=REL11/build/acx/final/acx.v
    make resets-starts THREADS=2 RESETS_STARTS=40 RESETS_NETLIST=REL11/build/acx/final/acx.v \
        RESETS_BENCH=BEFORE/acx_tb.f
    make resets-starts THREADS=2 RESETS_STARTS=20 RESETS_NETLIST=REL10/build/acx/final/acx.v

``REL11`` and ``REL10`` are clean builds of commits ``a4bf730`` and
``c431373``. The 1.2 final netlist is that of the layout of commit
``565a3db``, which the release build of ``c747286`` reproduces byte for
byte, run with ``make resets-starts RESETS_NETLIST=build/acx/final/acx.v
THREADS=4``. Each column below is one netlist, and each run of the rule also
runs the RTL from the same starts. Times are the wall-clock time of the
netlist's runs, two at a time.

.. list-table::
   :header-rows: 1

   * - Result
     - 1.1 release netlist
     - 1.2 final netlist
   * - Netlist, bench before the fix
     - 34 of 40 starts pass, 2,333 s
     - not run
   * - Netlist, fixed bench
     - 40 of 40 starts pass, 2,810 s
     - 40 of 40 starts pass, 1,864 s (four at a time)
   * - RTL, bench before the fix
     - 32 of 40 starts pass
     - not run
   * - RTL, fixed bench
     - 40 of 40 starts pass
     - 40 of 40 starts pass

Before the fix the 1.1 netlist failed six starts, three in the host monitor
and three in the ring monitor, each before the first reset and in both
``resets`` lines alike::

    resets-starts: netlist 34 of 40 starts pass in 2333 s, failed: 2 14 24 36 37 40
    resets-starts: netlist start 2 (+test=resets +seed=3) failed, exit 0
        BENCH FAIL 34.780 ns: host: func 0x0e request 0 returned tag 20, expected 23
    resets-starts: netlist start 24 (+test=resets +seed=3) failed, exit 0
        BENCH FAIL 1640.599 ns: ring: frame 0x1ce7464c8e70 sent on 14 ring cycles after its last byte, limit 12

The RTL failed eight starts in the same two ways, six in the host monitor and
two in the ring monitor. With the fix every start passes::

    resets-starts: rtl 40 of 40 starts pass in 38 s
    resets-starts: netlist 40 of 40 starts pass in 2810 s

The rule was also seen to fail on a netlist path that does not exist, on an
empty netlist (the simulator finds no module ``acx`` and exits 1) and on a
bench that finishes without a verdict (exit 0 and no ``BENCH`` line).

Sign-off's design, bench, coverage and mutant checks pass on the RTL with the
fixed bench. Line and branch coverage stay at 99.38% and 98.94%, and the
mutants at 27 of 30 and 17 of 20 with the same six survivors as release 1.1.
The lock check passes, and the locked files do not include the bench
sources.

The third command ran the fixed bench on the 1.0 release netlist from 20
random starts, to show that the fix does not rest on the clock gates. Every
start passed, on the RTL in 21 s and on the netlist in 9,797 s, whose runs
take about 490 s each against about 90 s for the gated netlists::

    resets-starts: rtl 20 of 20 starts pass in 21 s
    resets-starts: netlist 20 of 20 starts pass in 9797 s

Not run
-------

The starts are the simulator's own, so their numbers do not match those of
sign-off's gate runs, and the six failing starts of that record were not
repeated in its Verilator flow. Only the ``resets`` runs were run from random
starts here, and only on the final netlists, not on the synthesized ones. The
block's own assertions are left out of every run from a random start, because
the memory guards fire before the first reset.

Under the simulator ``+seed`` reaches only the phase of the ring clock, so the
two ``resets`` lines differ there mainly in the ring clock. Two ``protocol``
runs from a reset with seeds 2 and 7 (ring period 39.731 ns) took the same
counts of requests, words and samples in the simulator and different counts
in sign-off's Verilator build of the same bench. The bench seeds ``$urandom``
in one initial block, and in the simulator the other processes keep
generators of their own that this seed does not reach. This was not changed
here.

Release 1.3
-----------

``make resets-starts RESETS_NETLIST=build/acx_eco1/final/acx.v THREADS=4`` on
the ECO netlist of release 1.3 (layout of ``1253f4f``'s derivation, equal to
the release's) passed::

    resets-starts: rtl 40 of 40 starts pass in 30 s
    resets-starts: netlist 40 of 40 starts pass in 1148 s

The RTL of that rule is ``rtl/``, release 1.2's; the ``resets`` run does not
raise ``bist_en``, which is all that the ECO changes.

