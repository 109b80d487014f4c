Release 1.3
===========

Release 1.3 is commit ``638b004``. Every run below started from a clean
checkout of that commit with an empty build folder, on sign-off 1.6d and the
tool versions of ``tools/README.rst``, unless it names another build.

``make signoff THREADS=8`` rebuilt the 1.2 database from synthesis to GDS,
made the metal-only ECO on it, and ran the whole sign-off and the project's
scripts at both levels. It ended with exit 0 after 54 minutes. The rebuilt
1.2 final DEF equals the release's (md5 ``49c5789660117bcc2a7dedfe82311764``),
and the ECO's final DEF and netlist equal, byte for byte, those of the layout
recorded in ``eco-1.3.rst``; ``strmcmp`` finds the two ECO GDS files equal.

The 1.2 level (``signoff/acx.toml``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS frozen_pins: die and 438 signal pins as in flow/pins.tsv
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock tree: func slow insertion 2.575 ns at u_vq.g_lane[0].g_bank.u_bank.u_guard.rdata[63]$_DFF_P_/CLK
   clock tree: PASS func mode
   clock tree: PASS shift mode
   X AFTER RESET PASS: 48077 core_clk and 10452 ring_clk samples of the control outputs, 357 results, ...
   paths: worst setup slack 0.6649 ns, sign-off 0.6654 ns, difference -0.6 ps
   idle-power: router 6.97 mW, OpenROAD 8.29 mW, limit 15 mW

The ECO level (``signoff/acx_eco1.toml``, its netlist proved against the
patched RTL first, then the SRAM release list and the floorplan rules of a
routed layout with the 41 used spares listed, which must fail without the
list):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS build/acx_eco1/final/acx.gds: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, ...
   PASS frozen_pins: die and 438 signal pins as in flow/pins.tsv
   PASS spares: 38 groups of 10 cells and their ties, ... every output open, but for 41 spares that the ECO uses
   all floorplan rules pass
   FAIL spares: 113 faults, such as spare_0_nand Y is not open but drives spare_18_aoi B1; ...   (without the list, as required)
   PASS  gatesim      22 of 22 items passed, 560 s
   PASS  frozen       5 of 5 items passed
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   clock tree: func slow insertion 2.576 ns at u_vq.g_lane[0].g_bank.u_bank.u_guard.rdata[63]$_DFF_P_/CLK
   clock tree: func slow skew 0.237 ns, earliest 2.339 ns at spare_21_flop1/CLK
   clock tree: func slow slew 0.178 ns at clkbuf_2_0_0_clk_tap_sw/A
   clock tree: PASS func mode
   clock tree: PASS shift mode
   scan chain 7: 134 flops, 64 bits out as shifted in
   X AFTER RESET PASS: 48077 core_clk and 10452 ring_clk samples of the control outputs, 357 results, ...
   paths: running best: 1.026 ns to u_vq.u_best.best_key[16]$_DFFE_PN1P_/D
   paths: worst setup slack 0.6595 ns, sign-off 0.6600 ns, difference -0.5 ps
   idle-power: router 6.97 mW, OpenROAD 8.29 mW, limit 15 mW
   eco-busy rtl12: fails as release 1.2 must, 1307 errors, 2 cut requests printed, 1 s
   eco-busy rtl13: PASS, 2 s
   eco-busy netlist12: fails as release 1.2 must, 1307 errors, 2 cut requests printed, 10 s
   eco-busy netlist13: PASS, 11 s
   lockstep-eco: 15 simulations in 5 s

The goals of the ECO level are the die area, the workload power of at most
48 mW (``power_mw`` 30.638) and no cell added, removed, moved or resized (0,
0, 0, 0); ``frozen`` found no change of base layers, pins, pin order, outline
or clock tree against the rebuilt 1.2 database. Setup and hold are
non-negative in both modes at every corner: +0.660 ns setup and +0.129 ns
hold in ``func``, +6.153 ns and +0.129 ns in ``shift``. The checkout stood where
no copy of the project's locked files lies beside it, so sign-off gave
``lock`` as not applicable at both levels; ``signoff run
signoff/acx_eco1.toml --only lock,design,bench`` in the working tree, with the
locked files beside it, passed (``lock`` 3 of 3 items), as CI runs it.

``make handoff handoff-check THREADS=2`` built the views from the ECO's
database and read them back. The abstract, the timing models of both modes,
the netlist and both SDC files equal those of the same build in the working
tree byte for byte, and ``scripts/pin_table.py`` wrote from the abstract a pin
map equal to ``doc/pin_map.rst``, so the pin map is unchanged from 1.1 and
1.2:

.. code-block:: text

   pin_moved: the check failed on the moved pin, as expected
   handoff check: PASS

``make drc-full`` ran the kit's DRC deck with its extra rules on the ECO GDS of
the working tree's build at commit ``1253f4f``'s derivation, which
``strmcmp`` finds equal to the release GDS. It ran 862 rules in 36 minutes, and
every one of its nine marker databases holds no item:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2188 s
           note: density was not checked

``signoff run signoff/acx_eco1.toml --release -j 8 --out
build/signoff/acx_eco1.release`` ran on the same build and passed its release
bars; its report reads ``release: true`` with nothing left unrun:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

``make resets-starts RESETS_NETLIST=build/acx_eco1/final/acx.v THREADS=4`` on
the working tree's ECO build (the same netlist) passed the ``resets`` run from
40 random starts on the netlist in 1,148 s, and on the RTL of ``rtl/`` in 30 s
(``resets-starts.rst``).

Not run for this release: the kit's density rules, and ``--release`` at the
1.2 level, whose database is release 1.2's (``release-1.2.rst``).
