tb/acx_tb_pkg.sv
tb/acx_tb_host.sv
tb/acx_tb_pcm.sv
tb/acx_tb_out.sv
tb/acx_tb_ring.sv
tb/acx_tb_bist.sv
tb/acx_tb_watch.sv
tb/acx_tb.sv
