The kit's full DRC deck
=======================

Routine sign-off runs of this block leave out the kit's extra DRC rules
(``extra_rules = false``), as sign-off allows above 10,000 cells, because they
run for about an hour at this size. Until this run no layout of the block had
been checked against them, so a rule outside the main deck could have been
broken in the GDS that is handed off.

``make drc-full`` writes a copy of ``signoff/acx.toml`` without the
``extra_rules`` line, so that sign-off runs its default deck with the extra
rules, and runs ``signoff run ... --only drc`` on it with its own output
folder and a patience of 4. It ran on the release GDS (the final layout of
commit ``2945372``, SHA-256 ``0dbc55a1...`` of ``acx.gds`` and ``101ed89d...``
of ``acx.def``, as the run's report lists its inputs) with sign-off 1.6d and
four jobs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3184 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL acx (not signed off): 1 passed; not run: lock, design, ...

The ``deck`` item reads "ran 862 KLayout rules", against 590 in routine runs
with the extra rules left out. The extra rules ran in six
parts side by side, the front-end, back-end and well decks beside them, and
every one of the nine marker databases holds no item. The database checks
passed too (no shape of the database missing from the GDS, no cell that
differs). The whole run took 53 minutes.

The layout of every later commit is the same: the fixed layout thread count
rebuilds the release DEF, netlist and GDS exactly (``runs/repeat.rst``), so
the result holds for the GDS that is handed off, and routine runs keep the
extra rules off with a comment in ``signoff/acx.toml`` that names this run.
There was no marker to mend.

Not run: the kit's density rules (``density`` is off, and the block carries no
fill, see the integration notes, Fill), and any check inside the SRAM macros,
which sign-off treats as the kit's black boxes.
