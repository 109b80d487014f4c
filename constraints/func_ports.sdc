source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# host port
set host_inputs [get_ports {host_req_valid host_req_func* host_req_op_a* host_req_op_b* host_req_tag* host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data* host_rsp_tag*}]
set_input_delay {*}$core_outside -max 3.5 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 3.9 $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs

# pcm in and coefficients out
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$core_outside -max 4.7 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 4.7 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# memory bist
set bist_inputs [get_ports {bist_en bist_sel* bist_addr* bist_din* bist_bm* bist_men bist_wen bist_ren}]
set bist_outputs [get_ports {bist_ready bist_dout*}]
set_input_delay {*}$core_outside -max 3.5 $bist_inputs
set_input_delay {*}$core_outside -min 0.0 $bist_inputs
set_output_delay {*}$core_outside -max 3.9 $bist_outputs
set_output_delay {*}$core_outside -min 0.0 $bist_outputs

# scan chains 0 to 6
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.5 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.5 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# register ring and scan chain 7
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
