Release 1.1
===========

Release 1.1 is commit ``a4bf730``. Every run below started from a clean
checkout of that commit with an empty build folder, on sign-off 1.6d and the
tool versions of ``tools/README.rst``.

``make signoff``, with no variable set, rebuilt every stage from synthesis to
GDS, proved the final netlist equal to the RTL, checked the SRAM release list
and the floorplan, and ran the whole sign-off and the project's scripts. It
ended with exit 0 after 45 minutes, with the release run below beside it:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS utilization_start: 50.5% of the core, 731334 um2 of cells after scan replacement and 741090 um2 of macros, at most 53%
   PASS  slack        39 of 39 items passed, 875 s
   PASS  lvs          12 of 12 items passed, 1231 s
   PASS  power        4 of 4 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1770 s
   PASS  gatesim      20 of 20 items passed, 1779 s
   PASS  ir           2 of 2 items passed, 1810 s
   PASS  mutants      2 of 2 items passed, 2025 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock tree: func slow insertion 2.539 ns at u_fbuf.g_bank[0].u_sram.u_guard.read_q$_DFF_P_/CLK
   clock tree: func slow skew 0.203 ns, earliest 2.337 ns at u_seq.u_words.read_pointer[2]$_DFFE_PN0P_/CLK
   clock tree: PASS func mode
   clock tree: PASS shift mode
   8 passed, 0 failed
   X AFTER RESET PASS: 48077 core_clk and 10452 ring_clk samples of the control outputs, 357 results, ...
   paths: worst setup slack 0.5159 ns, sign-off 0.5162 ns, difference -0.3 ps
   idle-power: router 5.21 mW, OpenROAD 6.34 mW, limit 15 mW

The goals are the die area and the workload power of at most 48 mW
(``power_mw`` 28.536). The checkout stood where no copy of the project's
locked files lies beside it, so sign-off found nothing to compare and gave
``lock`` as not applicable. ``signoff run signoff/acx.toml --only lock`` on the
same checkout, with the locked files beside it, passed (3 of 3 items). The
final DEF and netlist were equal, byte for byte, to those of the layout of
commit ``c836a1f``, and ``strmcmp`` found the two GDS files equal.

``signoff run signoff/acx.toml --release -j 4 --out build/signoff/acx.release``
ran on the same build and passed its release bars; its report reads
``release: true`` with nothing left unrun:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make drc-full`` ran the kit's DRC deck with its extra rules on the GDS of
the layout of ``c836a1f``, which ``strmcmp`` finds equal to the release GDS. It
ran 862 rules in 44 minutes, and every one of its nine marker databases holds
no item:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2636 s
           note: density was not checked

``make handoff handoff-check`` built the hand-off views in 70 seconds and read
them back. The interface tables that it wrote equal those of the integration
notes:

.. code-block:: text

   handoff check: PASS views agree
   handoff timing: PASS slow
   handoff timing: PASS typ
   handoff timing: PASS fast
   handoff check: PASS

CI (``.ci/run`` on a clean clone of commit ``f21e2f2``, with an empty home
folder) passed its eight steps in 11 minutes.

Not run in these runs: the kit's density rules, ``make equiv-release``
(recorded on its own in ``equiv-release.rst``, undecided) and
``make lockstep`` (run in CI).
