# the clocks are asynchronous, and their paths end at synchronizer first stages or at registers that load
# held data after a synchronized request, so one core period bounds the skew between data and request.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# status and acknowledge back to the ring, bounded as above
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
