rtl/acx_norm.sv
tb/unit/norm_tb.sv
