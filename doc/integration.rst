Integration notes
=================

Pincoya-ACX is delivered as a hard block for the chip's top level. This
note gives what the chip team needs to place it, feed it and connect it. The
ports and their behaviour are in :doc:`interface`, the port budgets in
:doc:`spec/constraints`.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/acx/handoff``:

=================== ===========================================================
View                Contents
=================== ===========================================================
``acx.gds``         the routed block with the kit's cell and SRAM layouts merged
``acx.lef``         the block abstract: outline, pins, obstructions on Metal1
                    to Metal5 and the TopMetal1 supply pins
``acx_*.lib``       timing views at the slow, typical and fast corners, each
                    written from a session with that corner alone
``acx.v``           the final netlist, without fill and tap cells
``acx_*.spef``      extracted parasitics at each corner
``func.sdc``,       the block's constraints by mode
``shift.sdc``
=================== ===========================================================

Clocks and resets
-----------------

``core_clk`` enters at the south-east corner and is expected from the chip
clock generator beside the radio. ``ring_clk`` enters on the north edge with
the ring. The two clocks are asynchronous. The block's insertion delay on
``core_clk`` is at most 2.7 ns at every corner, which the chip's tree must
allow for at the block's port registers.

Both resets are asserted asynchronously and released through synchronizers
inside the block. ``core_rst_n`` must stay low for at least 16 ``core_clk``
cycles and 3 ``ring_clk`` cycles, and ``ring_rst_n`` for at least 4
``ring_clk`` cycles. After a core reset the contents of every SRAM are
undefined, so the host reloads the window and twiddle tables and the codebook
before it enables the PCM input.

Memory BIST
-----------

The chip's memory BIST controller reaches all nine macros through one muxed
bus on the north edge. It raises ``bist_en`` and waits for ``bist_ready``,
which comes after the request in progress and any search have completed.
A read presented at an edge returns on ``bist_dout`` after the third edge
that follows. This is one cycle more than a bus registered only at the pins,
because the read data is taken from the read register beside each macro,
which keeps the long return path from the south frame-buffer banks inside a
full cycle.

========== ====================================================
``bist_sel`` Macro
========== ====================================================
0 to 3     frame-buffer banks, ``RM_IHPSG13_1P_512x32_c2_bm_bist``
4 to 7     codebook banks, ``RM_IHPSG13_1P_256x64_c2_bm_bist``
8          coefficient memory, ``RM_IHPSG13_1P_256x32_c2_bm_bist``
========== ====================================================

Test
----

The block has eight scan chains. Chains 0 to 6 shift on ``core_clk`` and
chain 7 on ``ring_clk``, both at 25 MHz in shift mode with ``scan_en`` and
``test_mode`` high. ``test_mode`` also bypasses the reset synchronizers, so
the chip's test controller drives the flops' resets from the reset pins.
Outside test both pins must be held low.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 4 um wide at a
100.8 um pitch for each net: ``VDD`` at x = 35.28 + 100.8k um and ``VSS`` at
x = 85.68 + 100.8k um from the die's west edge. The block uses nothing on
TopMetal2. The chip is expected to cross these straps with horizontal
TopMetal2 straps at a 100.8 um pitch, the first 61.74 um above the die's
south edge, and to join them at every crossing. Sign-off computes the static
drop with those crossings as the feed points. Where the chip's straps have
another pitch, the drop must be computed again with the new points. The
limit of 3% per rail is the whole path's, so the chip's own grid drop up to
the crossings counts against it too.

Spacing rules on TopMetal2 (5 um between lines wider than 5 um that run side
by side for over 50 um) belong to the chip's straps above the block.

Frame-buffer rebank
-------------------

The frame buffer moved from two ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` macros,
which the current memory release withdraws, to four
``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros. :doc:`spec` gives the macro map
before and after. The read latency from the frame-buffer address register to
the butterfly operand register is unchanged at four cycles. The frame-buffer
unit testbench (``tb/unit/fbuf_tb.sv``) measures it for every bank and
steering case and prints ``read path ... 4 and 4 cycles`` for all twelve
ordered bank pairs. The ports see the rebank only in the BIST bus, where the
frame buffer now takes four select codes.
