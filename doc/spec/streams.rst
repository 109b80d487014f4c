Streams and coefficient memory
==============================

The PCM input (``acx_stream_in``) windows and folds stereo PCM into the frame
buffer as it arrives, so the fold words of the last two blocks are in place
when the host requests an ``MDCT``. The coefficient memory (``acx_coefmem``)
holds the window and the twiddles and serves the transform, the PCM input and
the host. The output stream (``acx_stream_out``) sends the words of
``SEND_FB`` and ``SEND_WORD`` to the bitstream packer. All three sit in the
south strip except the coefficient memory, which is placed at the north edge.
Their ports are listed in :doc:`../units`.

PCM input
---------

Input queue
~~~~~~~~~~~

Accepted words enter a queue of 16 entries, each holding the sample and its
``tlast`` bit (``acx_stream_queue``). ``s_axis_tready`` is a register. It is
loaded on every edge with the conditions below, computed from the queue fill
after that edge, so the port never accepts a word that the queue cannot take.

============================================ ======================
Condition after the edge                     ``s_axis_tready``
============================================ ======================
core reset                                   0
``stream_enable`` low                        0
``mem_hold`` high                            0
16 words in the queue                        0
otherwise                                    1
============================================ ======================

The queue fill is status bits 23 to 16. The queue is emptied by
``stream_restart``, and a word transferred on the edge that applies the
restart is discarded with the rest. Words already in the queue are still
processed after the input is disabled.

Sample processing
~~~~~~~~~~~~~~~~~

Samples are taken from the head of the queue one at a time. The sample count
``s`` (0 to 255) gives the position in the block, and the block count gives
the number of blocks completed since the last restart. The block being
received writes the fold areas of the parity of the block count.

========== ===========================================================================
Sample     Frame-buffer and coefficient-memory accesses
========== ===========================================================================
0 to 127   one write of the whole word to ``0x200 + s``
128 to 255 one read of the raw word ``p = 255 - s`` at ``0x200 + p`` and one read of
           window word ``p``, then one write of the left fold word to
           ``base(parity, 0) + (p XOR 1)`` and one of the right fold word to
           ``base(parity, 1) + (p XOR 1)``
========== ===========================================================================

``base(parity, channel)`` is ``0x100`` times the parity plus ``0x080`` times
the channel. A raw sample takes two cycles and a fold sample ``19 + L``
cycles, where ``L`` is the frame buffer's read latency, when every request is
granted at once. A block therefore takes about 3,100 cycles, far below the
block period of a 48 kHz source. The sample leaves the queue when its last
write is requested, and its sample count advances at the same edge.

Fold arithmetic
~~~~~~~~~~~~~~~

For pair ``p`` and ``q = 255 - p`` of channel ``c``, with samples ``x`` and
window values ``w`` read as two's complement, the two fold terms are:

* current term, bits ``[15:0]``: ``-x[p] w[q] - x[q] w[p]``
* next-frame term, bits ``[31:16]``: ``x[p] w[p] - x[q] w[q]``

Each sum ``S`` of two products is exact (33 bits). The stored term is
``floor((S + 2^15) / 2^16)``, which is half scale rounded half up, limited to
32,767. ``S`` lies between ``-2^31`` and ``2^31``, so the limit acts only at
``S + 2^15 >= 2^31``. That needs a window value of -32,768, which the
specified window never holds. With the specified window the largest term is
23,170, reached by full-scale DC.

One 16x16 multiplier (``acx_stream_fold``) computes the eight products of a
fold sample in eight consecutive cycles. Its pipeline has four register
stages: operand registers, product register, accumulator and term registers.
The accumulator is loaded with ``2^15`` plus or minus the first product of a
term and adds or subtracts the second.

==== ======= =========================== ========== ======================
Step Channel Product                     Operation  Term
==== ======= =========================== ========== ======================
0    left    ``x[p] w[p]``               load, add  next-frame
1    left    ``x[q] w[q]``               subtract   next-frame
2    left    ``x[p] w[q]``               load, sub  current
3    left    ``x[q] w[p]``               subtract   current
4-7  right   as steps 0 to 3
==== ======= =========================== ========== ======================

``x[q]`` is the sample at the head of the queue, ``x[p]`` the raw word read
back, and ``w[p]`` and ``w[q]`` are bits ``[15:0]`` and ``[31:16]`` of window
word ``p``.

Frame-pending flags
~~~~~~~~~~~~~~~~~~~

Each channel has a frame-pending flag. Both flags are set on the edge that
grants the last fold write of a block, which is also the edge that advances
the block count. ``pending_clear[c]`` clears the flag of channel ``c``, and
``frame_done``, ``stream_restart`` and a core reset clear both. When a clear
and a set meet on one edge the flag is set. Status bit 1 is high while either
flag is set.

The fold of sample 128 does not start while either flag is set. The first fold
write of the block therefore waits until the frame made by the block before has
been released on both channels, and the block's fold words cannot overwrite
those of block ``t - 1`` while frame ``t`` is pending. Meanwhile the raw
samples of the block are written, then samples collect in the queue, and
``s_axis_tready`` falls when it is full.

``last_block_parity`` is the parity of the last completed block, which is bit
0 of the block count inverted. It is 1 after a reset or a restart.

Framing, enable and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word whose ``tlast`` differs from ``s == 255`` sets the framing error (status
bit 2) when it leaves the queue. The flag is cleared only by
``stream_clear_error`` and a core reset. A clear on the edge at which such a
word leaves the queue wins, so that word's error is lost. The block boundary
is not moved.

``stream_enable`` is a level held by the sequencer and is status bit 0.
``stream_restart`` empties the queue, sets the sample count, the block count
and both frame-pending flags to 0 and abandons the sample in progress. A
memory request that has not been granted is withdrawn. A read already granted
still returns, and the next fold does not start before it has.

Memory requests
~~~~~~~~~~~~~~~

Requests on ``fb_in_`` and ``cm_in_`` come from registers and are held until
granted. The frame-buffer request is dropped for one cycle after every grant,
so a host access waits at most one cycle for the PCM input. Read data are
taken on ``*_rvalid``, so the input works with any read latency. Neither
memory grants the input while a transform runs or while ``mem_hold`` is high,
and the input then simply waits. Under ``mem_hold`` both memories mask its
requests, so a held request never delays a started host access. ``mem_idle``
is low while a granted read has not returned.

Coefficient memory
------------------

The coefficient memory is one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind
``acx_sram_256x32``. Its contents are given in the coefficient-memory map of
:doc:`../interface`.

=========== ============ ================================================ =========
Port        Requester    Access                                           Priority
=========== ============ ================================================ =========
``xf_cm_``  acx_xform    read, always granted, also under ``mem_hold``    1
``cm_in_``  PCM input    read                                             2
``cm_seq_`` acx_seq      read and write of whole words                    3
=========== ============ ================================================ =========

``cm_in_`` and ``cm_seq_`` are not granted while ``xf_cm_req`` or
``xform_busy`` is high. Under ``mem_hold`` the PCM input's request is masked
before arbitration, so ``cm_in_`` waits through BIST while a started request
keeps its grants on ``cm_seq_``. A grant is combinational on the masked
requests, and the address, the write enable and the read-return tag all
follow the grant. In release 1.2 (``rtl/``) ``mem_hold`` blocked both ports.
The ECO's RTL patch (``eco/rtl.patch``) makes the arbitration described here.

The granted address, enables and write data are registered, and these
registers drive the macro directly. The macro output goes straight into the
wrapper's read register. The macro's access of 6.4 ns at the slow corner leaves
no room for logic on either side. ``READ_LATENCY`` is therefore 3:

===== ===========================================================
Cycle Stage
===== ===========================================================
0     request and grant
1     macro input registers drive the macro
2     macro access into the read register
3     ``*_rvalid`` high for one cycle, ``*_rdata`` valid
===== ===========================================================

All three ports share one read data bus, which holds its word until the next
read returns. A ``READ_LATENCY`` above 3 adds register stages after the read
register. ``acx_xform`` must be built with the same value.

In BIST, ``bist_mode`` drives the wrapper's ``bist_en``, ``bist_macro_men``
(bit 8 of the decoded enables) its BIST enable, and the common BIST bus its
other BIST inputs. The read register is ``rdata_cm``. ``mem_idle`` is low
while an access is in the macro input registers or in the macro.

Output stream
-------------

Words from the sequencer enter a queue of eight entries, each holding the
data, the first and last flags and the kind. ``out_ready`` is high while the
queue has room and depends on registers only. The output register drives the
port:

=================== ==================
Port                Source
=================== ==================
``m_axis_tdata``    data
``m_axis_tlast``    last flag
``m_axis_tuser[0]`` first flag
``m_axis_tuser[1]`` kind
=================== ==================

The output register loads the head of the queue on an edge where
``m_axis_tready`` is high or ``m_axis_tvalid`` is low. ``m_axis_tready``
drives this load enable directly, so a word is presented for exactly as many
cycles as it waits and taken once. With ready held high the stream carries
one word per cycle. A word accepted from the sequencer reaches the pins two
cycles later at the earliest. With ready low the block holds nine words.

A core reset empties the queue and clears ``m_axis_tvalid``,
``m_axis_tlast`` and ``m_axis_tuser``. ``m_axis_tdata`` is not reset.

Verification
------------

``model/acxmodel/fold.py`` computes the fold words and their addresses
bit-exactly. ``model/check_fold.py`` checks it against floating point on
full-scale DC, alternating full-scale, impulse, sine and random blocks, within
1.35 half-scale LSB per term, and checks the DCT-IV of the fold terms against a
direct MDCT of the two blocks. ``model/gen_fold_cases.py`` writes the
expected frame-buffer writes into ``tests/cases/fold_*.hex``.

``tb/unit/stream_in_tb.sv`` runs the PCM input with the coefficient memory
(macro model) and a frame-buffer model that withholds grants at random, while
a transform holds the memories and while ``mem_hold`` is high. It streams six
blocks and checks every frame-buffer write against the model in order, the
fold areas at each completed block, the request rules, host and transform
reads of the coefficient memory with their latency, a frame held until the
next block stalls with each channel released alone, skipped frames, BIST
hold, a restart during a fold with a misplaced ``tlast``, and a block with a
window of -32,768 that saturates.

``tb/unit/stream_out_tb.sv`` sends packets of 1 to 24 words with ready held
high, toggled at random, mostly low and held low until the queue is full, and
a core reset in the middle of a packet. Every word must arrive exactly once, in
order, with its flags, and stay unchanged while it waits. With ready held high
it must carry at least 196 words in 200 cycles.

Both testbenches run in Verilator and in the simulator with
``tb/unit/NAME.f`` and end with ``BENCH PASS``.
