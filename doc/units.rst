Units and internal interfaces
=============================

The top module ``acx`` instantiates the units below and only wires them. Each
unit is one file in ``rtl/`` with its submodules in files of their own. All
units run on ``core_clk`` except the ring node, and reset asynchronously from
``core_rst_n`` after its synchronizer (``rst_n`` below).

============== ===================================================================
Module         Contents
============== ===================================================================
acx_host_if    request skid buffer, result queue (four entries), result register
acx_seq        request execution, operand decode, hazards, result return
acx_vrf        vector register file, 8 x 8 x 16, 3 read and 2 write ports
acx_norm       block-floating-point normalizer
acx_fbuf       frame buffer: four 512x32 banks, steering, 4-cycle read path
acx_xform      transform engine: pass and address generation, butterfly, scaling
acx_bfly       radix-2 complex butterfly with overflow detector (inside acx_xform)
acx_coefmem    coefficient memory, 256x32, with its ports
acx_stream_in  PCM input queue, raw staging, window and fold
acx_stream_out output queue and output register
acx_vq         codebook banks, search lanes, running best, search address generator
acx_ring_node  ring domain: frame store, ring registers, request side of the handshake
acx_core_regs  core side of the handshake, CONFIG, STATUS, OP_COUNT
acx_bist_ctrl  BIST entry and exit sequence, BIST bus registers and read multiplexer
============== ===================================================================

Memory port
-----------

Every memory unit offers the same request port to each requester. A requester
raises ``*_req`` with ``*_we``, ``*_addr`` and ``*_wdata`` and holds them
until ``*_gnt`` is high in the same cycle. The access is taken on that edge.
For a read, ``*_rvalid`` is high for one cycle when ``*_rdata`` holds the word,
a fixed number of cycles later that the owning unit states as a parameter
(``READ_LATENCY``). Reads return in order. ``*_gnt`` may depend
combinationally on ``*_req`` but ``*_req`` never depends on ``*_gnt``.

================ ============= ====================================================
Port prefix      Owner         Requester
================ ============= ====================================================
``fb_seq_``      acx_fbuf      acx_seq (``FB_*``, ``VLOAD``, ``VSTORE``, ``SEND_FB``)
``fb_in_``       acx_fbuf      acx_stream_in (raw staging and fold words)
``cm_seq_``      acx_coefmem   acx_seq (``CM_*``)
``cm_in_``       acx_coefmem   acx_stream_in (window words)
``cb_seq_``      acx_vq        acx_seq (``CB_*``), with ``cb_seq_half``
================ ============= ====================================================

``fb_in_`` is served ahead of ``fb_seq_``. Neither is granted while
``xform_busy`` is high. While ``mem_hold`` is high ``fb_in_`` and ``cm_in_``
are not granted and a started request keeps its grants on ``fb_seq_``,
``cm_seq_`` and ``cb_seq_``. Release 1.2 (``rtl/``) withholds every grant under
``mem_hold``, and the ECO's RTL patch makes the behaviour above. The transform engine has its
own ports into ``acx_fbuf`` (``xf_`` prefix: two read and two write addresses
per cycle) and ``acx_coefmem`` (``xf_cm_`` prefix: one read per cycle), which
acx_xform and those units agree among themselves.

Sequencer to units
------------------

==================================== ===========================================
Signals                              Meaning
==================================== ===========================================
``op_valid``, ``op_ready``,          request from acx_host_if, taken on
``op_func[5:0]``, ``op_a[31:0]``,    ``op_valid && op_ready``
``op_b[31:0]``, ``op_tag[4:0]``
``res_valid``, ``res_data[31:0]``,   result to acx_host_if, one cycle each; the
``res_tag[4:0]``                     host interface always has room because it
                                     passes at most as many requests as it has
                                     free result entries
``xform_start``, ``xform_channel``,  start a transform (one cycle); busy until
``xform_busy``, ``xform_done``,      done (one cycle) with the exponent
``xform_exponent[4:0]``
``xform_pretwiddle_done``            one cycle when the pre-twiddle pass of the
                                     running transform has completed
``vb_valid``, ``vb_a[31:0]``,        one vector butterfly (one complex pair) into
``vb_b[31:0]``, ``vb_w[31:0]``,      acx_xform's butterfly, from register-file
``vb_scale``                         read registers
``vb_out_valid``, ``vb_x[31:0]``,    its result, a fixed number of cycles later,
``vb_y[31:0]``, ``vb_flags[1:0]``    flags as ``VBFLY`` gives them
``vq_start``, ``vq_start_ready``,    start a search (taken on both high)
``vq_target[63:0]``                  dimension ``i`` in bits ``[8i+7:8i]``
``vq_result_valid``,                 search result, in order, held until taken
``vq_result_ready``,
``vq_result_index[9:0]``,
``vq_result_distance[19:0]``
``vq_busy``                          a search is in progress
``abort_enable``                     from ``CONFIG`` bit 0
``out_valid``, ``out_ready``,        one word into acx_stream_out
``out_data[31:0]``, ``out_first``,
``out_last``, ``out_kind``
``stream_enable``,                   control of acx_stream_in from
``stream_restart``,                  ``STREAM_CTRL`` (restart and clear are one
``stream_clear_error``,              cycle), ``FRAME_DONE``
``frame_done``
``pending_clear[1:0]``               clear one channel's frame-pending flag
``stream_status[31:0]``              status word bits 0 to 2 and 8 to 23 from
                                     acx_stream_in; acx_seq adds bits 3 and 4
``op_count_inc``                     one cycle for each completed request
==================================== ===========================================

acx_stream_in tells acx_xform which fold area holds the last complete block
(``last_block_parity``).

BIST
----

acx_bist_ctrl drives every macro wrapper's BIST port through the unit that
owns the macro:

==================================== ===========================================
Signals                              Meaning
==================================== ===========================================
``mem_hold``                         units finish what they started and start
                                     no new request, PCM access or search
``mem_idle_*``                       one per unit: nothing in flight
``bist_mode``                        to every wrapper's ``A_BIST_EN``
``bist_macro_men[4+VQ_LANES:0]``     one per macro, ``bist_sel`` decoded
``bist_bus_wen``, ``bist_bus_ren``,  registered copies of the pins, common to
``bist_bus_addr[8:0]``,              every macro
``bist_bus_din[63:0]``,
``bist_bus_bm[63:0]``
``rdata_fb[0:3]``, ``rdata_cb[*]``,  each wrapper's read register
``rdata_cm``
==================================== ===========================================

Macro enables, in order: frame-buffer banks 0 to 3, codebook banks 0 to
``VQ_LANES`` - 1, coefficient memory. Codebook banks 0 to 3 answer selects 4 to
7, the coefficient memory 8 and a fifth codebook bank 9.
