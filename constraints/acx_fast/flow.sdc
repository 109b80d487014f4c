# layout constraints of the 130 MHz grade: the block's (constraints/flow.sdc) with core_clk at 7.692 ns
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

source constraints/environment.sdc
source constraints/func_ports.sdc
source constraints/acx_fast/crossings.sdc

# No function reads operand A bits 11 to 15 and 17 to 31, so once the tree is built no register lies behind
# them to take the port budget's reference pin from, and the router counts each as an unconstrained
# endpoint. They keep the host budget against the clock itself.
set unread_operand_bits [get_ports [lmap bit {11 12 13 14 15 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  string cat host_req_op_a\[ $bit \]
}]]
set_input_delay -clock core_clk -max 3.5 $unread_operand_bits
set_input_delay -clock core_clk -min 0.0 $unread_operand_bits

# test controls and resets get a zero input delay only so that the layout's setup check counts their
# endpoints as constrained, and the bounds below replace it on every path.
set_input_delay 0.0 -clock core_clk [get_ports {scan_en test_mode core_rst_n}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# the layout leaves scan_en and test_mode free, so that shift paths get hold repair and both nets get a
# buffer tree, and as they change only while the clocks are still, one core period bounds them.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# static during every clock edge, so no hold check applies
set_false_path -hold -from [get_ports {scan_en test_mode}]

# reset release, as in the functional mode but with the bypass multiplexer free
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# the synchronizers resolve the release, so no hold check applies
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
