Power of the 1.1 layout
=======================

Release 1.1 gates the clock of every unit that idles for long stretches (the
specification's Clock gating section). This record compares the gated layout
of commit ``c836a1f`` with the 1.0 baseline of ``power-1.0.rst``. The
workload figures are sign-off's power check on the ``workload`` run of the top
testbench (``make signoff``, typical corner, extracted parasitics), and the
idle figures are ``make idle-power`` on the same layout, whose window is the
one of the baseline: 100,000 core cycles with both clocks running, the tables
loaded, one stereo sample every 2,396 cycles, no host request and no ring
traffic. The tables were made by ``scripts/power_by_unit.py`` and
``scripts/gate_activity.py`` from sign-off's per-instance report and activity
and from the idle run's OpenROAD report.

======================= ========= ========= =========
Figure                  1.0       1.1       Limit
======================= ========= ========= =========
Workload, sign-off      61.3 mW   28.5 mW   48 mW
Idle, OpenROAD          40.20 mW  6.34 mW   15 mW
Idle, router            27.25 mW  5.21 mW   15 mW
======================= ========= ========= =========

::

    figures: ... power_mw=28.536 ...
    PASS  goals        5 of 5 items passed, 0 s
    idle window: start 125438.418 ns cycle 14426
    idle window: end 994938.418 ns cycle 114426, 100000 cycles, 42 samples
    idle power: 184118 signal pins, 181790 from the simulation, 1454 from a clock, 874 unannotated (99.53% covered)
    idle-power: router 5.21 mW, OpenROAD 6.34 mW, limit 15 mW

By unit
-------

Each unit's row holds its flops, gates, macros and logic. The search lanes
hold their codebook banks.

========================== ============= ============= ============= =============
Unit                       Workload 1.0  Workload 1.1  Idle 1.0      Idle 1.1     
========================== ============= ============= ============= =============
Search lanes (4)           18.488        9.702         7.946         0.116        
``u_stream_in``            3.628         1.477         3.615         0.436        
``u_xform``                3.273         1.140         2.974         0.005        
``u_fbuf``                 3.072         1.026         1.113         0.124        
``u_seq``                  3.022         0.803         3.346         0.347        
``u_vq``                   1.817         1.012         1.920         0.212        
``u_bist_ctrl``            1.774         0.369         1.111         0.036        
``u_stream_out``           1.352         0.240         1.619         0.242        
``u_host_if``              1.253         0.306         1.327         0.237        
``u_coefmem``              0.824         0.256         0.393         0.063        
``u_norm``                 0.516         0.014         0.657         0.007        
``u_core_regs``            0.321         0.320         0.347         0.347        
``u_vrf``                  0.275         0.264         0.134         0.134        
``u_ring_node``            0.143         0.144         0.142         0.143        
``u_core_reset``           0.010         0.010         0.010         0.010        
``u_ring_reset``           0.002         0.002         0.002         0.002        
Clock tree                 13.550        8.900         13.545        3.872        
Repair and hold buffers    7.888         2.321         0.003         0.003        
Others                     0.089         0.228         0.000         0.000        
Total                      61.299        28.536        40.204        6.336        
========================== ============= ============= ============= =============

Most of the workload saving is clock-pin energy of flops that no longer see
the clock, 27.0 mW down to 10.9 mW, and the clock tree, whose leaves below
closed gates stop, 13.6 mW down to 8.9 mW. Repair and hold buffers fall from
7.9 to 2.3 mW. The SRAMs fall from 10.4 to 4.0 mW although their clocks are
not gated, so the drop comes from their inputs: in 1.0 the BIST bus registers
copied the testbench's random BIST pin values to every macro on every cycle,
and the coefficient memory's address register loaded on every cycle. The
split between these causes was not measured. In idle the ungated control, the
ring side and the clock trunk remain, and the clock tree is 63% of what is left.

Clock tree
----------

The tree above the gates keeps running in idle. It holds the trunk, the quadrant
taps, the 78 gates with one ``sg13g2_buf_4`` each, and the leaves of the 584
ungated flops and 18 macro clock pins. Balancing the gated branches against
the ungated ones added 29 ``sg13g2_buf_8`` padding buffers, 7 ahead of taps and
22 ahead of macro clock pins, which take 0.283 mW in both runs.

======== ================= ================ =============== ==============
Run      Tree buffers (mW) Clock gates (mW) Clock tree (mW) Share of total
======== ================= ================ =============== ==============
workload 8.900             0.163            9.063           31.8%
idle     3.872             0.135            4.007           63.3%
======== ================= ================ =============== ==============

Gate open shares
----------------

The share of core clock cycles in which each gate passes a clock edge, from
the activity of each gate's gated clock against ``core_clk``. The input-queue
entries open for 42 samples in 100,000 idle cycles, which rounds to 0.00%:

=========================================================== ============== ==========
Clock gate                                                  Open, workload Open, idle
=========================================================== ============== ==========
``u_bist_ctrl.u_gate.u_cell``                               0.03%          0.00%
``u_coefmem.u_input_gate.u_cell``                           16.56%         0.02%
``u_coefmem.u_sram.u_guard.u_read_gate.u_cell``             16.21%         0.02%
``u_fbuf.g_bank[0].u_sram.u_guard.u_read_gate.u_cell``      7.93%          0.01%
``u_fbuf.g_bank[1].u_sram.u_guard.u_read_gate.u_cell``      7.93%          0.01%
``u_fbuf.g_bank[2].u_sram.u_guard.u_read_gate.u_cell``      7.93%          0.01%
``u_fbuf.g_bank[3].u_sram.u_guard.u_read_gate.u_cell``      7.93%          0.01%
``u_fbuf.u_read0_gate.u_cell``                              19.31%         0.02%
``u_fbuf.u_read1_gate.u_cell``                              12.42%         0.00%
``u_fbuf.u_request_gate.u_cell``                            8.11%          0.08%
``u_host_if.g_entry[0].u_gate.u_cell``                      0.00%          0.00%
``u_host_if.g_entry[1].u_gate.u_cell``                      0.00%          0.00%
``u_host_if.g_entry[2].u_gate.u_cell``                      0.00%          0.00%
``u_host_if.u_main_gate.u_cell``                            5.68%          0.00%
``u_host_if.u_skid_gate.u_cell``                            5.49%          0.00%
``u_norm.u_gate.u_cell``                                    0.13%          0.00%
``u_seq.u_fb_gate.u_cell``                                  49.64%         0.00%
``u_seq.u_operand_gate.u_cell``                             0.00%          0.00%
``u_seq.u_request_gate.u_cell``                             5.71%          0.00%
``u_seq.u_result_gate.u_cell``                              43.07%         0.00%
``u_seq.u_tags.u_gate.u_cell``                              0.14%          0.00%
``u_seq.u_target_gate.u_cell``                              0.14%          0.00%
``u_seq.u_words.g_entry[0].u_gate.u_cell``                  0.33%          0.00%
``u_seq.u_words.g_entry[1].u_gate.u_cell``                  0.33%          0.00%
``u_seq.u_words.g_entry[2].u_gate.u_cell``                  0.33%          0.00%
``u_seq.u_words.g_entry[3].u_gate.u_cell``                  0.33%          0.00%
``u_seq.u_words.g_entry[4].u_gate.u_cell``                  0.33%          0.00%
``u_seq.u_words.g_entry[5].u_gate.u_cell``                  0.33%          0.00%
``u_seq.u_words.g_entry[6].u_gate.u_cell``                  0.33%          0.00%
``u_seq.u_words.g_entry[7].u_gate.u_cell``                  0.33%          0.00%
``u_stream_in.u_fold_gate.u_cell``                          25.98%         0.46%
``u_stream_in.u_queue.g_entry[0].u_gate.u_cell``            0.13%          0.00%
``u_stream_in.u_queue.g_entry[10].u_gate.u_cell``           0.13%          0.00%
``u_stream_in.u_queue.g_entry[11].u_gate.u_cell``           0.13%          0.00%
``u_stream_in.u_queue.g_entry[12].u_gate.u_cell``           0.13%          0.00%
``u_stream_in.u_queue.g_entry[13].u_gate.u_cell``           0.13%          0.00%
``u_stream_in.u_queue.g_entry[14].u_gate.u_cell``           0.13%          0.00%
``u_stream_in.u_queue.g_entry[15].u_gate.u_cell``           0.13%          0.00%
``u_stream_in.u_queue.g_entry[1].u_gate.u_cell``            0.13%          0.00%
``u_stream_in.u_queue.g_entry[2].u_gate.u_cell``            0.13%          0.00%
``u_stream_in.u_queue.g_entry[3].u_gate.u_cell``            0.13%          0.00%
``u_stream_in.u_queue.g_entry[4].u_gate.u_cell``            0.13%          0.00%
``u_stream_in.u_queue.g_entry[5].u_gate.u_cell``            0.13%          0.00%
``u_stream_in.u_queue.g_entry[6].u_gate.u_cell``            0.13%          0.00%
``u_stream_in.u_queue.g_entry[7].u_gate.u_cell``            0.13%          0.00%
``u_stream_in.u_queue.g_entry[8].u_gate.u_cell``            0.13%          0.00%
``u_stream_in.u_queue.g_entry[9].u_gate.u_cell``            0.13%          0.00%
``u_stream_out.g_entry[0].u_gate.u_cell``                   0.33%          0.00%
``u_stream_out.g_entry[1].u_gate.u_cell``                   0.33%          0.00%
``u_stream_out.g_entry[2].u_gate.u_cell``                   0.33%          0.00%
``u_stream_out.g_entry[3].u_gate.u_cell``                   0.33%          0.00%
``u_stream_out.g_entry[4].u_gate.u_cell``                   0.33%          0.00%
``u_stream_out.g_entry[5].u_gate.u_cell``                   0.33%          0.00%
``u_stream_out.g_entry[6].u_gate.u_cell``                   0.33%          0.00%
``u_stream_out.g_entry[7].u_gate.u_cell``                   0.33%          0.00%
``u_vq.g_lane[0].g_bank.u_bank.u_guard.u_read_gate.u_cell`` 35.87%         0.00%
``u_vq.g_lane[0].u_lane.u_gate.u_cell``                     43.63%         0.00%
``u_vq.g_lane[1].g_bank.u_bank.u_guard.u_read_gate.u_cell`` 35.87%         0.00%
``u_vq.g_lane[1].u_lane.u_gate.u_cell``                     43.86%         0.00%
``u_vq.g_lane[2].g_bank.u_bank.u_guard.u_read_gate.u_cell`` 35.87%         0.00%
``u_vq.g_lane[2].u_lane.u_gate.u_cell``                     43.27%         0.00%
``u_vq.g_lane[3].g_bank.u_bank.u_guard.u_read_gate.u_cell`` 35.87%         0.00%
``u_vq.g_lane[3].u_lane.u_gate.u_cell``                     43.83%         0.00%
``u_vq.g_target[0].u_gate.u_cell``                          0.07%          0.00%
``u_vq.g_target[1].u_gate.u_cell``                          0.07%          0.00%
``u_vq.u_agu.u_gate.u_cell``                                69.64%         0.00%
``u_vq.u_best.u_gate.u_cell``                               69.64%         0.00%
``u_vq.u_gate.u_cell``                                      69.64%         0.00%
``u_vrf.g_entry[0].u_gate.u_cell``                          0.13%          0.00%
``u_vrf.g_entry[1].u_gate.u_cell``                          0.13%          0.00%
``u_vrf.g_entry[2].u_gate.u_cell``                          0.13%          0.00%
``u_vrf.g_entry[3].u_gate.u_cell``                          0.13%          0.00%
``u_vrf.g_entry[4].u_gate.u_cell``                          0.04%          0.00%
``u_vrf.g_entry[5].u_gate.u_cell``                          0.04%          0.00%
``u_vrf.g_entry[6].u_gate.u_cell``                          0.04%          0.00%
``u_vrf.g_entry[7].u_gate.u_cell``                          0.04%          0.00%
``u_xform.u_datapath_gate.u_cell``                          15.89%         0.00%
``u_xform.u_pass_gate.u_cell``                              15.94%         0.00%
=========================================================== ============== ==========
