--timescale 1ns/1ps
-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/acx_pkg.sv
rtl/acx_clock_gate.sv
rtl/acx_sram_guard.sv
rtl/acx_sram_256x32.sv
rtl/acx_coefmem.sv
rtl/acx_stream_queue.sv
rtl/acx_stream_fold.sv
rtl/acx_stream_in.sv
tb/model/sg13g2_slgcp_1.v
tb/unit/stream_edges_tb.sv
