Layout repeatability
====================

The placer and router give a different layout at another thread count, and
the release layout had been built with ``make signoff THREADS=12``. A plain
``make signoff``, which runs at four threads, therefore built another layout
than the one recorded. The Makefile now fixes the layout's thread count
(``LAYOUT_THREADS``, 12) for synthesis and every layout stage, whatever
``THREADS`` says, and ``THREADS`` sets only the parallelism of simulation,
sign-off and the checks. The layout's thread count also names the synthesis
stamp, so a change of it rebuilds every stage.

Two clean checkouts of commit ``4511b0c`` were built to the final stage side
by side, one with ``make gds`` (``THREADS`` = 4, the default) and one with
``make gds THREADS=8``. Every step of both logged ``Using 12 thread(s)``, and
each took 7 min 40 s.

=========================== ================================== ==================
File                        Both builds                        Release layout
=========================== ================================== ==================
``synth/acx.v``             equal (``cmp``)                    equal
``place/acx.def``           equal                              equal
``final/acx.def``           equal, 1,312,441 lines, SHA-256    equal
                            ``101ed89d...``
``final/acx.v``             equal, 250,354 lines, SHA-256      equal
                            ``05f9fd72...``
``final/acx.gds``           no difference in KLayout's         no difference
                            ``strmcmp`` (the files differ only
                            in their time stamps)
=========================== ================================== ==================

The right-hand column compares with the final files of the release run (commit
``2945372``, built with ``THREADS=12``), so the fixed count reproduces the
signed-off layout, and the figures that sign-off recorded for it still hold.
The RTL changes since the freeze (assertions held off until reset, BIST
selects for every lane count) leave the synthesized netlist unchanged, as the
first row shows.
