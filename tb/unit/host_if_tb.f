--timescale 1ns/1ps
tb/model/sg13g2_mux2_1.v
tb/model/sg13g2_slgcp_1.v
rtl/acx_reset_sync.sv
rtl/acx_clock_gate.sv
rtl/acx_host_if.sv
tb/unit/host_if_tb.sv
