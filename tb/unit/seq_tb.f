rtl/acx_pkg.sv
rtl/acx_clock_gate.sv
rtl/acx_seq_decode.sv
rtl/acx_seq_words.sv
rtl/acx_seq_tags.sv
rtl/acx_seq.sv
rtl/acx_vrf.sv
rtl/acx_norm.sv
tb/model/sg13g2_slgcp_1.v
tb/unit/seq_tb.sv
