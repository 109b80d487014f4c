Interface
=========

Pincoya-ACX is seen through six interfaces: the host port, the PCM input
stream, the coefficient output stream, the register ring, the memory BIST bus
and the test ports. Everything on the host port, both streams and the BIST bus
is synchronous to ``core_clk``. The ring is synchronous to ``ring_clk``, which
is asynchronous to ``core_clk``.

Bit fields are written ``[msb:lsb]``. Words are 32 bits. A 16-bit lane or
sample is two's complement unless stated otherwise. "Cycle" means a
``core_clk`` cycle unless stated otherwise.

Ports
-----

============================ ===== ===== ===========================================
Port                         Dir   Width Meaning
============================ ===== ===== ===========================================
``core_clk``                 in    1     core clock, 115 MHz (130 MHz in the grade ``acx_fast``)
``core_rst_n``               in    1     core reset, active low, asynchronous assertion
``ring_clk``                 in    1     ring clock, 25 MHz
``ring_rst_n``               in    1     ring reset, active low, asynchronous assertion
``host_req_valid``           in    1     request valid
``host_req_ready``           out   1     request ready (registered)
``host_req_func``            in    6     function code
``host_req_op_a``            in    32    operand A
``host_req_op_b``            in    32    operand B
``host_req_tag``             in    5     request tag, returned with the result
``host_rsp_valid``           out   1     result valid (registered)
``host_rsp_ready``           in    1     result ready
``host_rsp_data``            out   32    result data (registered)
``host_rsp_tag``             out   5     tag of the request that gave the result
``s_axis_tdata``             in    32    stereo PCM sample
``s_axis_tvalid``            in    1     sample valid
``s_axis_tready``            out   1     sample ready (registered)
``s_axis_tlast``             in    1     last sample of a block
``m_axis_tdata``             out   32    output word (registered)
``m_axis_tvalid``            out   1     output valid (registered)
``m_axis_tready``            in    1     output ready
``m_axis_tlast``             out   1     last word of a packet
``m_axis_tuser``             out   2     ``[0]`` first word of a packet, ``[1]`` packet kind
``ring_in_valid``            in    1     ring byte valid
``ring_in_data``             in    8     ring byte
``ring_out_valid``           out   1     ring byte valid (registered)
``ring_out_data``            out   8     ring byte (registered)
``bist_en``                  in    1     BIST controller requests the memories
``bist_ready``               out   1     memories are handed to BIST
``bist_sel``                 in    4     macro select
``bist_addr``                in    9     macro word address
``bist_din``                 in    64    write data
``bist_bm``                  in    64    write bit mask, 1 writes the bit
``bist_men``                 in    1     memory enable
``bist_wen``                 in    1     write enable
``bist_ren``                 in    1     read enable
``bist_dout``                out   64    read data (registered)
``scan_en``                  in    1     scan shift enable
``test_mode``                in    1     test mode, bypasses the reset synchronizers
``scan_in``                  in    8     scan chain inputs
``scan_out``                 out   8     scan chain outputs (registered)
============================ ===== ===== ===========================================

Host port
---------

A request is transferred on a rising edge of ``core_clk`` where
``host_req_valid`` and ``host_req_ready`` are both high. The host must hold
the request stable while ``host_req_valid`` is high and ``host_req_ready`` is
low. A result is transferred on an edge where ``host_rsp_valid`` and
``host_rsp_ready`` are both high. ``host_rsp_ready`` acts directly on the load
enable of the result register, so a result is presented for exactly as many
cycles as it waits, and each result is transferred exactly once.

Requests are executed one at a time in the order of acceptance, and every
accepted request returns exactly one result, in the same order, carrying its
tag. Tags are not interpreted: a tag may be reused at any time, and two
requests in flight may carry the same tag. At most four accepted requests can
wait for their results. ``host_req_ready`` then stays low until a result has
been transferred.

Consecutive ``VQ_SEARCH`` requests overlap inside the search unit (see
`Searches`_). Every other request starts only when the one before it has
completed, so it sees every memory and register-file write of all earlier
requests.

An undefined function code does nothing and returns ``0xFFFFFFFF``.

Function codes
~~~~~~~~~~~~~~

Latency is counted from the edge that accepts the request to the first edge at
which its result is valid, with no request ahead of it and
``host_rsp_ready`` high. It is a maximum for the stated conditions.

========== ================ ============================================== ================================= ===========
Code       Name             Operands                                       Result                            Latency
========== ================ ============================================== ================================= ===========
``0x00``   ``NOP``          none                                           0                                 8
``0x01``   ``ID``           none                                           ``0xAC58`` ``[31:16]``, version   8
                                                                           ``0x01`` ``[15:8]``,
                                                                           ``VQ_LANES`` ``[7:0]``
``0x02``   ``FB_WRITE``     A ``[10:0]`` address, B data                   0                                 12
``0x03``   ``FB_READ``      A ``[10:0]`` address                           the word                          14
``0x04``   ``CM_WRITE``     A ``[7:0]`` address, B data                    0                                 12
``0x05``   ``CM_READ``      A ``[7:0]`` address                            the word                          14
``0x06``   ``CB_WRITE``     A ``[9:0]`` codeword, A ``[16]`` half, B data  0                                 12
``0x07``   ``CB_READ``      A ``[9:0]`` codeword, A ``[16]`` half          the half codeword                 14
``0x08``   ``VR_WRITE``     A ``[2:0]`` register, A ``[5:4]`` pair, B      0                                 8
                            data
``0x09``   ``VR_READ``      A ``[2:0]`` register, A ``[5:4]`` pair         lanes ``2k+1``, ``2k``            8
``0x0A``   ``VLOAD``        A ``[2:0]`` destination, B ``[10:0]`` address  0                                 16
``0x0B``   ``VSTORE``       A ``[2:0]`` source, B ``[10:0]`` address       0                                 16
``0x0C``   ``VNORM``        A ``[2:0]`` destination, A ``[6:4]`` source    shift count ``e``                 12
``0x0D``   ``VBFLY``        A ``[2:0]`` sum register, A ``[6:4]``          flags                             20
                            difference register, A ``[10:8]`` twiddle
                            register, B ``[0]`` scale
``0x10``   ``MDCT``         A ``[0]`` channel                              block exponent                    800
``0x11``   ``VQ_SEARCH``    A ``[2:0]`` target register                    distance and index                see below
``0x12``   ``SEND_FB``      A ``[10:0]`` address, B ``[8:0]`` count,       0                                 count + 16
                            B ``[16]`` kind
``0x13``   ``SEND_WORD``    A ``[0]`` first, A ``[1]`` last, A ``[2]``     0                                 8
                            kind, B data
``0x14``   ``STREAM_CTRL``  A ``[0]`` enable, A ``[1]`` restart, A ``[2]`` stream status before the request  8
                            clear framing error
``0x15``   ``FRAME_DONE``   none                                           0                                 8
``0x16``   ``STATUS``       none                                           stream status                     8
========== ================ ============================================== ================================= ===========

Operand bits that the table does not name are ignored. Result bits that the
table does not name read 0. While PCM arrives,
each frame-buffer or coefficient-memory access of a request can wait one cycle
for the PCM input, so a ``SEND_FB`` of ``n`` words can take up to ``n``
cycles longer. ``SEND_FB`` and
``SEND_WORD`` complete when their words are in the output queue, so their
latency also grows while ``m_axis_tready`` is low and the queue is full.

Memory requests
~~~~~~~~~~~~~~~

``FB_WRITE`` and ``FB_READ`` reach any of the 2,048 frame-buffer words, and
``CM_WRITE`` and ``CM_READ`` any of the 256 coefficient-memory words. Their
contents are laid out in `Frame-buffer map`_ and `Coefficient-memory map`_.

A codeword has eight signed 8-bit dimensions. Half 0 holds dimensions 0 to 3
and half 1 dimensions 4 to 7, dimension ``4h + k`` in byte ``k`` of the data
(bits ``[8k+7:8k]``). ``CB_WRITE`` writes one half, and ``CB_READ`` reads one
half in the same layout.

Vector requests
~~~~~~~~~~~~~~~

The vector register file holds eight registers ``v0`` to ``v7`` of eight
16-bit lanes. Lane pair ``k`` is lanes ``2k`` (bits ``[15:0]`` of a word) and
``2k+1`` (bits ``[31:16]``).

A register is undefined from power-up, and after a core reset, until it is
written. A request that reads such a register completes within its latency
and returns an unspecified result. A ``VQ_SEARCH`` whose target has not been
written completes within the full search time of `Searches`_ and returns the
distance and index of some codeword, both unspecified. The host must write a
register before it uses it as an operand.

``VLOAD`` reads the four words at ``address + i`` (``i`` = 0 to 3, modulo
2,048) into lane pairs ``i``, and ``VSTORE`` writes lane pairs ``i`` to those
words.

``VNORM`` shifts every lane of the source left by ``e`` and writes the result
to the destination. ``e`` is the smallest count, over the eight lanes, of the
bits below the sign bit that equal it (0 to 15), so the largest lane just
keeps its sign. A lane of 0 or -1 counts 15. The result is ``e`` in bits
``[3:0]``.

``VBFLY`` treats lane pair ``k`` as a complex number, lane ``2k`` real and
``2k+1`` imaginary, all in Q15. For each ``k`` it computes the radix-2
butterfly ``x = a + b w`` and ``y = a - b w`` with ``a`` from the sum register,
``b`` from the difference register and ``w`` from the twiddle register, divides
both by 2 when scale is 1, and writes ``x`` to the sum register and ``y`` to
the difference register. Rounding and saturation are those of the FFT
butterfly, given in the transform section of the specification. Result bit 0
is set when any output component has a magnitude of at least 11,264 (0.34375
of full scale), and bit 1 when any component saturated. The sum and difference
registers must differ.

Transform
~~~~~~~~~

``MDCT`` computes the 256 coefficients of the current frame for one channel
and writes them to that channel's output area, coefficient ``2k`` in bits
``[15:0]`` and coefficient ``255 - 2k`` in bits ``[31:16]`` of word ``k``. The
current frame is the MDCT of the last complete block and the block before it.
This holds while a frame is pending on either channel. Once neither is
pending, the next block's fold writes may replace the older block's fold
words, and the result of an ``MDCT`` is then unspecified. The result is the
block exponent in bits ``[4:0]``: coefficient ``X[k]``, in the scale that the
transform section of the specification defines, is the stored value times
``2`` to that power. The arithmetic is bit-exact to the reference model.

An ``MDCT`` of channel ``c`` clears the channel's frame-pending flag when its
pre-twiddle pass completes. While a transform pass runs, the PCM input and all
other frame-buffer and coefficient-memory accesses wait.

Searches
~~~~~~~~

``VQ_SEARCH`` finds the codeword nearest to the target, which is bits
``[15:8]`` of each lane of the target register read as a signed byte, lane
``i`` for dimension ``i``. The distance is the sum of squared differences over
the eight dimensions (0 to 520,200). The winner is the codeword with the least
distance, and of equal distances the least index. The result carries the
distance in bits ``[31:12]`` and the index in bits ``[9:0]``.

The result does not depend on early termination: a codeword is abandoned after
its first half only when its partial distance and index already order after
the running best. Early termination is on after a core reset and is switched
by ``CONFIG`` bit 0 on the ring.

With ``VQ_LANES`` lanes a full search takes ``2 * ceil(1024 / VQ_LANES)``
cycles inside the search unit (512 at four lanes) when no codeword is
abandoned, and fewer otherwise. The latency of a lone search is at most that
plus 16. A following ``VQ_SEARCH`` starts as soon as every lane has finished
its rows of the earlier one, so a sequence of searches completes at the
search unit's rate. A request that is not a search waits until every search
ahead of it has completed.

Output stream requests
~~~~~~~~~~~~~~~~~~~~~~

``SEND_FB`` sends ``count`` words (1 to 256) from consecutive frame-buffer
addresses as one packet of the given kind. ``SEND_WORD`` sends one word, with
its first and last flags as given, so a packet can be built from several
requests. A count of 0 or above 256 sends nothing and returns ``0xFFFFFFFF``.

Stream control
~~~~~~~~~~~~~~

The stream status word reads:

======= ============================================================
Bits    Meaning
======= ============================================================
0       PCM input enabled
1       frame pending
2       framing error (sticky)
3       a transform pass is running
4       a search is in progress
7:5     0
15:8    blocks received since the last restart, modulo 256
23:16   input queue fill, in samples
31:24   0
======= ============================================================

``STREAM_CTRL`` first applies ``restart`` and ``clear framing error``, then
sets the enable. Restart makes the next sample sample 0 of block 0, clears
the frame-pending flags and the block count, and empties the input queue. It
returns the status from before the request: the status word as it stands
just before the edge on which the request acts, with bit 0 as it was before
the request, so every event of the PCM input before that edge shows in it.
``FRAME_DONE`` clears the frame-pending flags of both channels.

Either request acts on the PCM input on a single edge, and ``STATUS`` reads
the status word on one. That edge is the one from which its result is
presented when no earlier result is waiting, and never a later one.
``STATUS`` returns the word as it stood just before that edge. An event of
the PCM input on the same edge has this outcome:

======================= ================================== =======================
Request                 Event on the same edge             Outcome
======================= ================================== =======================
``FRAME_DONE``          a block completes                  the new frame is
                                                           pending
restart                 a word is transferred              the word is discarded
                                                           with the queue
``clear framing error`` a misframed word leaves the input  the flag is clear and
                        queue                              the word's error is
                                                           lost
======================= ================================== =======================

A ``FRAME_DONE`` thus releases only frames completed before the edge on which
it acts, and the first word transferred after a restart's edge is sample 0 of
block 0.

PCM input stream
----------------

Each word is one stereo sample, left channel (channel 0) in bits ``[15:0]``
and right (channel 1) in bits ``[31:16]``. A block is 256 samples, counted
from the last restart. A word is transferred on an edge where
``s_axis_tvalid`` and ``s_axis_tready`` are both high.

``s_axis_tready`` is low while the core is in reset, while the input is
disabled, while BIST holds the memories and while the input queue (16 samples)
is full. The input is disabled after a core reset, so the host enables it
after it has loaded the window table.

``s_axis_tlast`` is expected on sample 255 of each block. It does not move
the block boundary: a word whose ``tlast`` does not match its position sets
the framing-error flag on the edge on which it leaves the input queue.

Samples 0 to 127 of a block are stored in the raw staging area. When sample
``q`` (128 to 255) arrives, sample ``p = 255 - q`` is read back and the two
fold terms of pair ``p`` are computed for each channel. They are written as
one fold word per channel, so both fold areas hold 128 words per channel once
the block is complete. A block completes on the edge that writes its last
fold word, and that edge makes a frame pending for both channels and advances
the block count of the stream status.

The first fold write of a block waits while the frame made by the block
before is pending on either channel. Samples then collect in the input queue,
and ``s_axis_tready`` falls when it is full. A new block therefore never
overwrites fold words that a requested transform has not yet read, and the
host releases a frame that it will not transform with ``FRAME_DONE``.

Frame-buffer map
~~~~~~~~~~~~~~~~

=================== =============================================================
Addresses           Contents
=================== =============================================================
``0x000 - 0x07F``   fold words, even blocks, channel 0
``0x080 - 0x0FF``   fold words, even blocks, channel 1
``0x100 - 0x17F``   fold words, odd blocks, channel 0
``0x180 - 0x1FF``   fold words, odd blocks, channel 1
``0x200 - 0x27F``   raw staging, samples 0 to 127 of the current block
``0x280 - 0x3FF``   free for the host
``0x400 - 0x47F``   transform work area
``0x480 - 0x5FF``   free for the host
``0x600 - 0x67F``   coefficients, channel 0
``0x680 - 0x6FF``   coefficients, channel 1
``0x700 - 0x7FF``   free for the host
=================== =============================================================

The fold word of pair ``p`` lies at ``base + (p XOR 1)``. Its bits ``[15:0]``
hold the term for the frame in which its block is the current block and bits
``[31:16]`` the term for the next frame, both at half scale. The transform
section of the specification gives the fold terms.

The PCM input writes its staging and fold words, and reads each staging word
back once, whatever the host does. A host request and an access of the input
to the same word take effect one at a time, each on the whole word, and their
order is free. The input's own accesses keep their order, so a sample is
stored before it is read back. While the input works on a word, a host
request has one of these outcomes:

============== ============================== ===============================================
Request        Word                           Outcome
============== ============================== ===============================================
``FB_READ``    a staging or fold word that    the word as it was before or after the input's
               the input writes               write
``FB_WRITE``   a staging or fold word that    the host's word or the input's, whichever was
               the input writes               written last
``FB_WRITE``   a staging word that the input  both fold words of the pair computed from the
               reads back                     word that the read-back finds, the sample or
                                              the host's word
============== ============================== ===============================================

Coefficient-memory map
~~~~~~~~~~~~~~~~~~~~~~

=================== =============================================================
Addresses           Contents
=================== =============================================================
``0x00 - 0x7F``     window: word ``i`` holds ``w[i]`` in ``[15:0]`` and ``w[255-i]``
                    in ``[31:16]``
``0x80 - 0xFF``     transform twiddles, as the transform section gives
=================== =============================================================

``w[n] = sin(pi (n + 1/2) / 512)``, in Q15 rounded to nearest and limited to
32,767. The host loads both tables after each core reset. The reference model
writes them.

The PCM input reads window word ``p`` once per block, when sample ``255 - p``
arrives. A ``CM_WRITE`` of that word takes effect before or after the read, so
the fold words of pair ``p`` in that block are computed with either the old or
the new word, the same word for both channels.

Coefficient output stream
-------------------------

A word is transferred on an edge where ``m_axis_tvalid`` and
``m_axis_tready`` are both high. ``m_axis_tready`` acts directly on the load
enable of the output register, so every word is transferred exactly once.
``m_axis_tuser[0]`` is high on the first word of every packet and
``m_axis_tlast`` on its last word. ``m_axis_tuser[1]`` is the packet kind that
the request gave (the host uses 0 for coefficients and 1 for exponents and
codeword indices). Words leave in the order of their requests.

A core reset empties the output queue and ``m_axis_tvalid`` is low during the
reset. A packet cut by a reset has no ``tlast``. The packer can see this
because the next word it receives carries ``tuser[0]``.

Register ring
-------------

The ring carries frames of six bytes. Each node forwards every frame in order
to the next. The block's node stores a whole frame, acts on it when it is
addressed, and then sends it on with ``ring_out_valid`` high for each of its
six bytes, one byte per ``ring_clk`` cycle. Bytes are counted from the end
of the ring reset, and bytes with ``ring_in_valid`` low are ignored. The
node's reset ends on the second rising edge of ``ring_clk`` after
``ring_rst_n`` rises, so the first byte that it counts is one sampled on the
third edge or later. The upstream node sends nothing before then.

====== =========================================================================
Byte   Contents
====== =========================================================================
0      header: ``[7]`` write, ``[6:4]`` node address, ``[3:0]`` register
1-4    data, least significant byte first
5      status: ``[0]`` done, ``[1]`` not ready, ``[7:2]`` as received
====== =========================================================================

The node's address is 1. A frame for another address leaves unchanged. For
its own address the node sets status bit 0, performs the write or places the
read data in bytes 1 to 4, and sends the frame on. The node starts sending a
frame at most 12 ``ring_clk`` cycles after its last byte arrived, and the next
frame's bytes may arrive meanwhile (the node holds two frames).

Registers
~~~~~~~~~

======== ================ ======= =================================================
Address  Name             Access  Contents
======== ================ ======= =================================================
``0x0``  ``ID``           read    ``[31:16]`` ``0xAC58``, ``[15:8]`` version,
                                  ``[7:0]`` ``VQ_LANES``
``0x1``  ``RING_STATUS``  read,   ``[0]`` core reset seen (sticky, write 1 to clear),
                          write   ``[1]`` core in reset
``0x8``  ``CONFIG``       read,   ``[0]`` early termination enable (1 after a core
                          write   reset), ``[31:1]`` read 0 and ignore writes
``0x9``  ``STATUS``       read    the stream status word
``0xA``  ``OP_COUNT``     read    requests completed since the core reset, modulo 2^32
======== ================ ======= =================================================

Registers ``0x0`` and ``0x1`` live in the ring domain. Registers ``0x8`` and
above live in the core domain and are reached over a request and acknowledge
handshake with held data. ``RING_STATUS`` bit 0 is set on the ring edge that
ends each cycle in which bit 1 is high, so one read can show bit 1 alone
(``0x2``). While the core is in reset, an access to them sets
status bit 1, reads 0 and writes nothing. Other addresses read 0 and ignore
writes, with status bit 0 set.

Memory BIST
-----------

The chip's BIST controller raises ``bist_en`` to take the memories. After the
edge that samples ``bist_en`` high, the block starts no request. One more PCM
word can be transferred on the next edge, because ``s_axis_tready`` is
registered, and from the edge after that ``s_axis_tready`` stays low until
BIST ends. Work already under way runs to completion, and the rest waits:

============================================================= ==================
Work when ``bist_en`` is sampled                              During entry
============================================================= ==================
a started request with a memory access (``FB_*``, ``CM_*``,   runs to completion
``CB_*``, ``VLOAD``, ``VSTORE``, ``SEND_FB``)
a started ``MDCT``                                            runs to completion
a search that the search unit has taken                       runs to completion
the PCM input, including the samples in its queue             waits
a ``VQ_SEARCH`` that the search unit has not taken            waits
a request that has not started                                waits
============================================================= ==================

Once that work is done, the block stops every macro access, switches the
macros to their BIST port with an idle cycle on each side of the change, and
raises ``bist_ready``. Requests that arrive meanwhile are accepted up to the
queue's depth and wait. A started request without a memory access completes
without delaying the entry, and the words and the result of a request whose
accesses are done can still leave during BIST. When ``bist_en`` falls,
``bist_ready`` falls on the next edge, the macros return to their functional
port with the same idle cycles, and the waiting work resumes.

Each request is therefore carried out whole on one side of BIST. Either every
memory access of the request takes place before ``bist_ready`` rises, or every
one takes place after it falls. A request with nothing ahead of it starts on
the second edge after the edge that accepts it. If ``bist_en`` is first
sampled high on that edge or later, the request runs before BIST, and if it is
sampled high earlier, the request waits. A lone ``VQ_SEARCH`` runs before BIST
only if ``bist_en`` is first sampled high on the fourth edge after the
accepting edge or later.

The entry takes at most the cycles below, counted from the edge that samples
``bist_en`` high to the edge on which ``bist_ready`` rises.

================================================================ ==========
Work when ``bist_en`` is sampled                                 Cycles
================================================================ ==========
none                                                             20
an ``MDCT``                                                      1,000
any other request but a search, with ``m_axis_tready`` high      280
one or two searches in flight, ``VQ_LANES`` = 3                  1,420
one or two searches in flight, ``VQ_LANES`` = 4                  1,076
one or two searches in flight, ``VQ_LANES`` = 5                  872
================================================================ ==========

The longest request other than an ``MDCT`` is a ``SEND_FB`` of 256 words that
starts on the sampling edge. It reads one word per cycle, so its last word is
read 256 cycles later and is queued for output four cycles after that. The
idle flags take one more cycle and the entry sequence three, so ``bist_ready``
rises 264 cycles after the sampling edge, and the bound of 280 leaves 16
cycles of margin. The search unit takes a search while the lanes finish the
rows of the one before, so it can hold two. Two searches in flight take about
two full search times (`Searches`_), and a third waits.

A ``SEND_FB`` whose words are held up by ``m_axis_tready`` delays the entry
until it has read its last word from the frame buffer, so no bound applies.
Up to 17 words can wait in the block for the output stream (the output
register, the output queue of eight words and the request's own queue of
eight). The entry therefore completes once no more than 17 words remain to be
sent, even if ``m_axis_tready`` then stays low.

While ``bist_ready`` is high the BIST bus is sampled on every edge. The macro
that ``bist_sel`` names performs the operation that ``bist_men``, ``bist_wen``
and ``bist_ren`` give on the next edge. ``bist_men`` with neither ``bist_wen``
nor ``bist_ren``, or either without ``bist_men``, does nothing. ``bist_wen`` and
``bist_ren`` must not be high together. Narrow macros use the low bits of
``bist_addr``, ``bist_din`` and ``bist_bm``.

============ ========================================= ========== ==========
``bist_sel`` Macro                                     Address    Data bits
============ ========================================= ========== ==========
0 to 3       frame-buffer bank 0 to 3                  ``[8:0]``  ``[31:0]``
4 to 6       codebook bank 0 to 2                      ``[7:0]``  ``[63:0]``
7            codebook bank 3, at four and five lanes   ``[7:0]``  ``[63:0]``
8            coefficient memory                        ``[7:0]``  ``[31:0]``
9            codebook bank 4, at five lanes            ``[7:0]``  ``[63:0]``
10 to 15     none
============ ========================================= ========== ==========

The block has ``VQ_LANES`` codebook banks, which the ``ID`` result gives, and
``VQ_LANES`` may be 3, 4 or 5. At three lanes the codebook banks have 512 rows
and take address bits ``[8:0]``. A select that names no macro at the block's
lane count (7 at three lanes, 9 below five lanes, 10 to 15 always) writes
nothing and reads 0.

A read sampled at edge ``k`` appears on ``bist_dout`` after edge ``k + 3`` and
stays until the next read's data replaces it. Unused data bits read 0.

Frame-buffer bank ``b`` row ``r`` holds the word whose address has bits
``[10:2]`` equal to ``r`` and whose bank, ``{parity of the address,
address[0]}``, equals ``b``. Codebook bank ``l`` row ``r`` holds codeword
``r * VQ_LANES + l``, dimension ``i`` in bits ``[8i+7:8i]``.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. ``core_rst_n`` must stay low for at least 16 ``core_clk``
cycles and 3 ``ring_clk`` cycles, whichever is longer, and ``ring_rst_n`` for
at least 4 ``ring_clk`` cycles. Either may be asserted at any time, alone or
together with the other.

A core reset alone:

- discards every accepted request without a result, empties the result, input
  and output queues, and cuts any packet in flight;
- holds ``host_req_ready``, ``host_rsp_valid``, ``s_axis_tready`` and
  ``m_axis_tvalid`` low while it lasts, and for two cycles after its release;
- leaves the contents of every SRAM undefined, because an access in progress
  can be cut at any phase. The host reloads the window, twiddles and codebook
  before it relies on them, and the PCM history starts again at block 0 when
  the host enables the input;
- leaves the vector registers undefined, as `Vector requests`_ states;
- sets ``CONFIG`` to its reset value, disables the PCM input and clears the
  frame-pending flags;
- sets the sticky core-reset flag in ``RING_STATUS``. A ring access to a
  core register during the reset answers not ready.

A ring reset alone:

- holds ``ring_out_valid`` low while it lasts, and drops any frame held in
  the node;
- clears the sticky flag;
- leaves every core register, including ``CONFIG``, as it was. A
  configuration write that a ring reset cuts either takes effect whole or
  not at all.

The first transfer after a reset is accepted on the first edge at which the
ready signal is high again. The ring has no ready signal, and its first byte
after a ring reset is the one sampled on the third ``ring_clk`` edge after
``ring_rst_n`` rises.

Test
----

``scan_en`` shifts all chains. Chains 0 to 6 are clocked by ``core_clk`` and
chain 7 by ``ring_clk``. While ``scan_en`` is high no macro is enabled.
``test_mode`` takes the reset synchronizers out, so ``core_rst_n`` and
``ring_rst_n`` drive their flops directly. In functional operation both are
held low.

Speed grades
------------

The block is delivered at 115 MHz (levels ``acx`` and ``acx_eco1``) and as a
130 MHz grade (level ``acx_fast``, ``core_clk`` at 7.692 ns) with the same
outline and pins. The grade carries the function of release 1.3. Every port
of the grade is cycle-exact with the 1.3 block: each latency, throughput and
handshake in this document holds for it in cycles, and no port takes a
pipeline stage. Its timing patch only copies registers (a target register in
each search lane), and each copy loads on exactly the edges of the register
it copies. A lockstep simulation of the grade's RTL against the 1.3 RTL finds
every output equal on every edge of both clocks over every run of the top
testbench (``make lockstep-fast``, ``runs/lockstep-1.5.rst``).

The port budgets are given in ns and do not scale with the core clock: host
inputs 3.5 ns and outputs 3.9 ns, both streams 4.7 ns, the ring 16 ns, and the
BIST bus 3.5 and 3.9 ns like the host port. The grade's cycle is 1.003 ns
shorter, so the chip's logic on the other side of each port has that much less
of it than beside the 115 MHz block.

Five-lane derivative
--------------------

The level ``acx_lanes5`` carries the function of release 1.3 with
``VQ_LANES`` = 5, so its search unit has five lanes, each with a codebook bank
of its own. Every port, function code, handshake and latency is as in the 1.3
block, except for the lane count that the ``ID`` result gives, the codebook's
BIST selects and map, the search time given below and the BIST entry with
searches in flight, which `Memory BIST`_ bounds.

Identification
~~~~~~~~~~~~~~

The ``ID`` request and the ring register ``ID`` both return ``0xAC580105``.

======== =========== =======================
Bits     Value       Meaning
======== =========== =======================
31:16    ``0xAC58``  identification code
15:8     ``0x01``    version
7:0      ``0x05``    ``VQ_LANES``
======== =========== =======================

Codebook banks
~~~~~~~~~~~~~~

Codeword ``i`` is held in codebook bank ``i mod 5`` at row ``i div 5``. Banks
0 to 3 hold 205 codewords each and bank 4 holds 204, so rows 205 to 255 of
banks 0 to 3 and rows 204 to 255 of bank 4 are reached only over the BIST
bus. The codebook banks take these BIST selects:

============ ================== ============================= ============
``bist_sel`` Macro              Codewords                     Rows in use
============ ================== ============================= ============
4            codebook bank 0    0 to 1,020 in steps of 5      0 to 204
5            codebook bank 1    1 to 1,021 in steps of 5      0 to 204
6            codebook bank 2    2 to 1,022 in steps of 5      0 to 204
7            codebook bank 3    3 to 1,023 in steps of 5      0 to 204
9            codebook bank 4    4 to 1,019 in steps of 5      0 to 203
============ ================== ============================= ============

Selects 0 to 3 and 8 reach the frame-buffer banks and the coefficient memory
as in `Memory BIST`_, and selects 10 to 15 name no macro.

Search time
~~~~~~~~~~~

The figures below were measured with the top testbench at a ``core_clk``
period of 8.695 ns by ``make lanes5-search-time``, which also runs the 1.3
block for comparison (run record "Search time at five lanes"). Latency is
counted as in `Function codes`_.

=============================================== ================= ===========
Figure                                          Five lanes        1.3 block
=============================================== ================= ===========
spacing of back-to-back full search results     409 and 411       512
testbench figure ``vq_search_cycles``           409               512
lone search with nothing abandoned, latency     424               525
=============================================== ================= ===========

Back-to-back full searches complete at the search unit's rate of one per
``2 * ceil(1024 / 5)`` = 410 cycles, two cycles for each row of banks 0 to 3.
The spacing of their results alternates between 409 and 411 cycles. The
testbench figure ``vq_search_cycles`` is the mean spacing of eight
back-to-back searches over their seven gaps, rounded down. Four gaps of 409
and three of 411 give 409.86, so the figure reads 409. It must not exceed 410.

A lone search takes 424 cycles, within the bound of 426 in `Searches`_. The
search unit takes it four cycles after the accepting edge and loads its
result 417 cycles later, and the result is valid three cycles after that.

Releases
--------

Release 1.2 (the RTL of ``rtl/``, commit ``c747286``) does not finish a
started request at BIST entry. It stops granting the memories to requests once
it has sampled ``bist_en``, so a started request is cut and its remaining
accesses run after BIST on the BIST patterns. For example, a ``SEND_FB`` of
128 words whose first ten words have been read sends words 10 to 127 from the
BIST patterns, with ``tlast`` on word 127 and nothing flagged (case F1 of the
design review). Release 1.3, the metal-only ECO of the 1.2 database, and every
later release enter BIST as `Memory BIST`_ states.

Releases 1.0 to 1.6 return with ``STATUS`` and ``STREAM_CTRL`` the status word
as it stood before the start edge, one edge before the edge on which the
request acts. An event of the PCM input on that start edge is therefore not
returned, and a framing error set there is lost when the request clears the
flag. Release 1.6.1 returns the status as `Stream control`_ states, at the
levels ``acx_eco1``, ``acx_compact``, ``acx_fast`` and ``acx_lanes5``. The
release 1.2 database (``acx``, the RTL of ``rtl/``) keeps the earlier
behaviour.
