Sequencer, register file and normalizer
=======================================

The sequencer (``acx_seq``) takes one request at a time from the host
interface, executes it against the memories, the register file, the
normalizer, the transform engine and the search unit, and returns its result.
The vector register file (``acx_vrf``) and the normalizer (``acx_norm``) sit
beside it in the centre of the block. Their interfaces to the other units are
listed in :doc:`../units`.

Request execution
-----------------

A request passes through three steps:

========= =====================================================================
Step      Action
========= =====================================================================
Accept    ``op_valid`` and ``op_ready`` are high. The function code is decoded
          into one flag per request kind, and the operands, the tag and the
          index of the last memory access or butterfly are registered.
Start     the request waits until ``mem_hold`` is low and, unless it is a
          ``VQ_SEARCH``, until the search unit is idle. Memory requests, the
          transform start and the stream control pulses are raised here. A
          started request other than a ``VQ_SEARCH`` runs to its finish even
          if ``mem_hold`` rises.
Finish    the last event of the request (a grant, a read return, the
          normalizer output, the last butterfly output, ``xform_done`` or the
          last output word taken) loads the result register.
========= =====================================================================

``op_ready`` is high only while no request is accepted or running, so the
next request is accepted in the cycle after a finish. The result register
drives ``res_valid`` for one cycle per result, and ``op_count_inc`` is the same
signal, so the operation count advances once for each result that the host
receives.

The sequencer's own cycles, from the accepting edge to the edge that loads
the result register, are given below with no wait at the start. ``L`` is the
read latency of the memory unit and ``B`` that of the butterfly, counted from
the granting edge and from the ``vb_valid`` edge.

====================================== =========================================
Request                                Edges to the result register
====================================== =========================================
``NOP``, ``ID``, ``STATUS``,           1
``STREAM_CTRL``, ``FRAME_DONE``,
``VR_WRITE``, undefined code
``VR_READ``                            2
``VNORM``                              3
``FB_WRITE``, ``CM_WRITE``,            2, plus the cycles without a grant
``CB_WRITE``
``FB_READ``, ``CM_READ``, ``CB_READ``  2 + ``L``, plus the cycles without a grant
``VLOAD``                              5 + ``L``, plus the cycles without a grant
``VSTORE``                             6, plus the cycles without a grant
``VBFLY``                              5 + ``B``
``MDCT``                               2 + the transform time
``SEND_FB``, ``SEND_WORD``             until the last word is taken by the
                                       output stream
``VQ_SEARCH``                          3 to the start of the search, then the
                                       search time
====================================== =========================================

An undefined function code, and a ``SEND_FB`` whose count is 0 or above 256,
finish at the start with ``0xFFFFFFFF`` and touch nothing.

Memory requests
~~~~~~~~~~~~~~~

The sequencer holds one request register for each of the ports ``fb_seq_``,
``cm_seq_`` and ``cb_seq_``. The frame-buffer address is a register that is
loaded at the start (operand B for ``VLOAD`` and ``VSTORE``, operand A
otherwise) and incremented on each grant, so consecutive words wrap modulo
2,048. The frame-buffer write data is also a register. For ``VSTORE`` it is
loaded with lane pair 0 when the register-file read is valid and with the
next lane pair on each grant. The coefficient-memory and codebook ports take
their address and data straight from the operand registers, which are stable
for the whole request.

Output words
~~~~~~~~~~~~

``SEND_FB`` and ``SEND_WORD`` pass their words through a queue of eight
entries (``acx_seq_words``), which carries the data with the first and last
flags. The packet kind comes from the operand registers. A ``SEND_FB`` raises
its next frame-buffer request only while the queue has an entry that no word
in flight has claimed, so the words that return while ``out_ready`` is low
always have space, and the request still runs at one word per cycle when the
frame-buffer read latency is below eight. The first and last flags are set by
the count of returned words. The request finishes when its last word is taken
by ``acx_stream_out``.

Ordering and hazards
--------------------

Requests other than ``VQ_SEARCH`` run strictly one at a time. A request is
accepted only after the one before it has finished, and every register-file
and memory write of a request is taken on or before its finishing edge. A
register-file read is sampled at least two edges after acceptance, and a memory
request is granted at least one edge after it. Each request therefore sees
every write of all earlier requests, and no bypass or scoreboard is needed.

``VBFLY`` reads its three registers once, one lane pair per cycle, and writes
lane pair ``k`` of both results when output ``k`` returns from the butterfly.
The write of pair ``k`` follows the read of pair ``k`` and touches only pair
``k``, so the twiddle register may be the sum or the difference register. The
sum and difference registers must differ. If they do not, write port 1 (the
difference) is the one that is kept.

``VQ_SEARCH`` reads its target register, registers bits 15 to 8 of each lane
as ``vq_target`` and holds ``vq_start`` until ``vq_start_ready``. It then
finishes without a result and pushes its tag into a queue of four entries
(``acx_seq_tags``). The next request is accepted at once. A following
``VQ_SEARCH`` starts in the search unit as soon as ``vq_start_ready`` allows,
and any other request waits at its start until the tag queue is empty and
``vq_busy`` is low. Search results are always taken (``vq_result_ready`` is
tied high), and each one loads the result register with the tag at the head
of the queue. A search result and the result of another request can never
meet in one cycle, because the other request started only after the tag queue
had emptied. An assertion in ``acx_seq`` checks this, and further assertions
check that neither queue overflows.

The host interface passes at most four requests that wait for results, so
the tag queue cannot overflow.

Stream control
--------------

At its start, ``STREAM_CTRL`` loads ``stream_enable`` from operand bit 0 and
pulses ``stream_restart`` and ``stream_clear_error`` for one cycle as operand
bits 1 and 2 ask. ``FRAME_DONE`` pulses ``frame_done``. The enable and the
pulses are registers loaded on the start edge, so they act on the next edge,
which is also the edge on which the host interface takes the result. While an
``MDCT`` of channel ``c`` runs, ``xform_pretwiddle_done`` is registered into a
one-cycle pulse on ``pending_clear[c]``.

``STATUS`` and ``STREAM_CTRL`` return the status word of the cycle before that
edge. The result register loads the word on the start edge. In the cycle in
which it drives ``res_valid`` for one of these requests (``status_q`` set and
no request waiting), ``res_data`` takes bits 1 to 4 and 8 to 20 from the
current status word, and the enable (bit 0) and the bits held at 0 from the
result register. The enable is thus the one from before the request, and an
event of the PCM input on any edge up to the start edge shows in the result.
Only an event on the acting edge itself is not returned.

The status word that ``STATUS`` returns, and that ``acx_core_regs`` shows as
the ring's ``STATUS`` register, is ``stream_status`` with two bits added:

==== =====================================================================
Bit  Source
==== =====================================================================
3    ``xform_busy``
4    ``vq_busy``, a search tag in the queue, or ``vq_start`` held
==== =====================================================================

Bits 3 and 4 always read 0 in the host's ``STATUS`` result, because that
request starts only when no transform or search is running. The ring register
shows them as they change.

Memory BIST
-----------

While ``mem_hold`` is high no request starts. A request that has started
runs to its finish, because the memory units keep granting the sequencer's
ports under ``mem_hold`` and hold back only the PCM input. The exception is a
``VQ_SEARCH`` that holds ``vq_start``. The search unit does not take it while
``mem_hold`` is high, so it waits through BIST and counts as idle.

``mem_idle`` is a register. It is cleared on the edge that starts a request
with a memory access (``FB_*``, ``CM_*``, ``CB_*``, ``VLOAD``, ``VSTORE``,
``SEND_FB``) or an ``MDCT``. It stays low while the request register of any
memory port is set, while a granted read has not returned and while the
transform runs. ``VSTORE`` sets its frame-buffer request in the cycle after
its start, when it reads its source register, so that cycle keeps the flag low
too. A ``SEND_FB`` whose reads wait for space in the word queue keeps its
request register set, so the flag stays low until its last word has been read.
Requests without a memory access leave the flag high.

The flag is cleared on the start edge itself, and not on the first grant, to
avoid a stale idle. ``start`` is computed while ``mem_hold`` is still low, so
the edge that samples ``bist_en`` can also start a request, and the BIST
controller then reads ``mem_idle`` in the next cycle, before any grant.

``rtl/`` holds the RTL of release 1.2. There the memory units withhold every
grant to the sequencer while ``mem_hold`` is high, and ``mem_idle`` counts only
granted reads and the transform, so a started request is cut at BIST entry and
resumes on the BIST patterns. The ECO's RTL patch (``eco/rtl.patch``) makes the
behaviour described here.

Vector register file
--------------------

The register file holds eight entries of eight 16-bit lanes in flip-flops.
Each entry has its own clock gate (``acx_clock_gate``, test enable on
``scan_en``), enabled in a cycle in which either write port writes any lane
pair of the entry. A write takes effect on the next edge, and lane pairs that
are not written keep their value.

======== ===== ============================================================
Port     Width Use
======== ===== ============================================================
``rd0``  128   ``VR_READ``, ``VSTORE``, ``VNORM`` source, ``VBFLY`` sum
               register, ``VQ_SEARCH`` target
``rd1``  128   ``VBFLY`` difference register
``rd2``  128   ``VBFLY`` twiddle register
``wr0``  128   ``VR_WRITE``, ``VLOAD``, ``VNORM`` result, ``VBFLY`` sum result,
               with one enable per lane pair
``wr1``  128   ``VBFLY`` difference result, with one enable per lane pair
======== ===== ============================================================

Each read address is decoded into a one-hot select register, and the read
data is an AND-OR of the eight entries under that select. Read data is
therefore valid in the cycle after the address, and the address decode and
its fanout to 128 bits lie before the register and off the operand path. The
sequencer registers the lane pair for the butterfly operands (``vb_a``,
``vb_b``, ``vb_w``), so the butterfly's operand multiplexer sees register
outputs. Write port 1 wins a lane pair that both ports write in one cycle.

Normalizer
----------

``VNORM`` needs the least leading-sign count over the eight lanes. Each lane's
bits 14 to 0 are XORed with its sign bit, and the eight results are ORed. The
leading-zero count of the OR is the least count over the lanes (15 when every
lane is 0 or -1), so no comparator tree is needed. The shift count and the
source lanes are registered in one stage, and eight left shifters on the
register outputs drive the write data of port ``wr0``. The result is written
in the cycle after the register stage, and the shift count is the request's
result.

Verification
------------

``tb/unit/norm_tb.sv`` applies fixed cases (all zero, all -1, full scale,
single bits in each position) and 2,000 random vectors with a random number
of sign bits per lane, and compares the shift count and every lane with a
reference in the testbench.

``tb/unit/seq_tb.sv`` runs the sequencer with the register file and the
normalizer against models of the memory ports (random grants, fixed read
latencies of 4, 3 and 5 cycles), a stand-in butterfly, a transform that
finishes after 30 cycles, a search unit with two searches in flight and
random result delays, and an output stream with a random ready. It sends 1,500
random requests of every function code, with ``mem_hold`` raised at random,
and checks every result and tag in order, every output word with its flags,
the stream control pulses, the ``pending_clear`` channel and the operation
count.

``tb/unit/acx_smoke_tb.sv`` checks the integration of the whole block
through its ports: reset values, ``ID``, undefined codes, frame-buffer,
coefficient-memory and codebook writes and reads, every vector request
(``VBFLY`` against a reference butterfly in the testbench), ``SEND_WORD`` and
``SEND_FB`` on the output stream, two PCM blocks with the frame-pending flags
cleared by ``MDCT`` and ``FRAME_DONE``, two searches over a written codebook,
a BIST write and read of the coefficient memory, and ring reads of ``ID``,
``OP_COUNT`` and ``CONFIG``. The window and twiddle tables are not loaded, so
only the flow and the latency of ``MDCT`` are checked. It uses the kit's SRAM
models with ``FUNCTIONAL`` defined.

Each testbench runs in Verilator and in the simulator with
``tb/unit/NAME.f`` and ends with ``BENCH PASS``. Verilator cannot read the
timing checks of the kit's clock gate cell, so the file lists use the
behavioural model ``tb/model/sg13g2_slgcp_1.v`` in its place.
