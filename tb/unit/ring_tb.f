--timescale 1ns/1ps
rtl/acx_pkg.sv
rtl/acx_sync.sv
tb/model/sg13g2_mux2_1.v
rtl/acx_reset_sync.sv
rtl/acx_ring_node.sv
rtl/acx_core_regs.sv
tb/unit/ring_tb.sv
