Sizing at first synthesis
=========================

The first synthesis of the whole block (``make synth``, slow-corner Liberty,
technology LEF for wires, registers kept by name, commit ``087d123`` of the
RTL) gave 44,139 cells at ``VQ_LANES`` = 4. Of these, 3,834 are buffers and
6,679 are registers, so the block holds 33,617 logic cells and registers
against the planned 33,000. The standard-cell area is 675,865 um2 before scan
replacement, against the plan's estimate of 680,000 um2.

==================== ========= ========= ======= ===========
Unit                 Cells     Logic     Flops   Area (um2)
==================== ========= ========= ======= ===========
``u_vq``             12,145    9,502     1,991   192,635
``u_xform``          7,412     6,570     601     93,718
``u_vrf``            6,106     4,192     1,048   97,416
``u_seq``            5,122     3,865     675     75,963
``u_stream_in``      5,002     3,761     863     79,293
``u_fbuf``           1,716     1,234     260     26,065
``u_stream_out``     1,601     1,091     326     27,553
``u_host_if``        1,140     738       267     20,900
``u_ring_node``      729       553       132     11,700
``u_bist_ctrl``      721       423       225     15,851
``u_norm``           623       438       133     11,436
``u_core_regs``      291       200       70      5,455
``u_coefmem``        277       168       84      5,705
top and resets       1,245     882       4       12,175
total                44,139    33,617    6,679   675,865
==================== ========= ========= ======= ===========

The lane count was chosen from synthesis of the search unit alone with the
same script, since the lanes are the only part that the setting scales. The
search unit had 12,025 cells at four lanes and 15,001 at five, and three lanes
were then estimated from that step. Cells are compared without the buffers
that synthesis adds for its wire estimate, because placement repair replaces
them. Four lanes come nearest the planned 33,000 logic cells and keep the
plan's nine macros, so ``VQ_LANES`` stays at 4. The whole block at three and
five lanes was synthesized later, as the next section records.

The estimate of the layout made by synthesis meets 8.695 ns with 0.15 ns to
spare. Its latest path runs through a search lane's compute step, from the
interleave control flop to the kept half-codeword register.

Synthesis at three, four and five lanes
---------------------------------------

The whole block was synthesized at each lane count that the specification
accepts, on the RTL of commit ``493a923`` with the lane-count change to
``acx_pkg.sv``, ``acx.sv`` and ``acx_bist_ctrl.sv`` (BIST select map, macro
enables following ``VQ_LANES``, the ``ACX_VQ_LANES`` define and the
elaboration check), in a clean copy of that tree with a build folder for each
count. The commands were ``make synth`` at four lanes and ``make synth
VQ_LANES=3`` and ``make synth VQ_LANES=5``. The four-lane netlist is identical,
byte for byte, to the synthesis netlist of the signed-off release.

====== ================== ======== ======== ======== ========= ======== ======== =========
Lanes  Codebook banks     Search   Block    Logic    Registers Buffers  Slack    Search
                          unit              cells                       (ns)     cycles
====== ================== ======== ======== ======== ========= ======== ======== =========
3      3 x 512x64         9,274    41,104   31,228   6,266     3,610    0.22     684
4      4 x 256x64         12,100   44,048   33,560   6,679     3,809    0.13     512
5      5 x 256x64         15,321   47,285   36,168   7,095     4,022    0.24     409
====== ================== ======== ======== ======== ========= ======== ======== =========

Cells come from the unit report of each synthesis and leave out the macros.
Slack is the synthesis estimate of the layout at 8.695 ns. The earlier
estimates of about 41,200 cells at three lanes and 47,100 at five were within
0.5% of these. Without buffers, three lanes give 37,494 cells, four 40,239 and
five 43,263.

The search cycles are the ``FIGURE vq_search_cycles`` of the top-level
testbench's workload run (``+test=workload +seed=1 +period_ns=8.695``), and
``FIGURE vq_lane_codewords`` gave 342, 256 and 205. At five lanes the spacing
of results alternates between 409 and 411 cycles, and the figure, a mean over
seven spacings rounded down, is 409 against a search time of 410. The search
run (``+test=search +seed=8 +period_ns=8.695``) passed at each count:

====== ========================= ================= ================
Lanes  Full searches             vq_full_cycles    vq_abort_cycles
====== ========================= ================= ================
3      685 cycles, 684 apart     697               357
4      513 cycles, 512 apart     525               271
5      411 cycles, 409 apart     424               220
====== ========================= ================= ================

Both runs and the BIST run (``+test=bist +seed=7``) ended ``BENCH PASS`` at
each count, in the simulator with the files of the testbench's Running section,
the SRAM model of the 512x64 macro added, and the define ``ACX_VQ_LANES`` set
to the lane count. At four lanes the search and BIST runs gave the same check
counts (112,841 and 65,173) as the testbench before its BIST map followed the
lane count.

The BIST unit testbench (``tb/unit/bist_lanes_tb.sv``) wrote and read back
three rows of every macro through the BIST bus, read the codebook rows back
through ``CB_READ`` and the coefficient words through ``CM_READ``, and read 0
from every select that names no macro. It passed at each count, reaching 8
macros at three lanes, 9 at four and 10 at five, where codebook bank 4 answers
select 9. ``make unit`` runs it at four lanes and ``make lanes-check`` at three
and five. On the RTL of commit ``493a923`` at five lanes the same testbench
fails: select 9 reads 0, and ``CB_READ`` of codeword 4 returns the coefficient
word written through select 8, because codebook bank 4 and the coefficient
memory share enable 8.

The floorplan places exactly four codebook banks in two facing pairs and stops
when it finds another number of lanes, so the layout is built at four lanes
only, and ``make`` refuses ``VQ_LANES`` for every target but ``synth``.
Timing, layout, equivalence and sign-off were not run at three or five lanes.

Release 1.1
-----------

The clock-gating RTL of commit ``1ba4884`` was counted at its first synthesis
(``make synth``), beside the 1.0 netlist. Each unit's cell count falls where
its gated flops lost their enable multiplexers, and the 78 gates add little:

==================== ========== ========== ============ ============
Unit                 Cells 1.0  Cells 1.1  um2 1.0      um2 1.1     
==================== ========== ========== ============ ============
top level            1,219      1,252      11,722       12,021      
``u_bist_ctrl``      718        721        15,831       15,872      
``u_coefmem``        270        198        5,711        5,132       
``u_core_regs``      293        289        5,470        5,468       
``u_core_reset``     3          3          116          116         
``u_fbuf``           1,700      1,229      26,001       21,988      
``u_host_if``        1,138      745        20,887       17,298      
``u_norm``           635        324        11,357       8,815       
``u_ring_node``      665        668        11,198       11,195      
``u_ring_reset``     3          3          116          116         
``u_seq``            5,162      4,014      76,493       67,269      
``u_stream_in``      5,021      3,762      79,893       69,887      
``u_stream_out``     1,596      915        27,801       21,984      
``u_vq``             12,100     11,277     192,183      185,917     
``u_vrf``            6,087      6,100      97,000       97,058      
``u_xform``          7,438      7,407      93,678       93,977      
Total                44,048     38,907     675,457      634,112     
==================== ========== ========== ============ ============

Synthesis reported ``[FLOW-040] 38916 cells, 6679 of them registers`` with the
clock met by an estimate with 0.22 ns to spare. That count holds the 9 macros,
and the unit report's 38,907 does not. Standard-cell area fell by
41,345 um2, more than the 28,000 um2 that the plan expected from the enable
multiplexers alone, because the gated queues and buffers also lost their load
selects. The flop count is unchanged at 6,679, and 6,095 of them are behind a
gate.

Release 1.6: the 1.3 copy at five lanes
---------------------------------------

The five-lane derivative is the 1.3 copy (``rtl/`` with ``eco/rtl.patch``)
synthesized with ``ACX_VQ_LANES`` = 5 by ``make lanes5-synth``, on the
release script and constraints. The floorplan step of ``make
lanes5-floorplan`` counted the cells after scan replacement. Beside it stands
the four-lane 1.3 copy of ``make eco-synth`` and the compact derivative's
floorplan count of that netlist (``runs/compact-floorplan.rst``).

========================================== ============ ============ ==========
Figure                                     1.3, 4 lanes 1.3, 5 lanes Plan
========================================== ============ ============ ==========
cells, macros included                     38,976       41,977
registers                                  6,679        7,095        +416
standard-cell area before scan (um2)       634,440      679,813
standard-cell area after scan (um2)        731,660      783,090      787,000
macros                                     9            10           10
macro area (um2)                           741,090      834,271      834,271
========================================== ============ ============ ==========

The fifth lane adds 3,001 cells, 416 registers and 51,430 um2 after scan
replacement, 4,070 um2 less than the plan's 55,500 um2, so the netlist is
0.5% under the 787,000 um2 that the outline was derived from. The cell count
is 58% of the level's ceiling of 72,000. On the level's outline (core
2,166.24 x 1,443.96 um, 3,127,964 um2) cells and macros fill 51.7% at the
floorplan step's count, inside the 51 to 53% that the floorplan rules allow,
and 52.0% with the 504 spare cells and their ties.

Synthesis estimates the layout at 8.695 ns with 0.14 ns to spare, through the
butterfly's product register, as at four lanes.

Since this release the floorplan step places the codebook column from the lane
count (three to five banks), so the layout is built at five lanes as its own
level, ``acx_lanes5``. ``make synth VQ_LANES=N`` still builds synthesis alone.
