Repairs of release 1.6.1
========================

Release 1.6.1 repairs three faults: the stream status that ``STATUS`` and
``STREAM_CTRL`` return was one edge old at every level, the grade's
target-copy assertion fired after every reset from a random start, and the
random-start reset runs dropped every assertion of the block. The runs below
were made on the working tree between commits ``194423a`` and ``3fe6496``,
with outputs under ``build/``. The release run's figures are in
``release-1.6.1.rst``.

Stream status one edge old
--------------------------

``STATUS`` and ``STREAM_CTRL`` finish on their start edge, where the result
register loaded the status word as it stood before that edge. The stream
control pulses are registered on the same edge and act on the next one, which
is also the edge on which the host interface takes the result. The word was
therefore the state one edge before the acting edge. A misframed word that
left the input queue on the start edge set the framing error after the word
was sampled, and a clear on the next edge then removed it, so the error was
neither returned nor kept. The fill read one edge old as well.

``eco/status.patch`` changes ``acx_seq`` alone. While the result register
drives ``res_valid`` for a status request (``status_q`` set and no request
waiting), ``res_data`` takes the status bits that can change (1 to 4 and 8 to
20) from the current word and the enable and the bits held at 0 from the
register. The copy of ``tools/eco.mk`` applies it after the 1.3 patch, so the
ECO level, the compact derivative, the grade and the five-lane derivative
carry it. The release 1.2 RTL in ``rtl/`` does not.

``make status-bench`` drives the block at its ports with the input queue kept
full. A ``STREAM_CTRL`` with enable and clear is swept over 17 offsets around
the edge on which the word with a misplaced ``tlast`` leaves the queue, and
515 ``STREAM_CTRL`` and ``STATUS`` requests with nothing to change compare the
returned fill with ``s_axis_tready`` at the result edge::

    release: clear: 7 reported, 8 kept, 2 lost
    release: FAIL clear: the error is lost at 2 offsets (leave+0 leave+1), only the clear's own edge may lose it
    release: FAIL fill at enable+45: STREAM_CTRL at edge 36746 returned fill 16 with s_axis_tready high at that edge
    status-bench release: fails as expected, 110 failure lines (exit 1, 1 s)
    eco1: clear: 8 reported, 8 kept, 1 lost
    eco1: fill: 258 STREAM_CTRL (36 with s_axis_tready high), 257 STATUS (22 with s_axis_tready high)
    status-bench eco1: PASS (1 s)
    status-bench fast: PASS (0 s)

The locked top testbench passed on the mended copy (``make eco-bench``, 15 of
15 bench items). The lockstep of the mended copy with release 1.2 found 42 to
254 differences in the runs that poll the status, since the testbench acts on
the returned word. ``make lockstep-eco`` therefore compares the 1.3 patch
alone with 1.2, as it did for release 1.3: every run equal but after the rises
of ``bist_en`` on a busy block, and the copy with a late ``bist_ready``
differs. No lockstep of the mended copy against the 1.3 copy was run.

Metal-only attempt at the ECO level
-----------------------------------

The ECO level was first made as release 1.3 was, by ``scripts/eco_patch.py``
from the 1.2 final netlist and the synthesis of the mended copy, into spares
of the 1.2 database. 299 of 15,968 endpoints differed. Seven rectification
points are those of release 1.3, and seventeen take the status bits into the
host interface's result inputs. The patch needed 81 spare cells (7 ``a21oi``,
13 ``inv``, 16 ``mux2``, 29 ``nand2``, 11 ``nor2`` and 5 ``buf_4``), and with
only 22 ``nand2`` spares left near the centre the nearest free ones stood up
to 917 um from the pins that they serve (median 280 um, 38 beyond 300 um).

============================= =================== ======================
Figure after the metal edit   Release 1.3         Metal-only 1.6.1
============================= =================== ======================
Spare cells used              41                  81
Setup, slow corner            +0.653 ns (flow)    -3.809 ns, 80 endpoints
Hold, fast corner             met                 +0.098 ns
Pins over a limit             0                   22 (19 slew, 2 capacitance, 1 fan-out)
============================= =================== ======================

The level is therefore laid out as a new run of the mended copy with the
block's flow, on the released outline and pins. The metal-only rules stay as
``make eco-metal-gds`` and ``make eco-metal-record``, outside sign-off and
CI. They built the released ECO level last at commit ``434635b``.

New run of the ECO level
------------------------

At the block's settings the new run failed twice before routing was done:

- Global placement left 19 cells of the sequencer (request registers and
  their clock gate) inside the central band, against at most 1% of its 1,452
  cells. The band's fence took them in, because the step that joins repair
  buffers to a fence joined every ungrouped cell inside it. The level's
  setting ``fence_units_out`` leaves cells of other units out, and
  legalization moves them out of the band: 0 of 1,441 after it. The
  setting is off at the released levels, whose final files stay at their
  digests.
- The north-west tree reached 2.862 ns at its tap at the slow corner, and
  balancing raised the insertion to 2.959 ns on global routes, over the
  2.7 ns allowed. The upper net of the south-west tree (759.6 um) ended at
  0.208 ns of slew on extracted wires, which the route stage's repair does
  not touch on a clock net, so the stage stopped. Buffers every 350 um and a
  balance within 0.35 ns, the settings of the compact and five-lane
  derivatives, gave 2.509 ns on global routes and 0.153 ns at the worst tree
  buffer. The grade had the same fault after its rebuild (2.827 ns of
  insertion on its final tree) and takes the same settings (2.430 ns).

============================ ============ ============ ============
Figure (working build)       Block's      Level's      Release 1.3
                             settings     settings
============================ ============ ============ ============
Band cells of other units    19           0            10 (1.2)
Insertion, slow, global      2.959 ns     2.509 ns     2.549 ns (1.2)
routes
Worst tree-net slew, slow    0.208 ns     0.153 ns     0.178 ns
Setup, slow, flow            stopped      +0.613 ns    +0.653 ns
============================ ============ ============ ============

Target-copy assertion of the grade
----------------------------------

The grade's lanes hold their own copies of both search targets, which have
no reset and load only when a search of their parity is accepted. Its
assertion compared every lane's copies with lane 0's on every edge after the
reset, so from a random start it fired at once. A copy is read only by a
search of its own parity, which loads it, so the function was right. A
simulation-only flag per parity now holds the comparison off until a search
has loaded that parity since the reset.

With the assertions on after the first reset (below), ``make resets-starts``
on the grade's RTL without the mend passed 0 of 8 starts::

    ERROR: build/acx_fast/rtl/acx_vq.sv:351: target copy of lane 1 differs from lane 0's

first at 2,611.434 ns, after the assertions came on at 2,500.599 ns. With the
mend all starts pass. The grade's synthesized netlist is byte-identical with
and without the change (39,656 cells, 7,063 registers), since synthesis
removes the flags, which only the assertion reads.

Assertions in the random-start runs
-----------------------------------

``make reset-x`` and ``make resets-starts`` ran the block from random
two-state starts with the simulator's option that drops every assertion of
the block, for the whole run. ``tb/reset_window.sv`` now turns the
assertions of the block instance off at time 0 and on once each reset has
been low at a rising edge of its clock. ``tb/reset_window_bind.sv`` binds it
into the locked top testbench, and ``scripts/x_after_reset.sv`` instantiates
it. Netlists carry no assertions and run the same way.

With the window moved to time 0, the release 1.2 RTL failed 22 of 40 starts,
every failure before the resets had acted, so the window is needed. With it,
the RTL of release 1.2, of the mended copy, of the grade and of the five-lane
copy each passed 100 of 100 starts, and ``make reset-x`` passed at each. The
runs now also take place at the release 1.2 database and the ECO level in
``make signoff``, on the RTL and on the final netlist. The compact
derivative's runs named the 1.2 RTL, bench and design description beside its
netlist, which is built from the mended copy; they now name the copy's.
