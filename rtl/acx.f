rtl/acx_pkg.sv
rtl/acx_sync.sv
rtl/acx_reset_sync.sv
rtl/acx_clock_gate.sv
rtl/acx_sram_guard.sv
rtl/acx_sram_512x32.sv
rtl/acx_sram_256x64.sv
rtl/acx_sram_512x64.sv
rtl/acx_sram_256x32.sv
rtl/acx_host_if.sv
rtl/acx_seq_decode.sv
rtl/acx_seq_words.sv
rtl/acx_seq_tags.sv
rtl/acx_seq.sv
rtl/acx_vrf.sv
rtl/acx_norm.sv
rtl/acx_fbuf_steer.sv
rtl/acx_fbuf.sv
rtl/acx_coefmem.sv
rtl/acx_bfly.sv
rtl/acx_xform_agu.sv
rtl/acx_xform_operand.sv
rtl/acx_xform.sv
rtl/acx_stream_queue.sv
rtl/acx_stream_fold.sv
rtl/acx_stream_in.sv
rtl/acx_stream_out.sv
rtl/acx_vq_agu.sv
rtl/acx_vq_lane.sv
rtl/acx_vq_best.sv
rtl/acx_vq.sv
rtl/acx_ring_node.sv
rtl/acx_core_regs.sv
rtl/acx_bist_ctrl.sv
rtl/acx.sv
