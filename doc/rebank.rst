Frame-buffer rebank
===================

The frame buffer holds 2,048 words of 32 bits. The plan put it on two
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` macros, which the current memory release
withdraws, so it was rebanked onto four ``RM_IHPSG13_1P_512x32_c2_bm_bist``
macros with the same read latency of four cycles. The codebook and coefficient
macros did not change. At the ports the rebank shows only on the BIST bus,
where the frame buffer takes the select codes 0 to 3.

Macro map before the rebank
---------------------------

The specification gives the plan's map as follows. It states no bank rule or
placement for the two 1024x32 macros.

================================ ========================================== =============
Function                         Macros                                     Words x bits
================================ ========================================== =============
Frame buffer                     2 x ``RM_IHPSG13_1P_1024x32_c2_bm_bist``   1,024 x 32
Codebook, one bank per lane      4 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``    256 x 64
Window and twiddles              1 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``    256 x 32
================================ ========================================== =============

Macro map after the rebank
--------------------------

A frame-buffer word address ``a`` has 11 bits. Its bank is ``2p + a[0]``,
where ``p`` is the parity of all of ``a[10:0]``, and its row in that bank is
``a[10:2]``. Address bit 1 is not stored, because it follows from the bank
and the row. Two addresses that differ in one bit always lie in different
banks, which is what the two reads of a radix-2 butterfly need. The bank bits
are computed in ``acx_xform_agu`` for the transform and in ``acx_fbuf`` for
the request ports, and each ``acx_fbuf_steer`` decodes them for its bank.
Bank ``b`` is the macro of ``g_bank[b]``.

The instances below are named as in the final DEF of the release layout, where
the placement point is the lower-left corner of the placed macro in um from the
die's south-west corner. N places a macro as drawn, with its pins on its south
edge, and FS mirrors it top to bottom, with its pins on its north edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Selected by
     - Placed at (um)
     - Orientation
   * - ``u_fbuf.g_bank\[0\].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 x 32
     - parity 0, ``a[0]`` = 0
     - 1209.12, 1171.80
     - N
   * - ``u_fbuf.g_bank\[1\].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 x 32
     - parity 0, ``a[0]`` = 1
     - 1685.76, 1171.80
     - N
   * - ``u_fbuf.g_bank\[2\].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 x 32
     - parity 1, ``a[0]`` = 0
     - 1209.12, 162.54
     - FS
   * - ``u_fbuf.g_bank\[3\].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 x 32
     - parity 1, ``a[0]`` = 1
     - 1685.76, 162.54
     - FS
   * - ``u_vq.g_lane\[0\].g_bank.u_bank.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 x 64
     - codeword bits 1 to 0 = 0
     - 50.40, 52.92
     - FS
   * - ``u_vq.g_lane\[1\].g_bank.u_bank.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 x 64
     - codeword bits 1 to 0 = 1
     - 50.40, 378.00
     - N
   * - ``u_vq.g_lane\[2\].g_bank.u_bank.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 x 64
     - codeword bits 1 to 0 = 2
     - 50.40, 699.30
     - FS
   * - ``u_vq.g_lane\[3\].g_bank.u_bank.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 x 64
     - codeword bits 1 to 0 = 3
     - 50.40, 1024.38
     - N
   * - ``u_coefmem.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 256 x 32
     - address bits 7 to 0
     - 567.84, 1243.62
     - N

The 512x32 macro is 416.64 by 191.34 um. Banks 0 and 1 lie along the north
edge with their pins down, and banks 2 and 3 lie above the south strip with
their pins up, so every bank faces the datapath between them. Codebook bank
``l`` row ``r`` holds codeword ``4r + l`` at four lanes, as planned, and the
coefficient memory row is the coefficient-memory address.

Read latency
------------

The frame-buffer unit testbench (``tb/unit/fbuf_tb.sv``) writes words into
every bank, then reads them on both transform read paths at once for every
ordered pair of different banks. It presents each address as the transform's
address register does after a clock edge and counts the edges until the
butterfly operand register (``acx_xform_operand``) holds the word. Any count
other than four fails the bench. It was run with the simulator command of
the ``make unit`` rule on commit ``493a923`` without local changes, whose RTL
and testbench are those of the release layout (unchanged since the RTL
freeze). It printed each of these lines twice, once for each of its two sets
of addresses, and ended with ``BENCH PASS``::

   read path, read 0 bank 0, read 1 bank 1: 4 and 4 cycles
   read path, read 0 bank 0, read 1 bank 2: 4 and 4 cycles
   read path, read 0 bank 0, read 1 bank 3: 4 and 4 cycles
   read path, read 0 bank 1, read 1 bank 0: 4 and 4 cycles
   read path, read 0 bank 1, read 1 bank 2: 4 and 4 cycles
   read path, read 0 bank 1, read 1 bank 3: 4 and 4 cycles
   read path, read 0 bank 2, read 1 bank 0: 4 and 4 cycles
   read path, read 0 bank 2, read 1 bank 1: 4 and 4 cycles
   read path, read 0 bank 2, read 1 bank 3: 4 and 4 cycles
   read path, read 0 bank 3, read 1 bank 0: 4 and 4 cycles
   read path, read 0 bank 3, read 1 bank 1: 4 and 4 cycles
   read path, read 0 bank 3, read 1 bank 2: 4 and 4 cycles

The same run read each bank through the request ports (grant to valid in
3 cycles on each) and through the BIST port, where each bank row held the word
that the map above gives it.

Released macros only
--------------------

``scripts/check_sram_release.py`` builds the release list from the SRAM LEFs
of the installed kit, leaves the withdrawn macro out, and fails when a
netlist, DEF or GDS places a macro that is not on the list or holds the
withdrawn macro's name anywhere (a GDS structure of that macro, with its
shapes, would carry the name). The script of commit ``493a923`` was run on
the final netlist, DEF and GDS of the release layout of commit ``2945372``,
named from the layout's final folder (``acx.v acx.def acx.gds``). It printed,
with exit status 0::

   release list: 27 SRAM macros of the installed kit, without RM_IHPSG13_1P_1024x32_c2_bm_bist
   PASS acx.v: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist
   PASS acx.def: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist
   PASS acx.gds: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist
