Sign-off of the gated layout
============================

The clock-gated RTL (commit ``1ba4884``) was taken through the layout flow of
release 1.1 and ``make signoff`` twice. Both runs passed every timing, layout,
deck and power check. The first layout, built with the router's older
extraction engine, also failed two gate-level runs from a random start, and
its flow read the slack further from sign-off than the target allows; the
second, on the layout of commit ``c836a1f``, failed only ``record``, whose
figures were then renewed.

=============================== =============== =============== ===============
Figure                          1.0 release     1.1 first       1.1 ``c836a1f``
=============================== =============== =============== ===============
Setup, slow, sign-off           +0.130 ns       +0.512 ns       +0.516 ns
Setup, slow, flow's last step   +0.387 ns       +0.589 ns       +0.496 ns
Hold, fast, sign-off            +0.044 ns       +0.098 ns       +0.097 ns
Insertion, slow                 2.190 ns        2.526 ns        2.539 ns
Skew, slow                      0.445 ns        0.201 ns        0.203 ns
Worst clock slew, typical       not measured    0.140 ns        0.142 ns
Static IR drop                  0.19%           0.066%          0.066%
Workload power                  61.3 mW         28.5 mW         28.5 mW
Idle power, OpenROAD            40.20 mW        6.34 mW         6.34 mW
Cell area                       870,467 um2     888,399 um2     888,263 um2
Gate runs from random starts    pass            2 of 20 fail    pass
=============================== =============== =============== ===============

.. image:: ../doc/images/layout-1.1.png
   :width: 600
   :alt: routed layout of commit c836a1f

The routed layout of commit ``c836a1f``, drawn by ``scripts/layout_image.tcl``
in OpenROAD from the final DEF (``DEF`` and ``IMAGE`` set, ``IMAGE_WIDTH`` 800).

Timing follows sign-off
-----------------------

On the first layout the flow's final step read +0.589 ns of setup slack at the
slow corner where sign-off read +0.512 ns, both on the path from
``u_vq.target[83]`` to ``u_vq.g_lane[1].u_lane.half_pair[33]``. Sign-off's own
parasitics read into the flow's timer gave +0.512 ns, so the timers agree and
the gap was extraction: the older engine read about 4% less capacitance than
sign-off on that path's nets (0.1498 against 0.1553 pF at ``target[83]``, 0.2086
against 0.2171 pF behind ``rebuffer4760``). The router's default engine read
+0.493 ns on the same layout, so the hook that chose the older engine was
removed. On the layout of ``c836a1f`` the flow reads +0.496 ns and sign-off
+0.516 ns, 0.020 ns apart and on the safe side, and ``make paths`` on sign-off's
parasitics reads +0.5159 ns::

    finish: final, setup slack at the slow corner 0.496 ns on extracted wires
    figures: ... setup_slack_ns=0.51624 hold_slack_ns=0.096964 ...
    paths: worst setup slack 0.5159 ns, sign-off 0.5162 ns, difference -0.3 ps

Setup gained 0.39 ns over 1.0, and the worst path is still a lane path. The
cause of the gain was not analysed.

Clock tree
----------

``make clock-tree`` reads the same figures in both modes:

========= ============== ========== ======================== ============================
Corner    Insertion (ns) Skew (ns)  Worst slew at a tree pin Latest pin
========= ============== ========== ======================== ============================
slow      2.539          0.203      0.239 ns                 frame-buffer bank 0 ``read_q``
typical   1.648          0.141      0.142 ns                 register file entry 7
fast      1.159          0.108      0.105 ns                 register file entry 7
========= ============== ========== ======================== ============================

The limit of 150 ps applies at the typical corner, where sign-off judges clock
pins, and the constraints set no clock-path slew limit. At the slow corner the
inputs of some upper-level tree buffers read up to 0.239 ns, which no check
here limits.

Gate runs from a random start
-----------------------------

On the first layout sign-off's ``gatesim`` failed the final netlist's two
``resets`` runs from its first random start::

    fail final/test=resets,seed=3: fails from seed1: BENCH FAIL 17.390 ns: host: func 0x0f request 0
    returned tag 21, expected 3

The ``resets`` run starts from a random state with no reset and sends host
requests at once. Its host monitor checks every result against the requests
it has seen accepted, before the first reset too, so a block that starts with
``host_req_ready`` and ``host_rsp_valid`` high fails whatever its design. The
binary that sign-off built for each netlist was run from 40 random starts: the 1.1 final
netlist failed 5 of them, the 1.0 release netlist 8, and the netlist of
``c836a1f`` 6 (starts 10, 25, 26, 30, 32 and 40). Sign-off's starts 1 to 3
pass on ``c836a1f``. The testbench is locked, so this stays a weakness of the
``resets`` run and not of the design.

Not run
-------

The kit's extra DRC rules and the density rules were not run in these runs
(``runs/drc-extra.rst`` has the extra-rule run of the release layout).
