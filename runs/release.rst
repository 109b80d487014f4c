Release 1.0
===========

Release 1.0 is commit ``c431373``. Every run below started from a clean
checkout of that commit with an empty build folder, on sign-off 1.6d and the
tool versions of ``tools/README.rst``.

``make signoff``, with no variable set, rebuilt every stage from synthesis to
GDS, proved the final netlist equal to the RTL, checked the SRAM release list
and ran the whole sign-off and the project's scripts. It ended with exit 0
after 40 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 641 s
   PASS  lvs          12 of 12 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1560 s
   PASS  ir           2 of 2 items passed, 1766 s
   PASS  mutants      2 of 2 items passed, 1974 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: func slow insertion 2.190 ns at u_vq.u_agu.bank_addr[10]$_DFFE_PN0P_/CLK
   clock tree: func slow skew 0.445 ns, earliest 1.745 ns at u_fbuf.g_bank[2].u_sram.u_macro/A_BIST_CLK
   clock tree: PASS func mode
   clock tree: PASS shift mode
   8 passed, 0 failed
   X AFTER RESET PASS: 48077 core_clk and 10452 ring_clk samples of the control outputs, 357 results, 3 searches, 768 PCM samples, 27 output words in 6 packets, 21 ring frames, 3 BIST entries
   paths: worst setup slack 0.1287 ns, sign-off 0.1301 ns, difference -1.5 ps

The ``8 passed, 0 failed`` line is the shift through all eight scan chains.
Each bad input of ``check-tests`` failed as it must (a chain one flop short
gave ``7 passed, 1 failed``). The final DEF and netlist were equal, byte for
byte, to those of the release layout of ``runs/repeat.rst``.

``signoff run signoff/acx.toml --release -j 4 --out build/signoff/acx.release``
then ran on the same build and passed its release bars in 35 minutes:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS acx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report reads ``release: true`` with nothing left unrun. The extra rules
were run on the same GDS on their own (``runs/drc-extra.rst``).

``make handoff handoff-check`` built the hand-off views in 76 seconds and read
them back:

.. code-block:: text

   handoff check: PASS views agree
   handoff timing: PASS slow
   handoff timing: PASS typ
   handoff timing: PASS fast
   handoff check: PASS

``make pin-map floorplan-image`` then wrote ``doc/pin_map.rst`` and
``doc/images/floorplan.png`` again from those views and the final DEF, and
``git status`` showed both equal to the committed files.

CI (``.ci/run``, ``make ci``) passed on a clean clone of the same commit with
an empty home folder: ``7 passed, 0 failed`` in 9 minutes.
