Lockstep of the 130 MHz grade with release 1.3
==============================================

The RTL of the grade ``acx_fast`` is the 1.3 copy (``build/acx_eco1/rtl``)
with the grade's own timing patch, applied by ``make fast-copy`` into
``build/acx_fast/rtl``. The patch changes structure and not behaviour, so
every port of the grade must be cycle-exact with the 1.3 RTL. Three rules of
``tools/fast_bench.mk`` check this on the RTL. ``make lockstep-fast`` runs
the grade beside release 1.3 on every run of the top testbench,
``make fast-unit`` runs the unit testbenches of the units that the patch
changes, and ``make fast-mutants`` runs both against copies of the grade with
one fault each in the patch's new logic.

The runs below were made on commit ``ae6dc32`` with the grade's patch as it
stood in the working tree (SHA-256 ``74c1b0e3a98a9258``). That patch gives
each search lane its own copy of both target registers, each behind a clock
gate of its own with the parity's load enable (``search_load[p]``), removes
the central target register, and asserts the four lanes' copies equal on
every ``core_clk`` edge after reset.

Lockstep with release 1.3
-------------------------

Release 1.3 is a copy of the ECO's patched RTL with every ``acx`` module and
package renamed by ``tb/lockstep_fast/release13_names.sed``. The module
``tb/lockstep_fast/acx_lockstep_fast.sv`` is bound into the grade's block,
drives the 1.3 copy from the same input nets and compares every output of
the two on both edges of both clocks, once each domain's reset has been
asserted. Unlike the lockstep of 1.3 with 1.2, nothing is excepted after a
rise of ``bist_en``, because the two have the same function. The bench is the
ECO's patched top testbench (``build/acx_eco1/tb``) with every run of its
run list, at the grade's period of 7.692 ns. A run passes on exit 0, with
``BENCH PASS`` as the testbench's last line and no difference.

The table gives what ``make lockstep-fast`` printed in one of two runs, whose
edges and differences were the same. Edges count both edges of each clock.
The twelve simulations took 7 to 9 s of wall-clock time, four at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` edges
     - ``ring_clk`` edges
     - Rises of ``bist_en``
     - Differences
     - Time
   * - ``workload`` seed 1
     - 148,714
     - 28,597
     - 0
     - 0
     - 3 s
   * - ``protocol`` seed 2
     - 32,786
     - 6,346
     - 1
     - 0
     - 2 s
   * - ``resets`` seed 3
     - 51,807
     - 9,963
     - 0
     - 0
     - 2 s
   * - ``resets`` seed 4
     - 51,879
     - 9,884
     - 0
     - 0
     - 3 s
   * - ``ring`` seed 5
     - 91,548
     - 17,604
     - 0
     - 0
     - 3 s
   * - ``ring`` seed 6
     - 90,771
     - 17,626
     - 0
     - 0
     - 3 s
   * - ``bist`` seed 7
     - 50,122
     - 9,639
     - 15
     - 0
     - 2 s
   * - ``search`` seed 8
     - 101,198
     - 19,461
     - 18
     - 0
     - 3 s
   * - ``scaling`` seed 9
     - 57,774
     - 11,110
     - 0
     - 0
     - 2 s
   * - ``frames`` seed 10
     - 93,626
     - 17,873
     - 0
     - 0
     - 3 s
   * - ``bist_busy`` seed 11
     - 115,984
     - 22,304
     - 291
     - 0
     - 3 s

Every run ended with ``BENCH PASS`` and no assertion fired. The eleven runs
compared 886,209 ``core_clk`` and 170,407 ``ring_clk`` edges with no
difference, through all 325 rises of ``bist_en``, the busy entries of
``bist`` and ``bist_busy`` included.

Bad copy
~~~~~~~~

``tests/cases/lockstep_fast_bad/late_result.patch`` loads the search unit's
result register on the edge after the count completes, so every search
result leaves one cycle late with the right distance and index. The top
testbench passes that copy, and the rule requires the lockstep to find it on
the ``search`` run::

    lockstep: difference at 12645.648 ns (core_clk fall) on host_rsp_valid: 1.5 1'h0, 1.3 1'h1
    lockstep-fast bad (+test=search +seed=8): the copy with a late search result differs, as expected, 101244 core_clk edges and 19469 ring_clk edges compared, 704 differences, exit 1, 3 s

The rule itself was seen to fail on a copy of the grade in a scratch folder
(``make lockstep-fast FAST_BUILD=DIR``) whose BIST controller raises
``bist_ready`` one cycle late (the edit of
``tests/cases/lockstep_eco_bad``). The ``protocol``, ``bist``, ``search``
and ``bist_busy`` runs failed with 3, 34, 43 and 677 differences, and the
other seven passed. It also fails when the bad patch does not apply, as it
did on a copy that already held it.

Unit testbenches
----------------

``make fast-unit`` takes the files that the grade's patch changes (now
``rtl/acx_vq.sv`` alone) and runs every unit testbench whose file list names
one of them, directly or through ``rtl/acx.f``, on the grade's copy. A
testbench passes on exit 0 with ``BENCH PASS`` as its last line.

=============== ====== ======
Testbench       Result Time
=============== ====== ======
acx_smoke_tb    PASS   1 s
bist_lanes_tb   PASS   0 s
gating_tb       PASS   1 s
pcm_host_tb     PASS   1 s
vq_tb           PASS   1 s
=============== ====== ======

The rule took 1.6 s. On a scratch copy with the late search result it failed
at ``vq_tb``, whose result cycles moved.

The search unit's testbench has two new cases for case H2 of the design
review (section *Review of the release 1.5 plan*), both written by
``model/gen_vq_cases.py``. In each, a search is offered only 16 cycles after
the previous result has been taken, and the bus carries the inverted target
while no search is offered. The cycle model takes the same gap, and the
testbench checks every result and every acceptance and result cycle against
it as in the other cases. The testbench also reads every lane's gate enable
and requires, for both search parities, what the case file's header asks for.

``idle``
    four searches of the random codebook, each accepted on an edge that
    finds every lane's gate closed, with a target other than the previous
    one of its parity. The generator checks that the previous target of the
    parity gives another winner, so a copy that missed the load gives a wrong
    result.

``lastidle``
    one search per lane, each won by that lane's last codeword, after which
    the lane has nothing to fetch. Row 0 sets a best that every later first
    half exceeds, so the lanes keep pace and the winner is taken on an edge
    where its lane's gate is closed. At four lanes every lane's gate is
    closed on that edge.

On the grade at four lanes the testbench printed::

    idle: accepted on idle lanes with a new target, 2 of parity 0 and 2 of parity 1
    lastidle: accepted on idle lanes with a new target, 2 of parity 0 and 2 of parity 1
    lastidle: winners taken with their lane idle, 2 of parity 0 and 2 of parity 1
    lastidle: winners taken with every lane idle, 2 of parity 0 and 2 of parity 1

The testbench passed by hand at three, four and five lanes on the 1.3 copy
and on the grade, and ``make unit`` passed on ``rtl/`` (release 1.2). At
three lanes ``lastidle`` has one search of parity 0 and two of parity 1, and
one winner is taken with every lane idle. The existing case files were
regenerated byte for byte. The testbench takes about 0.5 s, against 0.4 s
before. Its new requirements were seen to fail on edited case files, where
``random`` (back to back) was asked for an idle acceptance and ``idle`` for a
winner taken on an idle lane::

    error: random accepts no search of parity 0 on idle lanes with a new target
    error: idle takes no winner of parity 0 with its lane idle

Mutants
-------

``make fast-mutants`` applies each patch in ``tests/cases/fast_mutants`` to a
copy of the grade's RTL. It runs the unit testbenches of ``make fast-unit``
twice, with assertions (stopping at the 20th error) and without them, and
the lockstep on every run without assertions. A mutant is caught when an
assertion in the RTL fires, when a testbench's own checks end in
``BENCH FAIL``, or when the lockstep finds a difference. A mutant that is not
caught, or that does not apply or build, fails the rule. The table is the
one that the rule printed, the same in two runs, whose 84 simulations took 37
and 43 s, four at a time.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Assertions
     - Unit testbenches
     - Lockstep with 1.3
     - Verdict
   * - ``target_lane_gate``, lane 1's copies behind the lane's pipeline gate
       with the target's load enable
     - ``acx_smoke_tb``, ``gating_tb``, ``vq_tb``: target copy of lane 1
       differs from lane 0's
     - ``acx_smoke_tb``, ``gating_tb``, ``vq_tb`` fail
     - 8,561,075 differences in 4 of 11 runs
     - caught
   * - ``target_every_lane_gate``, every lane's copies behind its pipeline
       gate
     - none
     - ``acx_smoke_tb``, ``gating_tb``, ``vq_tb`` fail
     - 8,561,075 differences in 4 of 11 runs
     - caught
   * - ``target_other_parity``, lane 2's copies on the other parity's enable
     - ``acx_smoke_tb``, ``gating_tb``, ``vq_tb``: target copy of lane 2
       differs from lane 0's
     - ``acx_smoke_tb``, ``gating_tb``, ``vq_tb`` fail
     - 8,561,075 differences in 4 of 11 runs
     - caught
   * - ``target_late``, the last lane's copies loaded one edge late from a
       registered enable and target
     - ``acx_smoke_tb``, ``gating_tb``, ``vq_tb``: target copy of lane 3
       differs from lane 0's
     - pass
     - no difference
     - caught

The three mutants that miss a load leave a copy unknown from the first
search, whose result then never returns, so every run that searches
(``workload``, ``bist``, ``search`` and ``bist_busy``) differs in the same way
until the testbench's time limit. In a two-state run of ``vq_tb`` (registers
starting at 0, assertions off), ``target_lane_gate`` and
``target_every_lane_gate`` give wrong results in both new cases, as the copy
then holds an old target instead. ``target_every_lane_gate`` keeps the four
copies equal, so no assertion sees it. ``target_late`` loads the right value
a cycle later, before any lane reads it, so only the assertion on the copies
catches it.

The rule was seen to fail with two further patches in a scratch case folder
(``make fast-mutants FAST_MUTANT_CASES=DIR``). A patch that adds a comment
was reported as not caught, and a patch whose context is not in the grade's
copy as not applying. In an earlier attempt the copies' file lists pointed
nowhere, and the rule failed every mutant as not built rather than count the
failed compiles as catches.

Not run
-------

The running-best copies that the plan may add do not exist yet, so the three
mutants of case H2 for them (a best copy on a pair's gate, a best copy
without the INIT load, a best copy taking only its own pair's candidates) are
not written. Each will be one more patch in ``tests/cases/fast_mutants``, and
``lastidle`` already takes every winner at four lanes on an edge where every
lane's gate is closed. A mutant patch holds context lines of the grade's
patch, so a change of that patch can stop it applying, which fails the rule
until the mutant is rewritten. That happened once during this work, when the
copies' shared gates became gates in each lane.

Netlists were not run, neither in lockstep nor under the unit testbenches,
and the grade's final netlist does not exist yet. The lockstep ran only at
7.692 ns. The benches hold ``scan_en`` and ``test_mode`` low, and an unknown
value that both copies hold counts as equal.
