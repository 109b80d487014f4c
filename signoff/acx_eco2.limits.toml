kind = "block"
kit = "ihp-sg13g2"

# functional ECO of release 1.3 (range search): the same limits as the block
# planned about 33,000 cells; the ceiling is twice that
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock at 115 MHz in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# ring clock, and scan shift on both clocks, at 25 MHz
[[timing.clock]]
name = ["*"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# host port, west edge
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

# pcm and coefficient streams, south edge
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# register ring, north edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# clock sources
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# mdct of 256 coefficients, mean cycles per channel
[[goal]]
figure = "bench_mdct_cycles"
max = 800

# full search of 1,024 codewords at lanes/2 codewords per cycle, 512 cycles at 4 lanes
[[goal]]
figure = "vq_cycles_per_lane_codeword"
value = "bench_vq_search_cycles / bench_vq_lane_codewords"
max = 2.0

# outline fixed at RTL freeze: 1.5 to 1 at 52% starting utilization, die 2112.48 x 1417.50 um
[[goal]]
figure = "die_area_um2"
min = 2994400
max = 2994500
