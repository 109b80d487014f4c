rtl/acx_clock_gate.sv
rtl/acx_norm.sv
tb/model/sg13g2_slgcp_1.v
tb/unit/norm_tb.sv
