Release 1.4
===========

Release 1.4 is commit ``b4db453``. Every run below started from a clean
checkout of that commit with an empty build folder, on sign-off 1.6d and the
tool versions of ``tools/README.rst``, unless it names another build.

``make signoff THREADS=8`` rebuilt the released block (the 1.2 database and
the 1.3 ECO) and the compact derivative from synthesis to GDS, compared the
released levels with release 1.3's files, and ran the whole sign-off and the
project's checks at all three levels. It ended with exit 0 after 105
minutes.

Released levels against release 1.3
-----------------------------------

``make released-compare`` ran first:

.. code-block:: text

   PASS build/acx/final/acx.def: md5 49c5789660117bcc2a7dedfe82311764 as released
   PASS build/acx/final/acx.v: md5 3f80ec3d6eda352cd2235360ea3c732a as released
   PASS build/acx_eco1/final/acx.def: md5 c2c404fa1311754067f38b721934ed04 as released
   PASS build/acx_eco1/final/acx.v: md5 7635fe7e143fb855d3e6c8e5e67539b8 as released
   PASS build/acx/final/acx.gds: strmcmp finds it equal to the released GDS
   PASS build/acx_eco1/final/acx.gds: strmcmp finds it equal to the released GDS
   released_bad: PASS, the comparison fails on the changed DEF and the moved shape
   FAIL build/acx/final/acx.def: md5 a36eeb0058ef2086d5e2e482aff72a25, released 49c5789660117bcc2a7dedfe82311764
   FAIL build/acx/final/acx.gds: strmcmp finds differences from the released GDS

The shared stage scripts changed in this release (the floorplan split into
shared steps and an arrangement per level, the pin derivation, the spare grid
found by query, the placement options, the route capacities and the tree
builder's skew as settings), and both released levels came out unchanged.

The 1.2 level and the ECO level signed off as in release 1.3, with the same
figures (``release-1.3.rst``):

.. code-block:: text

   SIGNOFF PASS acx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock tree: func slow insertion 2.575 ns at u_vq.g_lane[0].g_bank.u_bank.u_guard.rdata[63]$_DFF_P_/CLK
   paths: worst setup slack 0.6649 ns, sign-off 0.6654 ns, difference -0.6 ps
   idle-power: router 6.97 mW, OpenROAD 8.29 mW, limit 15 mW
   SIGNOFF PASS acx_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   eco-busy netlist12: fails as release 1.2 must, 1307 errors, 2 cut requests printed, 9 s
   eco-busy netlist13: PASS, 8 s
   lockstep-eco: 15 simulations in 4 s

The compact derivative
----------------------

``make signoff-compact`` proved the derivative's final netlist against the
patched RTL, checked the SRAM release list and the floorplan rules of the
placed and the routed layout, signed it off and ran the project's checks on
its files:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS utilization_start: 64.3% of the core, 731660 um2 of cells after scan replacement and 741090 um2 of macros, between 63% and 66%
   PASS utilization_global: 66.3% at global placement in ..., at most 70%
   region middle: 413277 um2 of cells in 672139 um2 free, 61.5%
   region south_strip: 47437 um2 of cells in 71429 um2 free, 66.4%
   PASS region_density: 7 regions at most 70% at global placement
   PASS pin_order: 438 signal pins on the edges of flow/pins.tsv and in its order (248 north, 74 south, 116 west)
   PASS frozen_pins: die and 438 signal pins as in flow/levels/acx_compact_pins.tsv
   all floorplan rules pass
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock tree: func slow insertion 2.445 ns at u_bist_ctrl.mem_hold$_DFFE_PN0P_/CLK
   clock tree: func slow skew 0.290 ns, earliest 2.154 ns at u_vrf.g_entry[1].stored[25]$_DFFE_PP_/CLK
   clock tree: func slow slew 0.184 ns at clkbuf_3_5__f_u_bist_ctrl__0001_/A
   clock tree: func typ slew 0.150 ns at clkbuf_3_5__f_u_bist_ctrl__0001_/A
   clock tree: PASS func mode
   clock tree: PASS shift mode
   scan chain 0: 935 flops, 64 bits out as shifted in
   scan chain 7: 134 flops, 64 bits out as shifted in
   X AFTER RESET PASS: 48077 core_clk and 10452 ring_clk samples of the control outputs, 357 results, ...
   paths: running best: 0.629 ns to u_vq.u_best.best_key[10]$_DFFE_PN1P_/D
   paths: macro read data: 1.189 ns to u_fbuf.g_bank[3].u_sram.u_guard.rdata[31]$_DFF_P_/D
   paths: worst setup slack 0.6107 ns, sign-off 0.6109 ns, difference -0.3 ps
   idle-power: router 6.11 mW, OpenROAD 7.38 mW, limit 15 mW
   resets-starts: rtl 40 of 40 starts pass in 11 s
   resets-starts: netlist 40 of 40 starts pass in 701 s

Its goals are the die area (2,359,382 um2 within 2,359,330 to 2,359,430 um2),
the workload power of at most 48 mW (29.81 mW), 740 MDCT cycles and 2.0
search cycles per lane codeword. Setup and hold are non-negative in both
modes at every corner: +0.611 ns setup and +0.128 ns hold in ``func``,
+6.242 ns and +0.128 ns in ``shift``. Static IR drop is 0.093% on ``VDD``
(1.11 mV) and 0.054% on ``VSS``, fed at the 228 and 216 points of the new
outline. The frame-buffer read path from the macro into its read register
(the first of the four cycles to the operand) keeps 1.189 ns of slack at the
slow corner, and the running best's one-cycle update 0.629 ns. The final DEF
and netlist of this run equal those of the working tree's build recorded with
``--record`` (md5 ``591c8777578b27d15f312d03319b46d3`` for the DEF).

The checkout stood where no copy of the project's locked files lies beside
it, so sign-off gave ``lock`` as not applicable at every level; in the working
tree, with the locked files beside it, ``lock`` passes (3 of 3 items).

Release bars, full DRC deck and hand-off
----------------------------------------

``signoff run signoff/acx_compact.toml --release -j 4 --out
build/signoff/acx_compact.release`` ran on the working tree's build of the
same layout and passed its release bars; its report reads ``release: true``
with nothing left unrun:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same command was started on this run's build after ``make signoff`` and
stopped before it ended, to save the time; its layout is the one checked
above.

``make drc-full DRC_LEVEL=acx_compact THREADS=4`` ran the kit's DRC deck with
its extra rules on the derivative's GDS of the working tree's build, which
``strmcmp`` finds equal to this run's GDS. It ran 862 rules in 40 minutes with
no marker:

.. code-block:: text

   gds/wires 0 shapes of the database are missing from the GDS
   deck ran 862 KLayout rules; markers in build/signoff/acx_compact.drc-full/drc
   PASS  drc          3 of 3 items passed, 2393 s
           note: density was not checked

``make handoff THREADS=8`` on this run's build wrote the ECO's views into
``build/acx_eco1/handoff`` and the derivative's into
``build/acx_compact/handoff`` (exit 0). ``make handoff-check THREADS=8`` reads
the derivative's first and stopped there: its pins, abstract and 315 of 316
clock-to-output figures of each slow model pass, and one does not:

.. code-block:: text

   handoff check: FAIL build/acx_compact/handoff/acx_slow.lib: 1 of 316 clock-to-output figures differ from
     the timer of func_slow_ports.rpt by over 5 ps, the most at late scan_out[0], 5.0886 ns against the timer's 5.0832 ns
   handoff check: FAIL build/acx_compact/handoff/acx_shift_slow.lib: 1 of 316 clock-to-output figures differ from
     the timer of shift_slow_ports.rpt by over 5 ps, the most at late scan_out[0], 5.0885 ns against the timer's 5.0831 ns
   handoff check: FAIL, 2 findings

``scan_out[0]`` is the block's slowest output on this outline, since chain 0
ends at (338, 1062) um and its pin stands at (1479, 1258) um, and the model's
table has four points on its load axis, between which it is interpolated; the
miss stays in ``signoff/pending`` (``handoff-compact``). The ECO's check, run
on its own with ``make handoff-check -o handoff-check-compact THREADS=8``,
passed as in release 1.3 (``handoff check: PASS``).

How the derivative closed
-------------------------

The floorplan was chosen at global placement and global route
(``compact-floorplan.rst``). The first routed layout of the chosen floorplan
(settings of ``da973a3``) closed at +0.531 ns setup and +0.085 ns hold in the
flow, with no router or antenna violation, and sign-off passed every check but
``record``, which had no rows yet. Its pins were frozen from it
(``eaeb1b1``).

Two of the project's rules then failed and were mended in the settings. The
floorplan check found the south strip under the frame-buffer column at 70.8%
at global placement, over the 70% ceiling, and 70.3% at a placement density of
0.66, because the routability passes raised the target density to 0.71;
capping that raise at 0.67 left 66.4% (``eaeb1b1``). ``make clock-tree`` then
found 2.846 ns of ``core_clk`` insertion at the slow corner, over 2.7 ns. The
slowest quadrant's tree ran chains of single buffers, one every 250 um of its
long nets and more to balance its sinks within the builder's 0.2 ns; with
buffers every 350 um and a balance within 0.35 ns the insertion is 2.445 ns
(``34402a0``), and the layout of that commit was recorded with ``--record``.

Not run or not met
------------------

- ``make handoff-check`` on the derivative fails on one clock-to-output
  figure in each mode's slow model (``signoff/pending``, row
  ``handoff-compact``).
- The kit's density rules, as for the released levels.
- ``--release`` at the released levels, whose databases are release 1.2's and
  1.3's (``release-1.2.rst``, ``release-1.3.rst``).
