Power of the 1.0 layout
=======================

This is the baseline of the clock-gating release, measured on the release
1.0 layout of commit ``c431373`` before any RTL change. The workload figures
come from sign-off's power check of the release run (``make signoff`` on a
clean checkout of ``c431373``): the ``workload`` run of the top testbench,
74,234 core cycles, on the final netlist with the extracted parasitics at the
typical corner. The table was made from sign-off's per-instance report by
``python3 scripts/power_by_unit.py build/signoff/acx/power/instances.tsv``.

In release 1.0 only the eight register-file entries are clock gated, so every
other flop takes its clock-pin energy on every cycle. Flops take 27.0 mW of
the 61.3 mW, the clock tree 13.6 mW and the SRAMs 10.4 mW. The four lanes'
flops take 9.0 mW, although the lanes work only during searches, and the BIST
controller's flops 1.77 mW with no BIST operation in the run.

Workload, sign-off's power check
--------------------------------

======================= ========== ================ ================ ================ ========== ======
Unit                    Flops (mW) Clock gates (mW) SRAM macros (mW) Other logic (mW) Total (mW) Share
======================= ========== ================ ================ ================ ========== ======
``u_vq.g_lane[3]``      2.281      0.000            2.066            0.308            4.655      7.6%
``u_vq.g_lane[2]``      2.259      0.000            2.066            0.295            4.620      7.5%
``u_vq.g_lane[0]``      2.248      0.000            2.065            0.307            4.620      7.5%
``u_vq.g_lane[1]``      2.228      0.000            2.067            0.298            4.593      7.5%
``u_stream_in``         3.537      0.000            0.000            0.091            3.628      5.9%
``u_xform``             2.854      0.000            0.000            0.420            3.273      5.3%
``u_fbuf``              1.172      0.000            1.770            0.130            3.072      5.0%
``u_seq``               2.906      0.000            0.000            0.116            3.022      4.9%
``u_vq``                1.651      0.000            0.000            0.165            1.817      3.0%
``u_bist_ctrl``         1.770      0.000            0.000            0.004            1.774      2.9%
``u_stream_out``        1.346      0.000            0.000            0.006            1.352      2.2%
``u_host_if``           1.240      0.000            0.000            0.013            1.253      2.0%
``u_coefmem``           0.416      0.000            0.402            0.007            0.824      1.3%
``u_norm``              0.514      0.000            0.000            0.001            0.516      0.8%
``u_core_regs``         0.320      0.000            0.000            0.001            0.321      0.5%
``u_vrf``               0.118      0.014            0.000            0.142            0.275      0.4%
``u_ring_node``         0.131      0.000            0.000            0.012            0.143      0.2%
``u_core_reset``        0.010      0.000            0.000            0.000            0.010      0.0%
``u_ring_reset``        0.002      0.000            0.000            0.000            0.002      0.0%
Clock tree              0.000      0.000            0.000            13.550           13.550     22.1%
Repair and hold buffers 0.000      0.000            0.000            7.888            7.888      12.9%
Others                  0.000      0.000            0.000            0.089            0.089      0.1%
Total                   27.006     0.014            10.437           23.842           61.299     100.0%
======================= ========== ================ ================ ================ ========== ======

Idle
----

The idle figure is the project's own measurement (``make idle-power``, with
``IDLE_NETLIST``, ``IDLE_DEF`` and ``IDLE_SPEF`` set to the release build's
final netlist, final DEF and sign-off's typical-corner SPEF): both clocks
running, the tables loaded over the host port, the PCM input enabled with one
stereo sample every 2,396 core cycles, no host request and no ring traffic,
over a window of 100,000 core cycles (42 samples). The window's activity is
analysed by the router and by OpenROAD, the engine of sign-off's power check,
at the typical corner. The two differ in the clock-pin energy of flops: the
router reads one Liberty table of the pin, OpenROAD adds the cell's default
entry as well, which is also how sign-off's 61.3 mW workload figure was
reached. The limit is 15 mW and must hold in both.

::

    idle window: start 125438.418 ns cycle 14426
    idle window: end 994938.418 ns cycle 114426, 100000 cycles, 42 samples
    idle power: 195872 signal pins, 187191 from the simulation, 7837 from a clock, 844 unannotated (99.57% covered)
    idle-power: router 27.25 mW, OpenROAD 40.20 mW, limit 15 mW

Both figures fail the limit, which is also the check's own failing case. The
table is OpenROAD's:

======================= ========== ================ ================ ================ ========== ======
Unit                    Flops (mW) Clock gates (mW) SRAM macros (mW) Other logic (mW) Total (mW) Share
======================= ========== ================ ================ ================ ========== ======
``u_stream_in``         3.613      0.000            0.000            0.002            3.615      9.0%
``u_seq``               3.345      0.000            0.000            0.000            3.346      8.3%
``u_xform``             2.974      0.000            0.000            0.001            2.974      7.4%
``u_vq.g_lane[0]``      1.993      0.000            0.000            0.000            1.994      5.0%
``u_vq.g_lane[1]``      1.990      0.000            0.000            0.000            1.991      5.0%
``u_vq.g_lane[3]``      1.981      0.000            0.000            0.000            1.981      4.9%
``u_vq.g_lane[2]``      1.979      0.000            0.000            0.000            1.980      4.9%
``u_vq``                1.920      0.000            0.000            0.000            1.920      4.8%
``u_stream_out``        1.619      0.000            0.000            0.000            1.619      4.0%
``u_host_if``           1.327      0.000            0.000            0.000            1.327      3.3%
``u_fbuf``              1.111      0.000            0.001            0.001            1.113      2.8%
``u_bist_ctrl``         1.111      0.000            0.000            0.000            1.111      2.8%
``u_norm``              0.657      0.000            0.000            0.000            0.657      1.6%
``u_coefmem``           0.393      0.000            0.000            0.000            0.393      1.0%
``u_core_regs``         0.347      0.000            0.000            0.000            0.347      0.9%
``u_ring_node``         0.142      0.000            0.000            0.000            0.142      0.4%
``u_vrf``               0.119      0.014            0.000            0.000            0.134      0.3%
``u_core_reset``        0.010      0.000            0.000            0.000            0.010      0.0%
``u_ring_reset``        0.002      0.000            0.000            0.000            0.002      0.0%
Clock tree              0.000      0.000            0.000            13.545           13.545     33.7%
Repair and hold buffers 0.000      0.000            0.000            0.003            0.003      0.0%
Others                  0.000      0.000            0.000            0.000            0.000      0.0%
Total                   26.634     0.014            0.002            13.554           40.204     100.0%
======================= ========== ================ ================ ================ ========== ======

The clock tree takes 13.5 mW in both runs, a third of idle power, because
every one of its buffers switches on every cycle. The eight register-file
gates are open in 0.13% (entries 0 to 3) and 0.04% (entries 4 to 7) of the
workload's cycles and in none of the idle window's.
