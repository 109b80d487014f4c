Release 1.5
===========

Release 1.5 is commit ``d5ce075``. Every run below started from a clean
checkout of that commit with an empty build folder, on sign-off 1.6d and the
tool versions of ``tools/README.rst``, unless it names another build. The
locked files lay beside that checkout, so sign-off's ``lock`` ran at every
level.

``make signoff THREADS=8`` rebuilt the released block (the 1.2 database and
the 1.3 ECO), the compact derivative and the 130 MHz grade from synthesis to
GDS, compared the released levels with their releases' digests, and ran the
whole sign-off and the project's checks at all four levels. It ended with
exit 0 after 153 minutes (9,173 s).

Released levels against their releases
--------------------------------------

``make released-compare`` ran first:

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
   released_bad: PASS, the comparison fails on a changed DEF, a moved shape, a cut-off GDS and a missing file

The shared scripts changed in this release (the tree step's
``macro_read_registers``, the path report's families and stage-database mode,
the checks' constraint, bench and design variables, the hand-off sessions'
retimed tables), and the three released levels came out unchanged.

.. code-block:: text

   SIGNOFF PASS acx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   paths: worst setup slack 0.6649 ns, sign-off 0.6654 ns, difference -0.6 ps
   idle power: 8.29 mW (limit 15 mW) PASS
   SIGNOFF PASS acx_eco1: 31 passed; not applicable: rebuilt, levels, faults
   paths: worst setup slack 0.6595 ns, sign-off 0.6600 ns, difference -0.5 ps
   SIGNOFF PASS acx_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 130 MHz grade
-----------------

The grade's final DEF and netlist came out equal by md5 to those of the
working build that ``runs/fast-paths.rst`` records (``02da807d...`` and
``c94fc338...``). ``make signoff-fast`` proved its final netlist against its
RTL, checked the floorplan rules of the placed and routed layout, signed it
off and ran the project's checks on it, and ``make fast-pins`` held its pin
table to the released one:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS utilization_start: 51.3% of the core, 757102 um2 of cells after scan replacement and 741090 um2 of macros, at most 53%
   PASS utilization_placed: 53.4% placed, at most 60%
   PASS lane_gaps: 240.32 um for 101977 um2 of lanes (needs 236.65); 240.32 um for 101935 um2 of lanes (needs 236.57), at 60% density and at least 115.0 um
   PASS frozen_pins: die and 438 signal pins as in flow/pins.tsv
   all floorplan rules pass
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: func slow insertion 2.586 ns at u_vrf.g_entry[5].stored[43]$_DFFE_PP_/CLK
   clock tree: func slow skew 0.260 ns, earliest 2.326 ns at u_stream_in.u_queue.g_entry[2].stored[24]$_DFF_P_/CLK
   clock tree: func slow slew 0.170 ns at clkbuf_5_6_0_clk_tap_nw/A
   clock tree: func typ slew 0.137 ns at clkbuf_5_6_0_clk_tap_nw/A
   clock tree: PASS func mode
   clock tree: PASS shift mode
   scan chain 0: 990 flops, 64 bits out as shifted in
   scan chain 7: 134 flops, 64 bits out as shifted in
   X AFTER RESET PASS: 48077 core_clk and 10452 ring_clk samples of the control outputs, 357 results, ...
   paths: bist bus clock-gate enable: 0.734 ns from bist_en to u_bist_ctrl.u_gate.u_cell/GATE
   paths: search lanes compute step: 1.538 ns from u_vq.g_lane[1].target_copy[89]$_DFF_P_/Q to u_vq.g_lane[1].u_lane.half_pair[33]$_DFF_P_/D
   paths: running best, key to best: 0.745 ns from u_vq.g_lane[2].u_lane.result_key[3]$_DFF_P_/Q to u_vq.u_best.best_key[34]$_DFFE_PN1P_/D
   paths: running best, best to decide: 0.831 ns from u_vq.u_best.best_key[32]$_DFFE_PN1P_/Q to u_vq.g_lane[0].u_lane.continuing$_DFF_PN0_/D
   paths: pcm input: 0.468 ns from s_axis_tvalid to u_stream_in.u_queue.g_entry[2].u_gate.u_cell/GATE
   paths: m_axis_tready: 0.606 ns from m_axis_tready to u_stream_out.fill[3]$_DFF_PN0_/D
   paths: u_fbuf.g_bank[0].u_sram clock 2.504 ns, its read registers from 2.515 ns, no later
   paths: u_fbuf.g_bank[1].u_sram clock 2.367 ns, its read registers from 2.481 ns, no later
   paths: u_fbuf.g_bank[2].u_sram clock 2.360 ns, its read registers from 2.376 ns, no later
   paths: u_fbuf.g_bank[3].u_sram clock 2.344 ns, its read registers from 2.405 ns, no later
   paths: whole design: 0.307 ns from u_fbuf.g_bank[0].u_sram.u_macro/A_DOUT[19] to u_fbuf.g_bank[0].u_sram.u_guard.rdata[19]$_DFF_P_/D
   paths: worst setup slack 0.3072 ns, sign-off 0.3084 ns, difference -1.2 ps
   idle power: 7.75 mW (limit 15 mW) PASS
   idle power: 9.24 mW (limit 15 mW) PASS
   resets-starts: rtl 40 of 40 starts pass in 12 s
   resets-starts: netlist 40 of 40 starts pass in 886 s
   pin table: 438 signal pins, 126 supply straps, 6 supply pieces, 2 pieces moved
   pin table: PASS

The two idle figures are the router's and OpenROAD's on the same activity
at 130 MHz, with a PCM sample every 2,708 cycles (48 kHz). The bad copies of
the pin table (a moved signal pin, a moved strap, a longer supply piece and a
wider outline) each made the comparison fail.

Sign-off's own figures of the grade:

.. code-block:: text

   figures: bench_mdct_cycles=740 bench_vq_search_cycles=512 bench_vq_lane_codewords=256 synth_cells=39541
            die_area_um2=2.9944e+06 cell_area_um2=9.4437e+05 power_mw=34.1 period_ns=7.692
            setup_slack_ns=0.30837 hold_slack_ns=0.12282 vq_cycles_per_lane_codeword=2
   ir: 0.11833 % (at most 3), 1.42 mV; 0.0745 % on VSS
   power: 34.1 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C, core_clk at 7.692 ns
   drc: ran 590 KLayout rules, 0 markers; lvs: 12 of 12 items passed
   mutants: the same six survivors as at the other levels

On the same build, ``signoff run signoff/acx_fast.toml -j 8 --release`` ended
``SIGNOFF PASS acx_fast: 30 passed`` with the release bars (``release: true``,
nothing unrun) in 17 minutes. ``make handoff THREADS=8`` then wrote the views
of the ECO level, the derivative and the grade, and ``make handoff-check``
read each back:

.. code-block:: text

   handoff check: PASS build/acx_eco1
   handoff check: PASS build/acx_compact
   handoff check: PASS build/acx_fast

The derivative's check, which failed in release 1.4 on ``scan_out[0]``, now
passes, and so does the grade's against its own pin table.

Other runs
----------

``make drc-full DRC_LEVEL=acx_fast THREADS=4`` ran the kit's full deck on
the grade's GDS in the working build, whose final DEF is the clean run's
(``02da807d...``): 862 KLayout rules and 0 markers in 38 minutes.

CI (``.ci/run`` on a clean clone of commit ``3286439`` with an empty
``HOME``) passed 15 of 15 steps in 15 minutes 52 seconds while two sign-off
runs and a DRC run shared the machine (load average about 20). The grade's
steps took: ``fast-unit`` 2 s, ``lockstep-fast`` 9 s, ``fast-mutants`` 49 s
and ``fast`` 311 s, the last beside the others. On a clean clone of commit
``7a533ca``, which records this release, with the machine otherwise idle, it
passed 15 of 15 in 15 minutes 10 seconds (``bench`` 346 s, ``compact``
310 s and ``fast`` 177 s).

Nothing of the four levels was waived. ``signoff/pending`` lists what stays
open: the comparison of the RTL with release 1.0 (``equiv-release``), the
grade's two moved supply pieces (``fast-pins``) and the unit testbenches
that did not run on the grade's netlist (``fast-unit-netlist``).
