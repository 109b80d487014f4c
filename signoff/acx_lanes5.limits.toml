kind = "block"
kit = "ihp-sg13g2"

# five-lane derivative: ten macros, a full search at 2.5 codewords per cycle, its own outline
# about 36,000 cells at five lanes; the ceiling is twice that
cells = 72000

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

# host port, west edge, and the memory bist bus, north edge
[[timing.port]]
name = ["host_*", "bist_*"]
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

# search at lanes/2 codewords per cycle
[[goal]]
figure = "vq_cycles_per_lane_codeword"
value = "bench_vq_search_cycles / bench_vq_lane_codewords"
max = 2.0

# full search of 1,024 codewords at 2.5 codewords per cycle
[[goal]]
figure = "bench_vq_search_cycles"
max = 410

# workload power at 115 MHz
[[goal]]
figure = "power_mw"
max = 48

# outline 1.5 to 1 at about 52% starting utilization, die 2186.40 x 1466.64 um
[[goal]]
figure = "die_area_um2"
min = 3206600
max = 3206720
