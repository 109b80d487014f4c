Release 1.6.1
=============

Release 1.6.1 is commit ``dd4aec0``. Every run below started from a clean
checkout of that commit with an empty build folder, on sign-off 1.6d and the
tool versions of ``tools/README.rst``, unless it names another build. The
locked files lay beside that checkout, so sign-off's ``lock`` ran at every
level.

``make signoff THREADS=4 LEVEL_JOBS=3`` rebuilt the release 1.2 database, the
ECO level (a new run from this release), the compact derivative, the 130 MHz
grade and the five-lane derivative from synthesis to GDS, three layouts at a
time, compared ``acx`` with release 1.3's digests, and ran the whole sign-off
and the project's checks at all five levels, three at a time.
It ended with exit 0 after 3 hours 3 minutes (10,980 s) of wall time, most of
it in the resets runs on the five final netlists (1,225 to 2,220 s each),
since other checks of this release shared the machine through most of the
run.

The release 1.2 database
------------------------

``make released-compare`` holds ``acx`` alone in this release, since every
other level carries the stream status mend. The shared layout scripts
changed (a setting that keeps other units' cells out of a fence, off at this
level), and the level came out unchanged:

.. code-block:: text

   PASS build/acx/final/acx.def: md5 49c5789660117bcc2a7dedfe82311764 as released
   PASS build/acx/final/acx.v: md5 3f80ec3d6eda352cd2235360ea3c732a as released
   PASS build/acx/final/acx.gds: layout d223ed666f829c7cc712890aa8b5a590415eca8062391f3961b2abfbfe103a44 as released
   released_bad: PASS, the comparison fails on a changed DEF, a changed netlist, a moved shape, a cut-off GDS and a missing file

Its resets runs from random starts now run here too, with the block's
assertions on after the resets, on the release 1.2 RTL and final netlist.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS acx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acx_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS acx_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acx_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acx_lanes5: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each rebuilt level's final DEF and netlist came out equal by md5 to those of
the working build whose sign-off recorded ``runs/signoff.csv`` (commit
``147af20``), so the ``record`` checks compared this run with those figures
and passed:

=============== ============ ============ ============================
Level           DEF md5      Netlist md5  GDS layout digest
=============== ============ ============ ============================
``acx_eco1``    ``a4adced0`` ``da75ecc7`` ``b4fba194f98887901b83cb07``
``acx_compact`` ``f2fc9b00`` ``af218fe3`` ``c7e56ab4e2ec5923d98b79ba``
``acx_fast``    ``7aed16a8`` ``660147e4`` ``2a83f2df6aa6085b173b5c70``
``acx_lanes5``  ``47ba21bd`` ``597ef1e7`` ``517cd7f155e21b40f6531bc8``
=============== ============ ============ ============================

The ECO level
-------------

``make signoff-eco`` proved the final netlist equivalent to the mended RTL,
checked the floorplan rules of the placed and routed layout with the level's
settings, signed it off with pins, pin order and outline frozen against the
1.2 database, and ran the project's checks:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...  (final)
   PASS utilization_start: 50.4% of the core, 730666 um2 of cells after scan replacement and 741090 um2 of macros, at most 53%
   all floorplan rules pass  (placed and routed)
   SIGNOFF PASS acx_eco1: 31 passed; not applicable: rebuilt, levels, faults
   clock tree: func slow insertion 2.553 ns at u_vq.g_lane[3].u_lane.result_retire$_DFF_PN0_/CLK
   clock tree: func slow skew 0.322 ns, earliest 2.231 ns at u_vq.u_agu.g_lane[1].issued[1]$_DFFE_PN0P_/CLK
   clock tree: func slow slew 0.153 ns at clkbuf_3_0__f_u_vrf__00002_/A
   scan chain 0: 935 flops, 64 bits out as shifted in
   paths: running best, key to best: 0.703 ns from u_vq.g_lane[2].u_lane.result_key[0]$_DFF_P_/Q to u_vq.u_best.best_key[48]$_DFFE_PN1P_/D
   idle-power: router 6.50 mW, OpenROAD 7.81 mW, limit 15 mW
   resets-starts: rtl 40 of 40 starts pass
   resets-starts: netlist 40 of 40 starts pass
   eco-busy rtl12: fails as release 1.2 must, 1307 errors, 2 cut requests printed, 1 s
   eco-busy netlist13: PASS, 10 s
   lockstep-eco bad: the copy with a late bist_ready differs, as expected (exit 1, 1 s)
   status-bench release: fails as expected, 110 failure lines (exit 1, 0 s)
   status-bench eco1: PASS (1 s)
   status-bench fast: PASS (0 s)

Other levels
------------

.. code-block:: text

   acx_compact  SIGNOFF PASS acx_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   acx_compact  clock tree: func slow insertion 2.488 ns at spare_24_flop0/CLK
   acx_compact  clock tree: func slow slew 0.194 ns at clkbuf_leaf_14_clk_tap_nw/A
   acx_compact  idle-power: router 6.10 mW, OpenROAD 7.37 mW, limit 15 mW
   acx_fast     SIGNOFF PASS acx_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   acx_fast     clock tree: func slow insertion 2.430 ns at u_vrf.g_entry[2].stored[14]$_DFFE_PP_/CLK
   acx_fast     clock tree: func slow skew 0.297 ns, earliest 2.133 ns at u_seq.u_words.filled[2]$_DFFE_PN0P_/CLK
   acx_fast     idle-power: router 6.79 mW, OpenROAD 8.27 mW, limit 15 mW
   acx_fast     pin table: 438 signal pins, 126 supply straps, 6 supply pieces, 2 pieces moved  (make fast-pins)
   acx_lanes5   SIGNOFF PASS acx_lanes5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   acx_lanes5   figures: bench_vq_search_cycles=409 bench_vq_full_cycles=424 setup_slack_ns=0.74687 hold_slack_ns=0.053984
   acx_lanes5   clock tree: func slow insertion 2.205 ns at u_vq.g_lane[3].u_lane.queue[124]$_DFFE_PP_/CLK
   acx_lanes5   idle-power: router 6.19 mW, OpenROAD 7.53 mW, limit 15 mW
   acx_lanes5   lanes5-compare workload: 4217 results, 24 packets (1974 words) compared, 1 expected ID differences, 0 other differences, BENCH PASS at both, PASS
   acx_lanes5   lanes5-compare search: 351 results, 0 packets (0 words) compared, 1 expected ID differences, 245 other differences, BENCH PASS at both, listed miss
   acx_lanes5   lanes5-locked-resets: listed miss, +test=resets +seed=3 fails with the locked testbench on the ID's lane count alone
   acx_lanes5   pin table: PASS  (make lanes5-pins)
   every level  resets-starts: rtl 40 of 40 starts pass; netlist 40 of 40 starts pass

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran on the working build of
commit ``147af20``, whose final files equal this run's. The ECO level, the
grade and the five-lane derivative pass. The compact derivative's check stops
on one ``VSS`` piece of its abstract, which moved with codebook bank 1 (row
``compact-pins`` of ``signoff/pending``)::

   handoff check: FAIL build/acx_compact/handoff/acx.lef: supply pin VSS has 1 shapes that the frozen table lacks, first TopMetal1 22.440 358.470 26.440 510.930, and lacks 1 of its shapes, first TopMetal1 22.440 366.030 26.440 510.930

The same steps against a copy of its table with that piece passed and wrote
the derivative's interface tables. ``make drc-full`` ran the kit's full deck
on the ECO level's GDS of the same build, whose layout digest equals this
run's: 862 rules, 0 markers, in 3,320 s.

``signoff run signoff/acx_eco1.toml --release`` on the same working build
ended ``SIGNOFF PASS acx_eco1: 31 passed`` with release true and nothing
unrun; it left the kit's extra rules out, as the level's configuration does,
and ``make drc-full`` ran them.

Not run
-------

``--release`` was not run at the compact derivative, the grade or the
five-lane derivative in this release. No lockstep of the mended copy against
the 1.3 copy was run.
