Hold at the BIST pins
=====================

The first sign-off run on the routed layout (checks run on the layout of
commit ``fcf5fcc`` before its last change) found one hold miss at the fast
corner in each mode:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.003015 ns (at least 0), bist_addr[1] to
   u_bist_ctrl.bist_bus_addr[1]$_DFF_P_/D; 1 of 15058 endpoints miss

A later layout moved the miss to ``bist_din[19]`` at -0.007 ns. The flow's
own extracted timing read +0.023 ns on the same path, so sign-off's
extraction reads about 0.03 ns tighter on these input-port paths. The ECO
stage repaired only when the flow's hold slack fell below 0.02 ns, so it
left the path alone.

The ECO stage now repairs when any corner has less than 0.05 ns of hold in
hand, and repairs to 0.05 ns. The figures after the change are in the
sign-off record of the release run (``signoff.rst``).
