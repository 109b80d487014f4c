Equivalence with release 1.0
============================

Release 1.1 gates the clocks of every unit, so registers that loaded on
every cycle in 1.0 now hold their value while their gate is closed. Their
next-state functions differ from 1.0's in idle cycles, so the RTL cannot be
proved equal to 1.0 register by register (design review P4). Equivalence is
therefore asked at the ports: ``make equiv-release`` compares the RTL with
the 1.0 RTL of commit ``c431373``, registers unpaired, both designs from
reset, ``scan_en`` and ``test_mode`` held low and the scan outputs left out.
The macros are boxes compared at their pins. Both designs' SRAM wrappers are
read from copies in which ``tests/cases/equiv/zero_ignored_pins.tcl`` drives
every macro pin with 0 in the cycles in which the kit's behavioural model
does not read it, because a gated register that holds a stale address while a
macro is idle would otherwise count as a difference. The RTL compared is that
of commit ``1ba4884``, unchanged since.

Results
-------

====================================================== =================== ========
Run                                                    Verdict             Time
====================================================== =================== ========
1.0 against itself                                     equivalent          7 s
1.0 with the normalizer's shift bit 0 inverted         not equivalent      151 s
1.0 with a frame-buffer write data bit inverted        not equivalent      18 s
1.1 against 1.0, macro pins compared as they are       not equivalent      204 s
1.1 against 1.0, ignored macro pins driven with 0      undecided           1,518 s
====================================================== =================== ========

The two planted faults were found where they were planted (``host_rsp_data[0]``
at frame 136, and ``A_DIN[0]`` of every frame-buffer bank at frame 22). The
run with the macro pins as they are failed at
``u_fbuf.g_bank[0].u_sram.u_macro.A_BIST_ADDR[7]`` in frame 14 with ``bist_en``
and ``bist_men`` low, which is the BIST bus register holding a stale pin value
while the macro ignores it. With the ignored pins driven with 0 the checker
found no run in which the designs part, and no relation between their
registers, before its budget ran out::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1514 s;
    no-proof no relation between the registers was found

Equivalence at the ports is therefore not proved, and stays open. The
checker's list of what it could not settle (27,283 of 28,966 goals proved)
names the host interface's request entries and result queue, the sequencer's
operand and word-buffer registers, the stream output queue, and the
transform's address registers, whose 1.0 registers have no 1.1 partner
because each entry now has its own gate. Settling them needs relations that
the checker is given, or a proof of those units on their own.

The units were also compared on their own, before the macro-pin transform
existed. The register file, normalizer, frame buffer, stream output, ring node
and core registers are equivalent to 1.0 at their ports. The stream input and
the search unit were undecided after 1,096 s and 861 s. The host interface,
sequencer, transform, coefficient memory and BIST controller are not
equivalent at their own ports, each at an output that now holds while idle
(``op_a`` from ``main_request``, ``cb_seq_addr`` from ``a_q``, ``xf_rd0_addr``
after a start during reset, the coefficient memory's ``A_ADDR`` and
``bist_bus_addr``). Each of these outputs is read by the next unit only with a
valid flag or enable that is low in those cycles, so none of them reaches a
port of the block.

Simulation at the ports
-----------------------

``make lockstep`` binds a renamed copy of the 1.0 RTL beside the block in the
ten runs of the top testbench and in the gating testbench, drives it from the
same input nets, and compares every output of both on both edges of both
clocks once each domain's reset has been asserted. On the RTL of commit
``1ba4884`` all eleven runs passed with no difference over 929,481 core and
202,015 ring clock edges. A copy with one host result bit inverted is reported
at its first result. The comparison takes values at clock edges, counts an
unknown that both copies hold as equal, and holds ``scan_en`` and
``test_mode`` low.

Registers whose idle content differs
------------------------------------

These registers load on cycles in 1.0 in which their gate is now closed. Each
is read only together with a flag or enable that is low whenever its gate is
closed, so nothing reads the held value.

=============================== ============================================ ==============================================
Unit                            Registers                                    Read only with
=============================== ============================================ ==============================================
Search lanes                    ``compute_*``, ``decide_*``, ``half_pair``,  ``continuing``, ``half_valid``,
                                ``half_second``, ``result_key``,             ``result_candidate``, ``result_retire``
                                ``result_parity``
BIST controller                 ``bist_bus_addr``, ``bist_bus_din``,         ``bist_mode``, ``bus_men`` and the read delays
                                ``bist_bus_bm``, ``bist_bus_wen``,
                                ``bist_bus_ren``, ``bus_sel``,
                                ``sel_delay1``, ``sel_delay2``
Coefficient memory              ``macro_addr``                               ``A_MEN``, registered from the same grant
Host interface                  ``main_request``                             ``op_valid``
Transform                       address, bank and operation registers of     ``xf_*_en``, ``xf_cm_req`` and ``op_valid``
                                the address generator (after a reset only,
                                until the next pass)
Sequencer                       ``a_q``, ``b_q``, ``tag_q``,                 the request flags, loaded again on the next
                                ``last_index_q`` (loaded in reset too)       acceptance
=============================== ============================================ ==============================================
