+define+FUNCTIONAL
rtl/acx_pkg.sv
rtl/acx_clock_gate.sv
rtl/acx_sram_guard.sv
rtl/acx_sram_256x64.sv
rtl/acx_sram_512x64.sv
rtl/acx_vq_agu.sv
rtl/acx_vq_lane.sv
rtl/acx_vq_best.sv
rtl/acx_vq.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/model/sg13g2_slgcp_1.v
tb/unit/vq_tb.sv
