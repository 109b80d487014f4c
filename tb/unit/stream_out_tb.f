--timescale 1ns/1ps
rtl/acx_clock_gate.sv
rtl/acx_stream_out.sv
tb/model/sg13g2_slgcp_1.v
tb/unit/stream_out_tb.sv
