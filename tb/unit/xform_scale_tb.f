+define+FUNCTIONAL
rtl/acx_pkg.sv
rtl/acx_clock_gate.sv
rtl/acx_sram_guard.sv
rtl/acx_sram_512x32.sv
rtl/acx_fbuf_steer.sv
rtl/acx_fbuf.sv
rtl/acx_xform_agu.sv
rtl/acx_xform_operand.sv
rtl/acx_bfly.sv
rtl/acx_xform.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/model/sg13g2_slgcp_1.v
tb/unit/xform_scale_tb.sv
