Release 1.6
===========

Release 1.6 is commit ``434635b``. Every run below started from a clean
checkout of that commit with an empty build folder, on sign-off 1.6d and the
tool versions of ``tools/README.rst``, unless it names another build. The
locked files lay beside that checkout, so sign-off's ``lock`` ran at every
level.

``make signoff THREADS=4 LEVEL_JOBS=3`` rebuilt the released block (the 1.2
database and the 1.3 ECO), the compact derivative, the 130 MHz grade and the
five-lane derivative from synthesis to GDS, three layouts at a time,
compared the four released levels with their releases' digests, and ran the
whole sign-off and the project's checks at all five levels, three at a time.
It ended with exit 0 after 61 minutes (3,679 s).

Released levels against their releases
--------------------------------------

``make released-compare`` ran first. ``acx_fast`` joins the list in this
release, held to the digests of release 1.5's final files:

.. code-block:: text

   PASS build/acx/final/acx.def: md5 49c5789660117bcc2a7dedfe82311764 as released
   PASS build/acx/final/acx.v: md5 3f80ec3d6eda352cd2235360ea3c732a as released
   PASS build/acx/final/acx.gds: layout d223ed666f829c7cc712890aa8b5a590415eca8062391f3961b2abfbfe103a44 as released
   PASS build/acx_eco1/final/acx.def: md5 c2c404fa1311754067f38b721934ed04 as released
   PASS build/acx_eco1/final/acx.v: md5 7635fe7e143fb855d3e6c8e5e67539b8 as released
   PASS build/acx_eco1/final/acx.gds: layout 410f65931e04984b41b0382934fb9b6a320c44b670a53509a9a13cbc46771a01 as released
   PASS build/acx_compact/final/acx.def: md5 591c8777578b27d15f312d03319b46d3 as released
   PASS build/acx_compact/final/acx.v: md5 2be7c827ab36662c6f9e7be998865c44 as released
   PASS build/acx_compact/final/acx.gds: layout b7c68ee975a5faf4b546810503a9578df6062e1456ac542ced4b84b8eeef12c8 as released
   PASS build/acx_fast/final/acx.def: md5 02da807de8b673b7306178dfc4f7af39 as released
   PASS build/acx_fast/final/acx.v: md5 c94fc338f3b484d0aad14e2ae3f96317 as released
   PASS build/acx_fast/final/acx.gds: layout c0c860606a70e2ed3cc51a9b6dbebf6ba94228f12ca42c436784da376ef33ece as released
   released_bad: PASS, the comparison fails on a changed DEF, a changed netlist, a moved shape, a cut-off GDS and a missing file

The ``acx_fast`` digests were taken from a rebuild of the grade in the
working tree before the shared scripts changed. Its final DEF and netlist
have the md5 that release 1.5's record gives (``02da807d...`` and
``c94fc338...``), and the GDS digest is that rebuild's. The changed netlist
of the bad case is one cell of the grade's netlist given another drive
strength. The shared floorplan step changed in this release (three to five
codebook banks from the lane count), and so did the path report (families by
lane and by codebook bank) and the ``resets`` runs' file lists (the design
description's defines). The four released levels came out unchanged.

.. code-block:: text

   SIGNOFF PASS acx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acx_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS acx_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acx_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acx_lanes5: 30 passed; not applicable: frozen, rebuilt, levels, faults

The five-lane derivative
------------------------

The derivative's final DEF and netlist came out equal by md5 to those of the
working build that ``runs/lanes5-paths.rst`` records (``dd6109e2...`` and
``ab42698f...``), so its ``record`` check compared this run with the figures
recorded there and passed. ``make signoff-lanes5`` proved its placed and
final netlists against the five-lane RTL, checked the floorplan rules of the
placed and routed layout, signed it off and ran the project's checks on it;
``make lanes5-pins`` held its pin table to the released one:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...  (placed)
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...  (final)
   PASS utilization_start: 51.7% of the core, 783090 um2 of cells after scan replacement and 834271 um2 of macros, between 51% and 53%
   PASS utilization_placed: 54.1% placed, at most 60%
   PASS region_density: 8 regions at most 70% at global placement
   PASS coefficient_place: coefficient memory R0 on the east edge between the frame-buffer rows, 371.88 um above the south row and 376.40 um under the north row, ...
   all floorplan rules pass
   SIGNOFF PASS acx_lanes5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: func slow insertion 2.513 ns at u_vq.host_wdata[25]$_DFFE_PP_/CLK
   clock tree: func slow skew 0.196 ns, earliest 2.317 ns at u_stream_out.g_entry[5].stored[19]$_DFF_P_/CLK
   clock tree: func slow slew 0.174 ns at clkbuf_2_0_0_clk_tap_nw/A
   clock tree: func typ slew 0.140 ns at clkbuf_2_0_0_clk_tap_nw/A
   clock tree: PASS func mode
   clock tree: PASS shift mode
   scan chain 0: 995 flops, 64 bits out as shifted in
   scan chain 7: 134 flops, 64 bits out as shifted in
   X AFTER RESET PASS: 49277 core_clk and 10713 ring_clk samples of the control outputs, 357 results, 3 searches, ...
   paths: whole design: 0.688 ns from u_vrf.select0[6]$_DFF_P_/Q to u_norm.shift_q[0]$_DFF_P_/D
   paths: worst setup slack 0.6878 ns, sign-off 0.6884 ns, difference -0.6 ps
   idle power: 6.63 mW (limit 15 mW) PASS
   idle power: 7.96 mW (limit 15 mW) PASS
   resets-starts: rtl 40 of 40 starts pass in 13 s
   resets-starts: netlist 40 of 40 starts pass in 636 s
   lanes5-compare PASS, 5 runs at 4 and 5 lanes, listed misses: search
   lanes5-locked-resets: listed miss, +test=resets +seed=3 fails with the locked testbench on the ID's lane count alone
   lanes5-locked-resets: listed miss, +test=resets +seed=4 +ring_ns=40.377 fails with the locked testbench on the ID's lane count alone
   pin table: 438 signal pins by edge (248 north, 74 south, 116 west) against the released table's edges and order
   pin table: PASS

The ``resets`` runs from random starts and the four-state reset run use the
design description's ``ACX_VQ_LANES`` = 5, and the top testbench is the
level's copy with ``lanes5/tb.patch``. The two idle figures are the router's
and OpenROAD's on the same activity. The bad copies of the pin table (two
pins swapped, another layer, another edge) each made the comparison fail.

Sign-off's own figures of the derivative:

.. code-block:: text

   figures: bench_mdct_cycles=740 bench_vq_search_cycles=409 bench_vq_lane_codewords=205 bench_vq_abort_cycles=220
            bench_vq_full_cycles=424 synth_cells=41967 die_area_um2=3.2067e+06 cell_area_um2=9.6912e+05
            power_mw=32.494 period_ns=8.695 setup_slack_ns=0.68842 hold_slack_ns=0.07151
            vq_cycles_per_lane_codeword=1.9951
   ir: 0.0665 % (at most 3), 0.80 mV

On the same build, ``signoff run signoff/acx_lanes5.toml -j 8 --release``,
with an output folder of its own, ended ``SIGNOFF PASS acx_lanes5: 30
passed`` with the release bars (``release: true``, nothing unrun) in 11
minutes.

``make handoff THREADS=4`` then wrote the views of the ECO level, the compact
derivative, the grade and the five-lane derivative in 188 s, and ``make
handoff-check`` read each back:

.. code-block:: text

   handoff check: PASS build/acx_eco1
   handoff check: PASS build/acx_compact
   handoff check: PASS build/acx_fast
   handoff check: PASS build/acx_lanes5

On the same build ``make lanes-check`` read codebook bank 4 back through
select 9 at five lanes and failed, as it must, on the controller without that
select, and ``make lanes5-search-time`` gave:

.. code-block:: text

   Lanes  Copy              vq_search_cycles  Result spacings              Mean     Lone search  Search unit  BIST entry
   5      build/acx_lanes5  409               409 411 409 411 409 411 409  409.857  424          417          813
   4      build/acx_eco1    512               512 512 512 512 512 512 512  512.000  525          518          1017

Other runs
----------

``make drc-full DRC_LEVEL=acx_lanes5 THREADS=4`` ran the kit's full deck on
the derivative's GDS in the working build, whose final DEF is the clean run's
(``dd6109e2...``): 862 KLayout rules and 0 markers in 30 minutes.

CI (``.ci/run`` on a clean clone of commit ``eeea82d``, which changes only
notes after the release commit, with an empty ``HOME``) passed 16 of 16 steps
in 7 minutes 14 seconds with the machine otherwise idle. The derivative's
step, ``lanes5``, took 176 s beside the others: its copy, synthesis,
floorplan and placement, the early sign-off, the floorplan check with its 12
bad copies and ``make lanes5-channel-bad``, the result comparison and the
locked testbench's ``resets`` runs.

Nothing of the five levels was waived. ``signoff/pending`` lists what stays
open: the comparison of the RTL with release 1.0 (``equiv-release``), the
grade's two moved supply pieces (``fast-pins``), the unit testbenches that
did not run on the grade's netlist (``fast-unit-netlist``), the locked
testbench's ``resets`` runs at five lanes (``lanes5-locked-resets``) and the
``search`` run that the result comparison cannot compare
(``lanes5-compare-search``).
