Transform
=========

The transform engine (``acx_xform``) computes the MDCT of one channel in place
in the frame buffer. It reads the fold words of the last complete block and
the block before it, runs a pre-twiddle pass, a 128-point complex FFT of seven
radix-2 stages and a post-twiddle pass, and writes 128 words to the channel's
output area. One butterfly with four 16x16 multipliers serves every pass and
the ``VBFLY`` request. The arithmetic is bit-exact to the reference model
(``model/acxmodel/mdct.py`` and ``bfly.py``).

Definition and output scale
---------------------------

Samples are taken as fractions of full scale (``x[n] = sample / 32768``). Frame
``t`` consists of block ``t-1`` (``n`` = 0 to 255) and block ``t`` (``n`` = 256
to 511) of one channel, and its coefficients are

.. math::

   X[k] = \sum_{n=0}^{511} w[n]\, x[n] \cos\left(\frac{\pi}{256}
          \left(n + \frac{1}{2} + 128\right)\left(k + \frac{1}{2}\right)\right),
   \qquad k = 0 \ldots 255

with ``w[n] = sin(pi (n + 1/2) / 512)``. Output word ``k`` holds coefficient
``2k`` in bits ``[15:0]`` and coefficient ``255 - 2k`` in bits ``[31:16]``.
With ``e`` the block exponent of the result, a stored value ``c`` stands for
``X = c * 2^e / 32768``. The exponent lies between 1 and 8.

Fold terms
----------

For the pair ``p`` (0 to 127) and ``q = 255 - p`` of one block, the stream
input stores

.. math::

   C_p = \frac{-x[p]\,w[q] - x[q]\,w[p]}{2}, \qquad
   N_p = \frac{x[p]\,w[p] - x[q]\,w[q]}{2}

in Q15, ``C_p`` in bits ``[15:0]`` and ``N_p`` in bits ``[31:16]`` of the fold
word. A fold term reaches 1.414 of full scale, which is why both are stored at
half scale. The MDCT of frame ``t`` is the DCT-IV of the 256 values

.. math::

   u[127 - p] = 2\,C_p(t), \qquad u[128 + p] = 2\,N_p(t-1).

DCT-IV by a complex FFT
-----------------------

The DCT-IV is computed as

.. math::

   v[n] &= u[2n] + j\,u[255 - 2n], \qquad n = 0 \ldots 127 \\
   z[n] &= v[n]\, e^{-j\pi(4n+1)/1024} \\
   Z[k] &= \sum_{n=0}^{127} z[n]\, e^{-j 2\pi nk/128} \\
   Y[k] &= Z[k]\, e^{-j\pi k/256} \\
   X[2k] &= \mathrm{Re}\,Y[k], \qquad X[255 - 2k] = -\mathrm{Im}\,Y[k].

For ``n`` below 64 the real part of ``v[n]`` is ``C_p`` of block ``t`` and the
imaginary part ``N_p`` of block ``t-1``, with ``p = 127 - 2n``. For ``n`` of
64 and above the real part is ``N_p`` of block ``t-1`` and the imaginary part
``C_p`` of block ``t``, with ``p = 2n - 128``. Both halves of ``v[n]`` therefore
come from the fold words of one pair in the two fold areas.

The quarter-sample phase of the DCT-IV cannot be split equally between the two
twiddle passes. The pre-twiddle carries all of it (angles ``pi (4n+1) / 1024``)
and the post-twiddle none (angles ``pi k / 256``).

Tables
------

Every table entry is in Q15, rounded to nearest (``floor(v * 32768 + 1/2)``)
and limited to -32,768 to 32,767. The reference model writes the whole
coefficient memory.

=================== ==================================================================
Addresses           Contents
=================== ==================================================================
``0x00 - 0x7F``     window: word ``i`` holds ``w[i]`` in ``[15:0]`` and ``w[255-i]`` in
                    ``[31:16]``
``0x80 - 0xBF``     FFT twiddles: word ``0x80 + k`` holds ``cos(2 pi k / 128)`` in
                    ``[15:0]`` and ``-sin(2 pi k / 128)`` in ``[31:16]``
``0xC0 - 0xFF``     post-twiddles: word ``0xC0 + i`` holds ``sin(pi (i+1) / 256)`` in
                    ``[15:0]`` and ``cos(pi (i+1) / 256)`` in ``[31:16]``
=================== ==================================================================

The even window entries are the sines of the pre-twiddle angles
(``w[2n] = sin(pi (4n+1) / 1024)``) and ``w[255 - 2n]`` their cosines. An FFT
twiddle word is the complex number ``exp(-j 2 pi k / 128)`` in the register
layout, so ``VBFLY`` can use it as it is. The twiddle passes read one word per
step, and exchange its halves where the word holds the sine in ``[15:0]``:

============================== ============================ ===================
Step                           Word                         Halves exchanged
============================== ============================ ===================
pre-twiddle ``n`` < 64         ``2n``                       yes
pre-twiddle ``n`` >= 64        ``255 - 2n``                 no
post-twiddle ``k`` = 0         ``0x80``                     no
post-twiddle ``k`` = 1 to 64   ``0xC0 + k - 1``             yes
post-twiddle ``k`` = 65 to 127 ``0xC0 + 127 - k``           no
============================== ============================ ===================

Butterfly arithmetic
--------------------

The butterfly takes ``a``, ``b`` and ``w`` as complex Q15 words (real part in
``[15:0]``) and a scale bit ``s``. With the products
``P1 = b_re w_re``, ``P2 = b_im w_im``, ``P3 = b_re w_im`` and
``P4 = b_im w_re``, it forms the sums

========================== ==================== ====================
Mode                       Real sum             Imaginary sum
========================== ==================== ====================
butterfly (FFT, ``VBFLY``) ``P1 - P2``          ``P3 + P4``
pre-twiddle                ``P1 + P2``          ``P4 - P3``
post-twiddle               ``P1 + P2``          ``P3 - P4``
========================== ==================== ====================

In the twiddle modes ``w_re`` is the cosine and ``w_im`` the sine, so the
pre-twiddle multiplies by ``exp(-j theta)`` and the post-twiddle gives the
conjugate of ``Z[k] exp(-j theta)``, whose imaginary part is
``X[255 - 2k]`` without a negation. Each sum is rounded to Q15 as
``t = (sum + 2^14) >> 15`` (arithmetic shift), and then

.. math::

   x = (a + t + s) \gg s, \qquad y = (a - t + s) \gg s

per component, limited to -32,768 to 32,767. In the twiddle modes ``a`` is 0
and only ``x`` is written. A result component is large when its magnitude
before the limit is at least 11,264 (0.34375 of full scale), and saturated when
the limit changed it. ``VBFLY`` returns these two flags over ``x`` and ``y`` in
result bits 0 and 1.

Scaling
-------

The block exponent starts at 1 for the half-scale fold terms.

The pre-twiddle has its own scale bit, and it is 0 for every transform. With
both fold terms at half scale, no pre-twiddle output component can exceed
27,970 (0.854 of full scale), so the pass never saturates, and a division
would only lose a bit of precision on quiet signals.

An FFT stage runs with its scale bit set unless every output
component of the pass before it (the pre-twiddle for stage 0, stage ``s-1``
otherwise) was below 11,264. Each scaled stage adds 1 to the block exponent.
The post-twiddle is not scaled, because a rotation keeps the magnitude of its
input.

The threshold keeps the invariant ``|z| <= 1`` for every word. A radix-2
butterfly can grow a component by ``1 + sqrt(2)``, so a rule that runs a stage
unscaled whenever the top bit is free does not hold. In the failing case stage
1 adds 0.49 + 0.49j to an equal twiddled operand, every input component being
below 0.5, and gives 0.98 + 0.98j. Two such words meet in stage 2 under the
twiddle ``exp(-j pi / 4)``, whose real part is 2.366, or 1.18 after a one-bit
scale. Under the threshold rule, stage 1 is scaled because its inputs reach
0.49. Where the rule holds, only rounding can carry a value past full scale,
and that excess is saturated.

Frame-buffer addressing
-----------------------

Fold word ``p`` of a block lies at ``base + (p XOR 1)``. The base is ``0x000``
for channel 0 and ``0x080`` for channel 1 of even blocks, and ``0x100`` and
``0x180`` of odd blocks, so the two fold areas of a frame have bases of
opposite parity. ``last_block_parity`` from the stream input selects the area
of block ``t``.

========================= ================================================= =====================================
Pass                      Reads in step ``m``                               Write
========================= ================================================= =====================================
pre-twiddle, ``m`` even   ``p = 127 - m`` in both fold areas, ``n = m/2``   ``0x400 + bitrev7(n)``
pre-twiddle, ``m`` odd    ``p = m - 1`` in both fold areas,                 ``0x400 + bitrev7(n)``
                          ``n = 64 + (m-1)/2``
FFT stage ``s``           ``0x400 + i`` and ``0x400 + i + 2^s``             the same two words
post-twiddle              ``0x400 + k``                                     ``0x600 + 128 c + k``
========================= ================================================= =====================================

The FFT is a decimation in time. The pre-twiddle writes its results in
bit-reversed order, stage ``s`` combines the words that differ in address bit
``s`` with the twiddle ``exp(-j 2 pi r 2^(6-s) / 128)``, where ``r`` is the
butterfly's index modulo ``2^s``, and the result ``Z[k]`` lies at ``0x400 + k``.
Butterfly ``b`` of stage ``s`` takes ``i`` from ``b`` with a zero inserted at
bit ``s``. Stage 0 visits its butterflies in Gray-code order (``b XOR (b >> 1)``)
and the other stages in binary order.

Every write is issued exactly ``D = FFT_WRITE_DISTANCE = 7`` cycles after the
reads of its step. Because ``D`` is odd, the write of each step uses the banks
of the other value of address bit 0 (the parity of the Gray code in stage 0),
and no two accesses of one cycle meet in a bank. The same holds in the
pre-twiddle, where the two reads share bit 0 and the write has the other. Three
kinds of gap are placed between the groups of steps:

* Stage 0 starts 7 cycles after the last pre-twiddle read, and stage 1 7 cycles
  after the last read of stage 0, so both start after the last write before
  them. Across these boundaries an overlap would meet a bank in every cycle.
* Stages 2 to 6 start 2 cycles after the last read of the stage before. The
  stage's scale is applied in the last butterfly cycle, and the gap lets the
  last result of the stage before pass the overflow detector first. An odd gap
  would break the alternation of bit 0.
* The post-twiddle follows stage 6 with no gap.

The frame buffer asserts that no bank is accessed twice in one cycle, and the
reference model checks the whole schedule for bank conflicts and for reads that
come before the write of their word.

Pipeline
--------

The transform's address registers lie in ``acx_xform`` and drive the frame
buffer's bank steering directly. The bank bits are computed a cycle before the
address register, together with the address.

===== ==========================================================================
Cycle Stage
===== ==========================================================================
0     address register and bank bits
0-1   bank steering into the macro pins
1-2   macro access into the read register beside the macro
2-3   bank-to-operand steering by the delayed bank bits
3-4   operand source multiplexer (frame buffer, register file, coefficient
      memory) into the operand register
4-5   four 16x16 products
5-6   sums of products, rounded to Q15
6-7   sum and difference, scale, limit and flags into the result register
7-8   the result register and the write address register drive the steering
===== ==========================================================================

The operand multiplexer's selects are registered in cycle 2-3. The coefficient
word is requested so that it arrives in cycle 3. ``CM_READ_LATENCY`` of
``acx_xform`` is the number of cycles from the edge that takes the request to
the cycle in which ``xf_cm_rvalid`` is high (2 for ``acx_coefmem``), and
``acx_xform`` asserts that the word is valid when the operand register takes
it.

``VBFLY`` enters the operand multiplexer from the register file's read
registers while no transform runs. The result appears on ``vb_x``, ``vb_y`` and
``vb_flags`` with ``vb_out_valid`` four cycles after the cycle in which
``vb_valid`` is high, one result per cycle.

Frame-buffer ports
------------------

The request ports ``fb_in_`` and ``fb_seq_`` follow the memory port of the unit
map. ``fb_in_`` is served first, and neither is granted while ``xform_busy`` is
high. Under ``mem_hold`` the PCM input's request is masked before
arbitration, so ``fb_in_`` waits through BIST while a started request keeps
its grants on ``fb_seq_``. The write enable, address, write data and
read-return tag are selected by the masked request, so they always belong to
the granted port. A granted access is held in the frame buffer's own address
register and steered like a transform access. Read data returns on
``fb_in_rdata`` or ``fb_seq_rdata`` with ``rvalid`` three cycles after the edge
that took the request (``READ_LATENCY`` = 3).

In release 1.2 (``rtl/``) ``mem_hold`` blocked both ports. The ECO's RTL patch
(``eco/rtl.patch``) makes the arbitration described here.

The transform port has two read and two write addresses per cycle, each with
its bank bits. ``mem_idle_fb`` is high when no access is in flight and no
transform runs.

Cycle budget
------------

``xform_busy`` rises on the edge that takes ``xform_start``, and
``xform_done`` is high in the cycle after the edge that writes the last
coefficient. ``xform_busy`` falls on that edge, and ``xform_pretwiddle_done``
is high for one cycle after the last pre-twiddle write.

=================================== ======== ==========
Part                                Plan     Design
=================================== ======== ==========
start to first read                          2
pre-twiddle                         128      128
drain before stage 0                         7
FFT stages, 7 x 64                  448      448
drain before stage 1                7        7
scaling gaps                        20       10
post-twiddle                        128      128
last read to done                            7
pipeline fill and drain             36
total, against 800                  767      737
=================================== ======== ==========

The unit testbench measures 737 cycles from the cycle in which
``xform_start`` is high to the cycle in which ``xform_done`` is high, for both
channels and both fold-area parities.

Verification
------------

``model/check_mdct.py`` compares the fixed-point model with a floating-point
MDCT computed from the 512 windowed samples. It fails when a coefficient is off
by more than 32 output steps (``2^e / 32768``), when the RMS error exceeds 8
steps, when a full-scale case falls below 60 dB of signal to error, or when
any value saturates. Its cases are full-scale DC of both signs, full-scale
sines of 1, 2.5 and 7 cycles per frame, the pair 127 and 128 at -32,768,
full-scale noise, a full-scale alternating signal, a sine of amplitude 300,
a full-scale sine and full-scale DC folded by the stream input's model
(``fold.py``), and the two directed cases below, which it checks against a floating-point DCT-IV
of their fold terms. It also runs the access schedule of both channels and
both parities through the bank and data-order checks.

========================================= =====================================================
Directed case (model function)            Property
========================================= =====================================================
``growth_case()``                         stage 1 is scaled although its inputs stay below 0.5,
                                          and nothing saturates (the free-top-bit rule
                                          saturates on this case)
``last_butterfly_case(3)``                stage 3's only large output comes from its last
                                          butterfly, and stage 4 is scaled
========================================= =====================================================

``model/gen_xform_cases.py`` writes ``tests/cases/xform_cases.mem`` and
``tests/cases/xform_schedule.mem``. The unit testbenches run in the
simulator that ``tools/README.rst`` names (``make unit``) and in Verilator:

================== =================================================================
Testbench          Checks
================== =================================================================
``fbuf_tb``        read path of 4 cycles for every ordered pair of banks on the two
                   transform reads, request reads of 3 cycles on both ports and every
                   bank, transform writes, port priority, grants held off by
                   ``xform_busy`` and by ``mem_hold`` as in release 1.2 (the bench
                   runs on ``rtl/``), the BIST pass-through and its bank and row map
``xform_agu_tb``   every frame-buffer access of a whole MDCT against the model's
                   schedule for both channels and parities, with the bank assertion
                   on; a request held off for the whole transform; the cycle count
``xform_scale_tb`` both directed cases, a full-scale sine and full-scale noise,
                   bit-exact with their exponents, and 29 ``VBFLY`` vectors
                   including saturation and the threshold edges
================== =================================================================
