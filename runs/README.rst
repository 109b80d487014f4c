Runs
====

The RTL was frozen at commit ``89fb3cd``, the last change that a report
called for (the reset bypass built from a library mux after synthesis warned
that its gates could glitch). Each row is a run that reached a stage or
decided something. Timing figures
are at the slow corner for setup and the fast corner for hold. Figures marked
"flow" are the layout flow's own extracted timing; the others are sign-off's.
Cell area counts standard cells without fill, taps and macros. The records
of release 1.6 cover the five-lane derivative ``acx_lanes5``: its result
comparison with the four-lane RTL, its search time, its floorplan candidates,
its path families and the release itself. Those of release 1.6.1 cover its
repairs (``repairs-1.6.1.rst``) and the release itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Route overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - ``087d123``
     - synthesis
     - +0.15 (estimate)
     - 0
     -
     -
     -
     - 675,865
     - ``sizing.rst``
   * - first placement
     - ``80d4a2d``
     - placement
     - +0.72 (ideal clocks)
     - 0
     -
     - none (estimate)
     -
     - 773,154 after scan
     - ``sizing.rst``
   * - first clock tree and route
     - ``1a107ad``
     - global route, stopped
     - +0.606 (flow, clock tree)
     - 0
     - +0.032 (flow)
     - GRT-0232
     -
     -
     - ``band-congestion.rst``
   * - fenced band
     - ``fcf5fcc``
     - GDS
     - +0.384 (flow)
     - 0
     - +0.023 (flow)
     - 0
     - 0 (router)
     -
     - ``band-congestion.rst``
   * - first sign-off
     - ``b70e134``
     - sign-off, ``make signoff``
     - +0.124
     - 0
     - -0.007
     - 0
     - 0 (deck)
     - 869,083
     - ``hold-margin.rst``
   * - release
     - ``1c535ac``
     - sign-off, ``make signoff``
     - +0.130
     - 0
     - +0.044
     - 0
     - 0 (deck)
     - 870,467
     - ``signoff.rst``
   * - confirmation
     - ``2945372``
     - sign-off, ``make signoff``, ``SIGNOFF PASS``
     - +0.130
     - 0
     - +0.044
     - 0
     - 0 (deck)
     - 870,467
     - ``signoff.rst``
   * - full DRC deck
     - ``2945372``
     - ``make drc-full``, extra rules
     -
     -
     -
     -
     - 0 (862 rules)
     -
     - ``drc-extra.rst``
   * - repeatability
     - ``4511b0c``
     - GDS, ``THREADS`` 4 and 8
     - same layout
     -
     -
     -
     -
     - 870,467
     - ``repeat.rst``
   * - closure
     - ``9214240``
     - sign-off, ``make signoff``, ``SIGNOFF PASS``
     - +0.130
     - 0
     - +0.044
     - 0
     - 0 (deck)
     - 870,467
     - ``signoff.rst``
   * - release 1.0
     - ``c431373``
     - sign-off, ``make signoff`` and ``--release``, ``SIGNOFF PASS``
     - +0.130
     - 0
     - +0.044
     - 0
     - 0 (deck)
     - 870,467
     - ``release.rst``
   * - 1.0 power baseline
     - ``c431373``
     - workload power 61.3 mW (sign-off), idle power 40.20 mW (OpenROAD) and 27.25 mW (router), over the 15 mW limit
     - +0.130
     - 0
     - +0.044
     - 0
     - 0 (deck)
     - 870,467
     - ``power-1.0.rst``
   * - 1.1 equivalence with 1.0
     - ``1ba4884``
     - ports: undecided after 1,518 s with no difference found; lockstep simulation equal in 11 runs
     -
     -
     -
     -
     -
     -
     - ``equiv-release.rst``
   * - 1.1 first gated layout
     - ``2a3e8d2``
     - sign-off, ``SIGNOFF FAIL`` (gatesim from a random start, record); 28.5 mW workload, 6.34 mW idle
     - +0.512 (+0.589 flow)
     - 0
     - +0.098
     - 0
     - 0 (deck)
     - 888,399
     - ``signoff-1.1.rst``
   * - 1.1 default extraction
     - ``c836a1f``
     - sign-off, ``SIGNOFF FAIL`` on record alone, then renewed; 28.5 mW workload, 6.34 mW idle
     - +0.516 (+0.496 flow)
     - 0
     - +0.097
     - 0
     - 0 (deck)
     - 888,263
     - ``signoff-1.1.rst``, ``power-1.1.rst``
   * - release 1.1
     - ``a4bf730``
     - sign-off, ``make signoff`` and ``--release``, ``SIGNOFF PASS``; ``make drc-full`` 0 markers
     - +0.516
     - 0
     - +0.097
     - 0
     - 0 (deck)
     - 888,263
     - ``release-1.1.rst``
   * - 1.2 spares, 1.1 tree
     - ``7da0115``
     - final layout; insertion 2.869 ns (slow), over 2.7 ns
     - +0.382 (flow)
     - 0
     - 
     - 0
     - 
     - 
     - ``signoff-1.2.rst``
   * - 1.2 tree, no route margin
     - ``63256bf``
     - final layout; slow clock slew 0.153 ns, insertion 2.523 ns
     - +0.294 (flow)
     - 0
     - +0.097 (flow)
     - 0
     - 
     - 
     - ``signoff-1.2.rst``
   * - 1.2 first
     - ``565a3db``
     - sign-off, ``make signoff`` with ``--record``, ``SIGNOFF PASS``; 30.6 mW workload, 8.29 mW idle
     - +0.665 (+0.657 flow)
     - 0
     - +0.129
     - 0
     - 0 (deck)
     - 908,601
     - ``signoff-1.2.rst``
   * - release 1.2
     - ``c747286``
     - sign-off, ``make signoff`` and ``--release``, ``SIGNOFF PASS``; ``make drc-full`` 0 markers
     - +0.665
     - 0
     - +0.129
     - 0
     - 0 (deck)
     - 908,601
     - ``release-1.2.rst``
   * - 1.3 first ECO
     - ``7e60f14``
     - ECO to GDS on the rebuilt 1.2 database, sign-off: all passed but ``record``, which had no rows yet
     - +0.659
     - 0
     - +0.129
     - 0 (ECO step)
     - 0
     - 908,601
     - ``eco-1.3.rst``
   * - 1.3 ECO, deterministic patch
     - ``1253f4f``
     - ECO rebuilt with the sorted derivation, ``--record``: ``SIGNOFF PASS``; ``make drc-full``
     - +0.660
     - 0
     - +0.129
     - 0 (ECO step)
     - 0
     - 908,601
     - ``eco-1.3.rst``
   * - release 1.3
     - ``638b004``
     - both levels, ``make signoff``: ``SIGNOFF PASS`` at ``acx`` and ``acx_eco1``; ``--release`` on the ECO; ``make drc-full`` 0 markers on an equal GDS
     - +0.660
     - 0
     - +0.129
     - 0 (ECO step)
     - 0 (deck)
     - 908,601
     - ``release-1.3.rst``
   * - 1.4 floorplan candidates
     - ``4dc6f2e``
     - derivative through placement and the place step's global route: the plan's band, the released band and the chosen band
     - +0.80 (chosen, ideal clocks)
     - 0
     -
     - 0 edges short of free tracks (chosen); 8,460 (plan)
     -
     -
     - ``compact-floorplan.rst``
   * - 1.4 first routed derivative
     - ``da973a3``
     - derivative to GDS, sign-off: all passed but ``record``, which had no rows yet; pins frozen from it (``eaeb1b1``)
     - +0.569
     - 0
     - +0.085
     - 0
     - 0
     - 940,960
     - ``release-1.4.rst``
   * - 1.4 derivative at density 0.66
     - ``eaeb1b1``
     - derivative, ``signoff-compact --record``: ``SIGNOFF PASS``; ``make clock-tree`` FAIL (2.846 ns insertion)
     - +0.548
     - 0
     - +0.126
     - 0
     - 0
     - 931,570
     - ``release-1.4.rst``
   * - 1.4 derivative, clock settings
     - ``34402a0``
     - derivative, ``--record``: ``SIGNOFF PASS``; ``make clock-tree`` PASS (2.445 ns); ``make drc-full`` 0 markers
     - +0.611
     - 0
     - +0.128
     - 0
     - 0 (deck)
     - 904,940
     - ``release-1.4.rst``
   * - release 1.4
     - ``b4db453``
     - all three levels, ``make signoff``: released levels equal to release 1.3's; ``SIGNOFF PASS`` at ``acx``, ``acx_eco1`` and ``acx_compact``; ``--release`` and ``make drc-full`` 0 markers on the derivative's equal layout; ``make handoff-check`` one model figure over (pending)
     - +0.611
     - 0
     - +0.128
     - 0
     - 0 (deck)
     - 904,940
     - ``release-1.4.rst``
   * - 1.5 grade without a patch
     - ``3b7c288``
     - the 1.3 copy at 7.692 ns through the final stage (``FAST_PATCH=``), sign-off ``slack``, ``clocks``, ``constrained``, ``exceptions`` PASS
     - +0.285
     - 0
     - +0.125
     - 0
     -
     -
     - ``fast-paths.rst``
   * - 1.5 grade, target gates shared by the lanes
     - ``b0e80c6``
     - clock tree: 2.799 ns of insertion on global routes, over 2.7 ns; stopped
     - +0.244 (flow, tree)
     - 0
     -
     -
     -
     -
     - ``fast-paths.rst``
   * - 1.5 grade
     - ``a1a82e2``
     - grade, sign-off: 29 checks PASS, ``record`` not yet written; ``make clock-tree``, ``scan-shift``, ``reset-x``, ``paths``, ``idle-power`` PASS; ``make handoff-check-fast`` PASS
     - +0.308
     - 0
     - +0.123
     - 0
     - 0
     - 944,370
     - ``fast-paths.rst``
   * - release 1.5
     - ``d5ce075``
     - all four levels, ``make signoff``: released levels equal to their releases' digests; ``SIGNOFF PASS`` at ``acx``, ``acx_eco1``, ``acx_compact`` and ``acx_fast``; ``make drc-full`` 0 markers on the grade's equal layout
     - +0.308
     - 0
     - +0.123
     - 0
     - 0 (deck)
     - 944,370
     - ``release-1.5.rst``
   * - 1.6 result comparison
     - ``d15996a``, working tree
     - RTL, five-lane copy against the 1.3 copy in the top testbench: ``workload``, ``protocol``, ``scaling`` and ``frames`` equal but for the ``ID`` lane count, ``search`` a listed miss; the copy with lane 4's index changed fails
     -
     -
     -
     -
     -
     -
     - ``lanes5-compare.rst``
   * - 1.6 search time
     - ``d15996a``, working tree
     - RTL at five lanes: ``FIGURE vq_search_cycles`` 409, within the goal of 410 (512 at four lanes)
     -
     -
     -
     -
     -
     -
     - ``lanes5-search.rst``
   * - 1.6 floorplan candidates
     - ``dc4de60``, working tree
     - five-lane derivative through placement and the place step's global route: the plan's candidate, bank 4 south, the coefficient memory east with bank 4 north, and the chosen one with both
     - +0.86 (chosen, ideal clocks)
     - 0
     -
     - 1 edge short of free tracks (chosen); 3,655 (plan)
     -
     -
     - ``lanes5-floorplan.rst``
   * - 1.6 derivative
     - ``3ae6ed4``, working tree
     - five-lane derivative to GDS and sign-off: ``SIGNOFF PASS`` (29 checks, recorded with ``--record``); ``make clock-tree``, ``scan-shift``, ``reset-x``, ``paths``, ``idle-power``, ``resets-starts`` PASS; ``make handoff-check-lanes5`` PASS; ``make drc-full`` 0 markers (862 rules)
     - +0.688
     - 0
     - +0.072
     - 0
     - 0
     - 969,120
     - ``lanes5-paths.rst``
   * - release 1.6
     - ``434635b``
     - all five levels, ``make signoff LEVEL_JOBS=3``: released levels equal to their releases' digests, ``acx_fast`` now among them; ``SIGNOFF PASS`` at ``acx``, ``acx_eco1``, ``acx_compact``, ``acx_fast`` and ``acx_lanes5``; ``--release`` PASS on ``acx_lanes5``; ``make handoff-check`` PASS at every level
     - +0.688
     - 0
     - +0.072
     - 0
     - 0
     - 969,120
     - ``release-1.6.rst``
   * - 1.6.1 metal-only attempt
     - ``1df97e2``, working tree
     - stream status mend derived into spares of the 1.2 database as in release 1.3: 81 spare cells up to 917 um from their pins; the edit missed setup at 80 endpoints and left 22 pins over a limit, so the ECO level became a new run
     - -3.809 (flow)
     - -42.752
     - +0.098 (flow)
     -
     -
     -
     - ``repairs-1.6.1.rst``
   * - 1.6.1 new runs
     - ``147af20``, working tree
     - ECO level, compact derivative, grade and five-lane derivative rebuilt with the mend: the ECO level's band with no foreign cell and the trees of the ECO level and the grade within 2.7 ns; ``SIGNOFF PASS`` at the four levels, recorded with ``--record``; every project check PASS, ``resets-starts`` 40 of 40 with assertions on
     - +0.703 (ECO level)
     - 0
     - +0.094
     - 0
     - 0
     - 901,613
     - ``repairs-1.6.1.rst``
   * - release 1.6.1
     - ``dd4aec0``
     - all five levels, ``make signoff LEVEL_JOBS=3``: ``acx`` equal to release 1.3's digests; ``SIGNOFF PASS`` at ``acx``, ``acx_eco1``, ``acx_compact``, ``acx_fast`` and ``acx_lanes5``, each rebuilt level equal to the recorded working build; every project check PASS, the resets runs with assertions on at every level; ``--release`` PASS on ``acx_eco1``; ``make handoff-check`` PASS but at ``acx_compact`` (listed miss)
     - +0.703 (ECO level)
     - 0
     - +0.094
     - 0
     - 0
     - 901,613
     - ``release-1.6.1.rst``
