Host interface, register ring and memory BIST
=============================================

Three units sit between the block's control ports and its core. The host
interface (``acx_host_if``) buffers requests and results on the host port. The
ring node (``acx_ring_node``) runs on ``ring_clk`` and reaches the core
registers (``acx_core_regs``) over a request and acknowledge handshake. The
BIST controller (``acx_bist_ctrl``) hands the macros to the chip's BIST
controller and back. Their ports are listed in :doc:`../units`. Every output
pin of these units is driven by a register. An input pin reaches its
registers through no more than a load enable, a multiplexer or a small
next-state function.

Host interface
--------------

Requests
~~~~~~~~

A request is accepted into a buffer of two entries. The first entry drives
``op_valid``, ``op_func``, ``op_a``, ``op_b`` and ``op_tag`` to the sequencer,
and the second is the skid entry that catches a request accepted while the
first is waiting. A request accepted at edge ``k`` is offered to the sequencer
from edge ``k``, so ``op_valid`` is high in the cycle after it.

``host_req_ready`` is a register. It is high after an edge at which both of
the following hold for the state after that edge:

- the skid entry is empty;
- fewer than four accepted requests have no transferred result.

A request counts as outstanding from the edge that accepts it to the edge
that transfers its result on the host port. Because at most four requests are
outstanding, the result queue always has room for a result from the
sequencer, so the sequencer needs no ready signal for results.

Results
~~~~~~~

The result queue holds four results: the result register, which drives
``host_rsp_valid``, ``host_rsp_data`` and ``host_rsp_tag``, and three entries
behind it. ``host_rsp_ready`` acts directly on the load enable of the result
register, which loads when it is empty or when its result is being
transferred. It takes the oldest queued result, or the result that the
sequencer offers in that cycle when none is queued. A result offered on
``res_valid`` in the cycle before edge ``r`` is therefore valid on the host
port after edge ``r`` when no earlier result waits. Results leave in the order
in which the sequencer returned them, with the tags that it returned. The
host interface adds two edges to the sequencer's own latency: the accepting
edge and the edge that loads the result register.

An assertion in ``acx_host_if`` fails if a result arrives while the queue is
full.

Register ring
-------------

Frame handling
~~~~~~~~~~~~~~

The ring node writes each valid input byte straight into a frame store of two
slots. Byte positions are counted from the ring reset. A slot is complete
when its sixth byte is written. The node then acts on the frames in arrival
order, one at a time, and sends each one on in the same order.

========================================== ================= ======================= ===========
Frame                                      Bytes 1 to 4      Status bits ``[1:0]``   Handshake
========================================== ================= ======================= ===========
other node address                         unchanged         unchanged               no
own address, register ``0x0`` to ``0x7``   read data, or     ``01``                  no
                                           unchanged for a
                                           write
own address, ``0x8`` to ``0xF``, core      read data, or     ``01``                  yes
running                                    unchanged for a
                                           write
own address, ``0x8`` to ``0xF``, core in   0 for a read,     ``11``                  no
reset                                      unchanged for a
                                           write
========================================== ================= ======================= ===========

Status bits ``[7:2]`` and the header always leave unchanged. Register
addresses ``0x2`` to ``0x7`` read 0 and ignore writes. The core registers
decode only the low three address bits, and ``0xB`` to ``0xF`` read 0 and
ignore writes. A write of ``RING_STATUS`` with bit 0 set clears the sticky
core-reset flag unless the node sees the core in reset in that cycle.

Timing
~~~~~~

Cycles are ``ring_clk`` cycles, counted from edge ``L`` that writes the last
byte of a frame.

=========== ========================================================================
Edge        Event
=========== ========================================================================
``L``       last byte written, slot complete
``L + 1``   a frame that needs no handshake is answered and its header is sent;
            for a core register the held request data are loaded
``L + 2``   ``regs_req`` rises, if the synchronized acknowledge is low
``L + 5``   the synchronized acknowledge is seen, the answer is written, the
            header is sent and ``regs_req`` falls
``L + 8``   the synchronized acknowledge is low again; the next request can rise
=========== ========================================================================

The sender starts a frame in the cycle in which its answer is written,
because the header is sent first and the answer bytes are read from the next
cycle on. A frame that crosses to the core is therefore sent from ``L + 5``
and any other frame from ``L + 1``. The six bytes of a frame leave on
consecutive cycles, and the next frame follows without a gap when it is
ready.

The handshake round trip fits six ring cycles when the core answers within
one ring period. The core's request synchronizer and its access take at most
three core cycles (26.1 ns) after ``regs_req`` rises or falls, so ``regs_ack``
has settled well before the next ring edge.
Frames that arrive back to back, every six cycles, therefore start their
handshakes every six cycles without delay, and every frame is sent from
``L + 5`` at the latest. When the node abandons a request because the core
entered reset, the answer can come one cycle later, at ``L + 6``.

Frame ``n + 2`` is written into the slot of frame ``n`` while frame ``n`` is
still being sent. With back-to-back frames byte ``j`` of frame ``n + 2`` is
written at ``L + 7 + j`` and byte ``j`` of frame ``n`` is read at
``L + 6 + j`` at the latest, so every byte is sent before it is overwritten.

Handshake
~~~~~~~~~

=================== =========== ============================================================
Signal              Direction   Meaning
=================== =========== ============================================================
``regs_req``        to core     request, from a ring-domain flop
``regs_address``    to core     low three bits of the register address, held
``regs_write``      to core     write, held
``regs_write_data`` to core     data bit 0 of the frame, held (``CONFIG`` has one bit)
``regs_ack``        to ring     acknowledge, from a core-domain flop
``regs_read_data``  to ring     read data, held
``core_running``    to ring     low while the core is in reset, from a core-domain flop
=================== =========== ============================================================

The three signals from flops go through ``acx_sync`` in the receiving
domain. The held signals are read only when the synchronized handshake says
they are stable:

#. The node loads the held request data when it takes up the frame, and
   raises ``regs_req`` on a later edge once the synchronized acknowledge is
   low.
#. ``acx_core_regs`` performs the access when its synchronized request is high
   and it is armed. On that edge it writes ``CONFIG``, loads the held read data
   from ``CONFIG``, ``STATUS`` or ``OP_COUNT``, raises ``regs_ack`` and disarms.
#. The node sees the acknowledge, writes the read data into the frame and
   drops ``regs_req``.
#. The core sees the request low, drops ``regs_ack`` and arms again.

The node abandons a request when it sees the core in reset before the
acknowledge: it drops ``regs_req`` and answers not ready. It starts no new
request until the synchronized acknowledge is low.

The held registers on both sides have no reset, and only the request,
acknowledge and state flops do. A reset of one domain therefore never
changes data that the other domain may be loading. The node loads its held
data at least one edge before ``regs_req`` rises, so a ring reset that cuts the
load also keeps the request low. The core loads its read data on the edge at
which ``regs_ack`` rises. A core reset asserted before that edge clears
``regs_ack`` along with the load enable, so a word disturbed by the reset is
never acknowledged, and a reset after that edge leaves a whole word.

Each synchronizer of the handshake resets to 1:

- The node's acknowledge synchronizer starts high after a ring reset, so the
  node waits until it has sampled the real acknowledge low before it raises
  a request.
- The core's request synchronizer starts high after a core reset. The core
  arms only after it has seen the request low, so a request that was raised
  before the core reset ended is never served. The node abandons such a
  request when it sees the reset.
- The node's ``core_running`` synchronizer starts high, so a ring reset alone
  does not set the sticky flag. If the core is in reset, the flag is set two
  cycles after the ring reset ends.

``core_running`` is a core-domain flop that the core reset clears at once and
that is set on the first edge after the synchronized reset is released.
``RING_STATUS`` bit 1 is its synchronized inverse, and bit 0 is set on the
ring edge that ends each cycle in which bit 1 is high, so one read can show
bit 1 alone (``0x2``).

The crossings are these:

====================================== ============== ===========================================
Signal                                 Kind           Receiving register
====================================== ============== ===========================================
``regs_req``                           synchronizer   ``acx_core_regs`` ``u_req_sync``
``regs_ack``                           synchronizer   ``acx_ring_node`` ``u_ack_sync``
``core_running``                       synchronizer   ``acx_ring_node`` ``u_running_sync``
``regs_address``, ``regs_write``,      held data      ``CONFIG`` and the read data, loaded on the
``regs_write_data``                                   access that ``u_req_sync`` enables
``regs_read_data``                     held data      frame store, loaded when ``u_ack_sync``
                                                      shows the acknowledge
====================================== ============== ===========================================

Resets
------

================ ===================================================================
Reset            Effect on these units
================ ===================================================================
core reset       ``host_req_ready`` and ``host_rsp_valid`` fall at once and stay low
                 until the first edge after the synchronized release; both request
                 buffer entries, the result queue and the outstanding count are
                 emptied. ``CONFIG`` returns to 1 and ``OP_COUNT`` to 0. The BIST
                 controller returns at once to functional mode with ``mem_hold``
                 low, and the macro contents are undefined as after any core
                 reset.
ring reset       ``ring_out_valid`` falls at once, the frame store is emptied, the
                 byte count restarts and the sticky flag clears. A request in
                 flight falls, and the core completes or ignores it whole.
================ ===================================================================

Minimum lengths
~~~~~~~~~~~~~~~

The host interface, the core registers and the BIST controller are cleared
by the asynchronous assertion of the core reset and need no length of their
own. The ring node needs a core reset of more than two ring cycles for two
reasons:

- The low level of ``core_running`` must reach the node's synchronizer. It
  lasts the reset length plus three core cycles, and a level longer than one
  ring period plus the flop's setup and hold is always sampled.
- The node may raise a request on a stale view of ``core_running`` up to two
  ring cycles after the reset began. The core must still be in reset when that
  request arrives, so that it ignores the request until it falls. Otherwise
  the core could serve it after the reset while the node, seeing the reset
  late, answers not ready.

The core reset length of :doc:`../interface` (three ring cycles and 16 core
cycles) covers both with one ring cycle of margin.

The ring reset needs no length for the handshake. A request that the ring
reset drops is served or ignored by the core within three core cycles, and
``regs_ack`` is low one core cycle later. The node raises its next request
only after its reset synchronizer and then its acknowledge synchronizer have
passed two edges each, more than four ring periods after the reset began. The
four ring cycles of :doc:`../interface` are therefore enough.

Memory BIST
-----------

Entry and exit
~~~~~~~~~~~~~~

The controller raises ``mem_hold`` to the units, which finish the work that
has started and hold back the rest. A started request with a memory access
keeps its grants, the transform runs on (its ports bypass the arbiters and its
coefficient reads always win), and the searches that the search unit has
taken run to their end. The PCM input, a ``VQ_SEARCH`` that the search unit
has not taken and the requests not yet started wait through BIST. A unit's
``mem_idle`` is high in a cycle when the work that it must finish is done,
nothing is in flight, and it drives no macro enable from the next cycle on
while ``mem_hold`` stays high. Work that waits through BIST does not hold it
low.

The controller changes ``bist_mode``, which drives every wrapper's
``A_BIST_EN``, only with a cycle without any macro enable before the change,
in the cycle of the change and after it, as the macro datasheet requires.

Edges are counted from ``a``, the edge that samples ``bist_en`` high, from
``h``, the first later edge that samples every ``mem_idle`` high, and from
``x``, the edge that samples ``bist_en`` low.

=========== ====================================================================
Edge        Event
=========== ====================================================================
``a``       ``mem_hold`` rises
``h``       every unit idle; no macro enable from here on
``h + 1``   ``bist_mode`` rises
``h + 2``   ``bist_ready`` rises; the first command is sampled at ``h + 3``
``x``       ``bist_ready`` falls; a command sampled at ``x`` is still performed
``x + 2``   ``bist_mode`` falls
``x + 4``   ``mem_hold`` falls; units may start macro accesses
=========== ====================================================================

With idle units ``h`` is ``a + 1``, so ``bist_ready`` rises three cycles after
the edge that samples ``bist_en``. If ``bist_en`` falls while the controller
waits for the units, ``mem_hold`` falls on the edge that samples it. If it
falls while ``bist_mode`` is changing, the controller completes the entry
without raising ``bist_ready`` and leaves by the exit sequence. While
``scan_en`` is high every macro wrapper holds its enables low.

``rtl/`` holds the RTL of release 1.2, whose memory units withhold every grant
while ``mem_hold`` is high and whose sequencer counts only granted reads and
the transform in its ``mem_idle``. ``bist_ready`` can then rise in the middle
of a started request, which resumes after BIST on the BIST patterns. The ECO's
RTL patch (``eco/rtl.patch``) makes the behaviour described here, and
:doc:`../interface` gives the entry bound of each case.

Bus and read data
~~~~~~~~~~~~~~~~~

Every BIST pin is registered on every edge. A command sampled at edge ``k``
is performed if ``bist_ready`` was high before ``k``. ``bist_sel`` is decoded
after its register into ``bist_macro_men``, which has one enable per macro
(``4 + VQ_LANES + 1`` bits), and the registered address, data, mask and write
and read enables go to every macro. The enables are ordered frame-buffer banks
0 to 3, codebook banks 0 to ``VQ_LANES - 1``, and the coefficient memory last.
Codebook banks 0 to 3 take selects 4 to 7 and a fifth bank takes select 9, so
the selects of the frame buffer, the coefficient memory and the first four
codebook banks are the same at every lane count. :doc:`../interface` gives the
select of each macro. A select that names no macro raises no enable, so a
write to it changes nothing. A ``VQ_LANES`` outside 3 to 5 stops elaboration
with an error from the controller.

=========== ====================================================================
Edge        Read sampled at ``k``
=========== ====================================================================
``k``       pins registered, macro enable decoded
``k + 1``   macro read
``k + 2``   word in the read register beside the macro
``k + 3``   word selected by the select delayed twice and loaded into
            ``bist_dout``
=========== ====================================================================

``bist_dout`` loads only for a read, so it holds the last read word. A read of
a select that names no macro loads 0, and a 32-bit macro reads 0 in bits
``[63:32]``. The path into ``bist_dout`` starts at the read registers beside
the macros, so it spans the die in a full cycle without a macro access in
front of it.
