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
same script, since the lanes are the only part that the setting scales:

======== ===================== ======================== ==============
Lanes    Search unit, cells    Whole block, cells       Search cycles
======== ===================== ======================== ==============
3        about 9,050           about 41,200             684
4        12,025                44,139 (synthesized)     512
5        15,001                about 47,100             410
======== ===================== ======================== ==============

The three-lane count extends the measured step from four to five lanes
(2,976 cells) downward and was not synthesized, and the whole-block figures
for 3 and 5 lanes add the search unit's change to the four-lane block.
Three lanes would also need 512x64 codebook banks, and five a tenth macro on the BIST bus. Cells are compared without the
buffers that synthesis adds for its wire estimate, because placement repair
replaces them. Counted that way, four lanes give 33,617 cells and three about
31,300 (the search unit's logic share of the step), so four lanes come nearest
the planned 33,000, keep the plan's nine macros, and ``VQ_LANES`` stays at 4.

The estimate of the layout made by synthesis meets 8.695 ns with 0.15 ns to
spare. Its latest path runs through a search lane's compute step, from the
interleave control flop to the kept half-codeword register.
