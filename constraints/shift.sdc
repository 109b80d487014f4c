create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# every chain shifts while scan_en is high
set_case_analysis 1 [get_ports scan_en]
# test_mode takes the reset synchronizers out, so the reset pins drive the flops
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk ports and chains 0 to 6
set core_inputs [get_ports {host_req_valid host_req_func* host_req_op_a* host_req_op_b* host_req_tag* host_rsp_ready
    s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready
    bist_en bist_sel* bist_addr* bist_din* bist_bm* bist_men bist_wen bist_ren
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data* host_rsp_tag*
    s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*
    bist_ready bist_dout*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ring_clk ports and chain 7
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

source constraints/crossings.sdc

# with test_mode high each reset pin reaches every flop of its domain, and the tester moves it only
# while the chains are still, so half the shift period bounds that tree.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# the tester holds the reset pins still around every shift edge, so no hold check applies
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
