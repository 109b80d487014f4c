# functional mode of the 130 MHz grade: the block's (constraints/func.sdc) with core_clk at 7.692 ns; the port
# budgets stay in ns (constraints/func_ports.sdc), and the BIST bus keeps the host port's 3.5 and 3.9 ns
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# functional operation holds scan_en low
set_case_analysis 0 [get_ports scan_en]
# functional operation holds test_mode low, so the reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc
source constraints/func_ports.sdc
source constraints/acx_fast/crossings.sdc

# a reset is asserted asynchronously and its release reaches only the synchronizer first stages in its
# own domain, and one core period bounds that path.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# the synchronizers resolve the release, so no hold check applies
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
