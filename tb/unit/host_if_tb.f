--timescale 1ns/1ps
rtl/acx_reset_sync.sv
rtl/acx_host_if.sv
tb/unit/host_if_tb.sv
