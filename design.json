{
  "top": "acx",
  "files": [
    "rtl/acx_pkg.sv",
    "rtl/acx_sync.sv",
    "rtl/acx_reset_sync.sv",
    "rtl/acx_clock_gate.sv",
    "rtl/acx_sram_guard.sv",
    "rtl/acx_sram_512x32.sv",
    "rtl/acx_sram_256x64.sv",
    "rtl/acx_sram_512x64.sv",
    "rtl/acx_sram_256x32.sv",
    "rtl/acx_host_if.sv",
    "rtl/acx_seq_decode.sv",
    "rtl/acx_seq_words.sv",
    "rtl/acx_seq_tags.sv",
    "rtl/acx_seq.sv",
    "rtl/acx_vrf.sv",
    "rtl/acx_norm.sv",
    "rtl/acx_fbuf_steer.sv",
    "rtl/acx_fbuf.sv",
    "rtl/acx_coefmem.sv",
    "rtl/acx_bfly.sv",
    "rtl/acx_xform_agu.sv",
    "rtl/acx_xform_operand.sv",
    "rtl/acx_xform.sv",
    "rtl/acx_stream_queue.sv",
    "rtl/acx_stream_fold.sv",
    "rtl/acx_stream_in.sv",
    "rtl/acx_stream_out.sv",
    "rtl/acx_vq_agu.sv",
    "rtl/acx_vq_lane.sv",
    "rtl/acx_vq_best.sv",
    "rtl/acx_vq.sv",
    "rtl/acx_ring_node.sv",
    "rtl/acx_core_regs.sv",
    "rtl/acx_bist_ctrl.sv",
    "rtl/acx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acx_tb",
    "files": [
      "tb/acx_tb_pkg.sv",
      "tb/acx_tb_host.sv",
      "tb/acx_tb_pcm.sv",
      "tb/acx_tb_out.sv",
      "tb/acx_tb_ring.sv",
      "tb/acx_tb_bist.sv",
      "tb/acx_tb_watch.sv",
      "tb/acx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=protocol +seed=2 +ring_ns=39.731",
      "+test=resets +seed=3",
      "+test=resets +seed=4 +ring_ns=40.377",
      "+test=ring +seed=5",
      "+test=ring +seed=6 +ring_ns=39.613",
      "+test=bist +seed=7",
      "+test=search +seed=8",
      "+test=scaling +seed=9",
      "+test=frames +seed=10 +ring_ns=40.291"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acxmodel",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mdct_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
