--timescale 1ns/1ps
-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/acx_pkg.sv
tb/model/sg13g2_mux2_1.v
tb/model/sg13g2_slgcp_1.v
rtl/acx_reset_sync.sv
rtl/acx_clock_gate.sv
rtl/acx_sram_guard.sv
rtl/acx_sram_512x32.sv
rtl/acx_sram_256x64.sv
rtl/acx_sram_256x32.sv
rtl/acx_bist_ctrl.sv
tb/unit/bist_ctrl_tb.sv
