--timescale 1ns/1ps
rtl/acx_stream_out.sv
tb/unit/stream_out_tb.sv
